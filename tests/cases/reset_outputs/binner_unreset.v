// A binner outline whose interrupt register has no reset and whose prim_ready
// is left undriven, so both stay unknown after reset
module binner (
    input  wire         clk,
    input  wire         ctrl_clk,
    input  wire         rst_n,
    input  wire         ctrl_rst_n,
    input  wire         prim_valid,
    output wire         prim_ready,
    input  wire         prim_end,
    input  wire [255:0] prim_data,
    output reg          m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output reg          m_axi_wvalid,
    input  wire         m_axi_wready,
    output wire [511:0] m_axi_wdata,
    output wire [63:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    input  wire         m_axi_bvalid,
    output reg          m_axi_bready,
    input  wire [1:0]   m_axi_bresp,
    input  wire         s_axil_awvalid,
    output reg          s_axil_awready,
    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output reg          s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output reg          s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output reg          s_axil_arready,
    input  wire [7:0]   s_axil_araddr,
    output reg          s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output reg          irq,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    assign m_axi_awaddr = 40'b0;
    assign m_axi_awlen = 8'b0;
    assign m_axi_awsize = 3'd6;
    assign m_axi_awburst = 2'd1;
    assign m_axi_wdata = 512'b0;
    assign m_axi_wstrb = 64'b0;
    assign m_axi_wlast = 1'b1;
    assign s_axil_bresp = 2'b0;
    assign s_axil_rdata = 32'b0;
    assign s_axil_rresp = 2'b0;
    assign scan_out = 16'b0;

    always @(posedge clk) begin
        m_axi_awvalid <= 1'b0;
        m_axi_wvalid <= 1'b0;
        m_axi_bready <= rst_n;
    end

    reg written;

    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
            written <= 1'b0;
        end else begin
            s_axil_awready <= !written && s_axil_awvalid && s_axil_wvalid && !s_axil_awready;
            s_axil_wready <= !written && s_axil_awvalid && s_axil_wvalid && !s_axil_wready;
            if (s_axil_awready)
                written <= 1'b1;
            if (s_axil_awready)
                s_axil_bvalid <= 1'b1;
            else if (s_axil_bready)
                s_axil_bvalid <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end
        irq <= irq | (s_axil_awvalid & s_axil_wvalid);
    end

endmodule
