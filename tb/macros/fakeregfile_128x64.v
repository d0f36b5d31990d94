// Simulation model of the kit's 128 x 64 register file with a bit-masked write port
module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    // Masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            macro_trace_pkg::note_mask_write($sformatf("%m"), $time, waddr_in, wdata_in, wmask_in);
        end
    end

    // Read port, output holds while idle
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
