// Simulation model of the kit's 256 x 34 single-port SRAM
module fakeram7_256x34 (
    input  wire          clk,
    input  wire          ce_in,
    input  wire          we_in,
    input  wire [7:0]    addr_in,
    input  wire [33:0]   wd_in,
    output reg  [33:0]   rd_out
);

    reg [33:0] memory [0:255];

    int unit;
    initial unit = head_trace_pkg::register_unit($sformatf("%m"));

    // A write cycle also returns the old word, and rd_out holds while idle
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
            head_trace_pkg::note_access(unit, we_in, addr_in, wd_in);
        end
    end

endmodule
