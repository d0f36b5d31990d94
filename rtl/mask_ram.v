// Mask bank: 128 x 64 register file, masked write port and separate read port
module mask_ram (
    input  wire        clk,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
