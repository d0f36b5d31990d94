// Control outputs of the binner after both resets, from an unknown start
`timescale 1ns/1ps
module reset_outputs_tb;

    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 300;
    localparam int AFTER_WRITE_CYCLES = 50;
    localparam int WRITE_TIMEOUT = 100;
    localparam real HIGH_NS = 0.444;
    localparam real LOW_NS = 0.445;
    // Inputs change this long after a rising edge, as from a neighbour's register
    localparam real INPUT_DELAY_NS = 0.1;

    logic clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ctrl_rst_n = 1'b0;

    logic         s_axil_awvalid = 1'b0;
    logic [7:0]   s_axil_awaddr = '0;
    logic         s_axil_wvalid = 1'b0;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_bready = 1'b0;

    wire          prim_ready;
    wire          m_axi_awvalid;
    wire          m_axi_wvalid;
    wire          m_axi_bready;
    wire          s_axil_awready;
    wire          s_axil_wready;
    wire          s_axil_bvalid;
    wire          s_axil_arready;
    wire          s_axil_rvalid;
    wire          irq;

    binner dut (
        .clk            (clk),
        .ctrl_clk       (ctrl_clk),
        .rst_n          (rst_n),
        .ctrl_rst_n     (ctrl_rst_n),
        .prim_valid     (1'b0),
        .prim_ready     (prim_ready),
        .prim_end       (1'b0),
        .prim_data      (256'b0),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (1'b1),
        .m_axi_awaddr   (),
        .m_axi_awlen    (),
        .m_axi_awsize   (),
        .m_axi_awburst  (),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (1'b1),
        .m_axi_wdata    (),
        .m_axi_wstrb    (),
        .m_axi_wlast    (),
        .m_axi_bvalid   (1'b0),
        .m_axi_bready   (m_axi_bready),
        .m_axi_bresp    (2'b0),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (8'b0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .irq            (irq),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'b0),
        .scan_out       ()
    );

    // ctrl_clk rises with every second rising edge of clk
    initial begin
        forever begin
            #(LOW_NS);
            clk = 1'b1;
            ctrl_clk = !ctrl_clk;
            #(HIGH_NS);
            clk = 1'b0;
        end
    end

    int cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // Unknown control outputs, sampled at each falling edge of clk once the
    // reset of their own domain has been released
    bit core_released = 0;
    bit control_released = 0;
    int unknown_count = 0;
    int start_unknown_count = 0;
    int unknown_by_name [string];

    task automatic sample(input string name, input logic value, input bit released);
        if (!released && $isunknown(value))
            start_unknown_count++;
        if (released && $isunknown(value)) begin
            unknown_count++;
            if (!unknown_by_name.exists(name)) begin
                unknown_by_name[name] = 0;
                $display("UNKNOWN %s cycle %0d value %b", name, cycle, value);
            end
            unknown_by_name[name]++;
        end
    endtask

    always @(negedge clk) begin
        sample("prim_ready", prim_ready, core_released);
        sample("m_axi_awvalid", m_axi_awvalid, core_released);
        sample("m_axi_wvalid", m_axi_wvalid, core_released);
        sample("m_axi_bready", m_axi_bready, core_released);
        sample("s_axil_awready", s_axil_awready, control_released);
        sample("s_axil_wready", s_axil_wready, control_released);
        sample("s_axil_bvalid", s_axil_bvalid, control_released);
        sample("s_axil_arready", s_axil_arready, control_released);
        sample("s_axil_rvalid", s_axil_rvalid, control_released);
        sample("irq", irq, control_released);
    end

    // Resets at their minimum lengths, both asserted from the start
    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(INPUT_DELAY_NS) rst_n = 1'b1;
        core_released = 1;
        $display("RELEASE rst_n cycle %0d", cycle);
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge ctrl_clk);
        #(INPUT_DELAY_NS) ctrl_rst_n = 1'b1;
        control_released = 1;
        $display("RELEASE ctrl_rst_n cycle %0d", cycle);
    end

    // The register port's outputs as they stand just before a rising edge of
    // ctrl_clk, which comes with the next rising edge of clk
    task automatic before_control_edge();
        do @(negedge clk); while (ctrl_clk !== 1'b0);
    endtask

    // Idle, then CONTROL.ENABLE = 1 on the register port
    initial begin
        bit address_taken;
        bit data_taken;
        bit address_done;
        bit data_done;
        bit response;
        int waited;

        wait (core_released && control_released);
        repeat (IDLE_CYCLES) @(posedge clk);
        @(posedge ctrl_clk);
        #(INPUT_DELAY_NS);
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = 8'h00;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = 32'h1;
        s_axil_wstrb = 4'hf;
        s_axil_bready = 1'b1;
        address_done = 0;
        data_done = 0;
        response = 0;
        waited = 0;
        while (!(address_done && data_done) && waited < WRITE_TIMEOUT) begin
            before_control_edge();
            address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
            data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
            @(posedge ctrl_clk);
            waited++;
            #(INPUT_DELAY_NS);
            if (address_taken) begin
                address_done = 1;
                s_axil_awvalid = 1'b0;
            end
            if (data_taken) begin
                data_done = 1;
                s_axil_wvalid = 1'b0;
            end
        end
        while (!response && waited < WRITE_TIMEOUT) begin
            before_control_edge();
            response = s_axil_bvalid === 1'b1;
            @(posedge ctrl_clk);
            waited++;
        end
        #(INPUT_DELAY_NS);
        s_axil_bready = 1'b0;
        if (response)
            $display("WRITE DONE cycle %0d", cycle);
        else
            $display("WRITE TIMEOUT cycle %0d", cycle);

        repeat (AFTER_WRITE_CYCLES) @(posedge clk);
        foreach (unknown_by_name[name])
            $display("UNKNOWN COUNT %s %0d", name, unknown_by_name[name]);
        $display("RESET CHECK DONE cycle %0d unknown %0d before release %0d", cycle, unknown_count,
                 start_unknown_count);
        $finish;
    end

endmodule
