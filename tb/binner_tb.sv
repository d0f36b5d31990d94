// Self-checking top-level testbench of the binner
`include "binner_config.vh"

module binner_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    localparam longint RUN_LIMIT_CYCLES = 600000;
    localparam int RESET_CYCLES = 8;
    localparam int FRAME_TIMEOUT = 60000;

    bit bench_started = 0;

    // Clocks and resets
    logic clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ctrl_rst_n = 1'b0;
    real period_ns = 0.889;
    real high_ns;
    real low_ns;

    initial begin
        int period_ps;
        int high_ps;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.889;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        high_ns = high_ps / 1000.0;
        low_ns = (period_ps - high_ps) / 1000.0;
        forever begin
            #(low_ns);
            clk = 1'b1;
            ctrl_clk = !ctrl_clk;
            #(high_ns);
            clk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Design ports
    logic         prim_valid;
    logic         prim_ready;
    logic         prim_end;
    logic [255:0] prim_data;
    logic         m_axi_awvalid;
    logic         m_axi_awready;
    logic [39:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic [2:0]   m_axi_awsize;
    logic [1:0]   m_axi_awburst;
    logic         m_axi_wvalid;
    logic         m_axi_wready;
    logic [511:0] m_axi_wdata;
    logic [63:0]  m_axi_wstrb;
    logic         m_axi_wlast;
    logic         m_axi_bvalid;
    logic         m_axi_bready;
    logic [1:0]   m_axi_bresp;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [7:0]   s_axil_awaddr;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [7:0]   s_axil_araddr;
    logic         s_axil_rvalid;
    logic         s_axil_rready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         irq;
    logic [15:0]  scan_out;

    // Inputs reach the pins a little after the clock edge, as from the neighbours' output
    // registers, so that no simulator can order them against the binner's gated clocks
    localparam real INPUT_DELAY_NS = 0.1;

    wire prim_valid_pin;
    wire prim_end_pin;
    wire [255:0] prim_data_pin;
    wire m_axi_awready_pin;
    wire m_axi_wready_pin;
    wire m_axi_bvalid_pin;
    wire [1:0] m_axi_bresp_pin;
    wire s_axil_awvalid_pin;
    wire [7:0] s_axil_awaddr_pin;
    wire s_axil_wvalid_pin;
    wire [31:0] s_axil_wdata_pin;
    wire [3:0] s_axil_wstrb_pin;
    wire s_axil_bready_pin;
    wire s_axil_arvalid_pin;
    wire [7:0] s_axil_araddr_pin;
    wire s_axil_rready_pin;
    wire rst_n_pin;
    wire ctrl_rst_n_pin;

    assign #(INPUT_DELAY_NS) prim_valid_pin = prim_valid;
    assign #(INPUT_DELAY_NS) prim_end_pin = prim_end;
    assign #(INPUT_DELAY_NS) prim_data_pin = prim_data;
    assign #(INPUT_DELAY_NS) m_axi_awready_pin = m_axi_awready;
    assign #(INPUT_DELAY_NS) m_axi_wready_pin = m_axi_wready;
    assign #(INPUT_DELAY_NS) m_axi_bvalid_pin = m_axi_bvalid;
    assign #(INPUT_DELAY_NS) m_axi_bresp_pin = m_axi_bresp;
    assign #(INPUT_DELAY_NS) s_axil_awvalid_pin = s_axil_awvalid;
    assign #(INPUT_DELAY_NS) s_axil_awaddr_pin = s_axil_awaddr;
    assign #(INPUT_DELAY_NS) s_axil_wvalid_pin = s_axil_wvalid;
    assign #(INPUT_DELAY_NS) s_axil_wdata_pin = s_axil_wdata;
    assign #(INPUT_DELAY_NS) s_axil_wstrb_pin = s_axil_wstrb;
    assign #(INPUT_DELAY_NS) s_axil_bready_pin = s_axil_bready;
    assign #(INPUT_DELAY_NS) s_axil_arvalid_pin = s_axil_arvalid;
    assign #(INPUT_DELAY_NS) s_axil_araddr_pin = s_axil_araddr;
    assign #(INPUT_DELAY_NS) s_axil_rready_pin = s_axil_rready;
    assign #(INPUT_DELAY_NS) rst_n_pin = rst_n;
    assign #(INPUT_DELAY_NS) ctrl_rst_n_pin = ctrl_rst_n;

    binner dut (
        .clk            (clk),
        .ctrl_clk       (ctrl_clk),
        .rst_n          (rst_n_pin),
        .ctrl_rst_n     (ctrl_rst_n_pin),
        .prim_valid     (prim_valid_pin),
        .prim_ready     (prim_ready),
        .prim_end       (prim_end_pin),
        .prim_data      (prim_data_pin),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready_pin),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awsize   (m_axi_awsize),
        .m_axi_awburst  (m_axi_awburst),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready_pin),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_bvalid   (m_axi_bvalid_pin),
        .m_axi_bready   (m_axi_bready),
        .m_axi_bresp    (m_axi_bresp_pin),
        .s_axil_awvalid (s_axil_awvalid_pin),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr_pin),
        .s_axil_wvalid  (s_axil_wvalid_pin),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata_pin),
        .s_axil_wstrb   (s_axil_wstrb_pin),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready_pin),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid_pin),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr_pin),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready_pin),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    // Neighbours of the binner
    prim_source u_source (
        .clk        (clk),
        .rst_n      (rst_n),
        .prim_valid (prim_valid),
        .prim_end   (prim_end),
        .prim_data  (prim_data),
        .prim_ready (prim_ready)
    );

    axi_fabric u_fabric (
        .clk     (clk),
        .rst_n   (rst_n),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awsize  (m_axi_awsize),
        .awburst (m_axi_awburst),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .wdata   (m_axi_wdata),
        .wstrb   (m_axi_wstrb),
        .wlast   (m_axi_wlast),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready),
        .bresp   (m_axi_bresp)
    );

    axil_host u_host (
        .ctrl_clk   (ctrl_clk),
        .ctrl_rst_n (ctrl_rst_n),
        .awvalid    (s_axil_awvalid),
        .awready    (s_axil_awready),
        .awaddr     (s_axil_awaddr),
        .wvalid     (s_axil_wvalid),
        .wready     (s_axil_wready),
        .wdata      (s_axil_wdata),
        .wstrb      (s_axil_wstrb),
        .bvalid     (s_axil_bvalid),
        .bready     (s_axil_bready),
        .bresp      (s_axil_bresp),
        .arvalid    (s_axil_arvalid),
        .arready    (s_axil_arready),
        .araddr     (s_axil_araddr),
        .rvalid     (s_axil_rvalid),
        .rready     (s_axil_rready),
        .rdata      (s_axil_rdata),
        .rresp      (s_axil_rresp),
        .irq        (irq)
    );

    latency_monitor u_latency (
        .clk   (clk),
        .rst_n (rst_n)
    );

    // Frame configuration
    typedef struct {
        logic [39:0] block_base;
        logic [39:0] chunk_base;
        logic [39:0] head_base;
        int pool_base;
        int pool_limit;
        logic [2:0] irq_enable;
    } config_t;

    function automatic config_t standard_config();
        config_t settings;
        settings.block_base = 40'h12_3450_0000;
        settings.chunk_base = 40'h34_5600_0000;
        settings.head_base = 40'h56_7800_0000;
        settings.pool_base = 1;
        settings.pool_limit = 200000;
        settings.irq_enable = 3'b001;
        return settings;
    endfunction

    // Register access through one reader and one writer process, as the port takes one of each at a time
    typedef struct {
        logic [7:0] address;
        logic [31:0] data;
        logic [3:0] strobe;
    } reg_request_t;

    reg_request_t write_requests [$];
    reg_request_t read_requests [$];
    longint writes_queued = 0;
    longint writes_served = 0;
    longint reads_queued = 0;
    longint reads_served = 0;
    logic [31:0] read_results [longint];
    bit write_results [longint];
    bit read_ok [longint];

    initial begin
        forever begin
            reg_request_t request;
            bit ok;
            while (write_requests.size() == 0)
                @(posedge ctrl_clk);
            request = write_requests[0];
            u_host.write(request.address, request.data, request.strobe, ok);
            write_results[writes_served] = ok;
            writes_served++;
            void'(write_requests.pop_front());
        end
    end

    initial begin
        forever begin
            reg_request_t request;
            logic [31:0] data;
            bit ok;
            while (read_requests.size() == 0)
                @(posedge ctrl_clk);
            request = read_requests[0];
            u_host.read(request.address, data, ok);
            read_results[reads_served] = data;
            read_ok[reads_served] = ok;
            reads_served++;
            void'(read_requests.pop_front());
        end
    end

    task automatic reg_write_strobed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit ok);
        reg_request_t request;
        longint ticket = writes_queued;
        request.address = address;
        request.data = data;
        request.strobe = strobe;
        writes_queued++;
        write_requests.push_back(request);
        while (writes_served <= ticket)
            @(posedge ctrl_clk);
        ok = write_results[ticket];
        write_results.delete(ticket);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        bit ok;
        reg_write_strobed(address, data, 4'hF, ok);
        if (!ok)
            fail($sformatf("register write to %h cut short", address));
    endtask

    task automatic reg_read_checked(input logic [7:0] address, output logic [31:0] data, output bit ok);
        reg_request_t request;
        longint ticket = reads_queued;
        request.address = address;
        request.data = '0;
        request.strobe = '0;
        reads_queued++;
        read_requests.push_back(request);
        while (reads_served <= ticket)
            @(posedge ctrl_clk);
        data = read_results[ticket];
        ok = read_ok[ticket];
        read_results.delete(ticket);
        read_ok.delete(ticket);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        bit ok;
        reg_read_checked(address, data, ok);
        if (!ok)
            fail($sformatf("register read of %h cut short", address));
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask, input string text);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (want & mask))
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", text, address, data, want, mask));
    endtask

    task automatic load_registers(input config_t settings);
        reg_write(REG_BLOCK_BASE_LO, settings.block_base[31:0]);
        reg_write(REG_BLOCK_BASE_HI, {24'h0, settings.block_base[39:32]});
        reg_write(REG_CHUNK_BASE_LO, settings.chunk_base[31:0]);
        reg_write(REG_CHUNK_BASE_HI, {24'h0, settings.chunk_base[39:32]});
        reg_write(REG_HEAD_BASE_LO, settings.head_base[31:0]);
        reg_write(REG_HEAD_BASE_HI, {24'h0, settings.head_base[39:32]});
        reg_write(REG_POOL_BASE, settings.pool_base);
        reg_write(REG_POOL_LIMIT, settings.pool_limit);
        reg_write(REG_IRQ_ENABLE, {29'h0, settings.irq_enable});
        reg_write(REG_CONTROL, 32'h1);
    endtask

    // Frame runs
    function automatic int start_run(input int frame, input config_t settings);
        int id = new_run(frame, settings.block_base, settings.chunk_base, settings.head_base,
                         settings.pool_base, settings.pool_limit);
        u_fabric.add_run(id);
        return id;
    endfunction

    task automatic send_quietly(input int id);
        int count = 0;
        u_source.queue_run(id);
        while (!u_source.run_sent(id) && count < FRAME_TIMEOUT) begin
            @(posedge clk);
            count++;
        end
        if (!u_source.run_sent(id))
            fail($sformatf("frame %0d (run %0d) not taken after %0d cycles, %0d transfers accepted in all",
                           runs[id].frame, id, count, u_source.accepted));
    endtask

    task automatic send(input int id);
        send_quietly(id);
        if (u_source.run_aborted(id))
            fail($sformatf("frame run %0d cut by a core reset", id));
    endtask

    task automatic wait_complete(input int id, input int limit);
        int count = 0;
        while (runs[id].state != RUN_COMPLETE && count < limit) begin
            @(posedge clk);
            count++;
        end
        if (runs[id].state != RUN_COMPLETE)
            fail($sformatf("frame %0d (run %0d) not complete after %0d cycles: %0d of %0d writes, %0d responses",
                           runs[id].frame, id, limit, runs[id].writes, frame_writes(runs[id].frame), runs[id].responses));
    endtask

    // Poll STATUS until FRAME_DONE, then clear it
    task automatic collect_frame_done(input int id);
        logic [31:0] status = '0;
        int count = 0;
        while (!status[STATUS_FRAME_DONE] && count < 2000) begin
            reg_read(REG_STATUS, status);
            count++;
        end
        if (!status[STATUS_FRAME_DONE]) begin
            fail($sformatf("FRAME_DONE not set after frame run %0d", id));
            return;
        end
        if (runs[id].state != RUN_COMPLETE)
            fail($sformatf("FRAME_DONE set before the last response of frame run %0d", id));
        if (status[STATUS_FRAME_ACTIVE] && runs.size() == id + 1)
            fail("FRAME_ACTIVE still set with FRAME_DONE and no frame offered");
        reg_write(REG_STATUS, 32'h1 << STATUS_FRAME_DONE);
    endtask

    task automatic run_frame(input int frame, input config_t settings, output int id);
        id = start_run(frame, settings);
        send(id);
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
    endtask

    // Resets: the pin goes low after an edge and is sampled low by the next count edges
    task automatic core_reset(input int cycles);
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (cycles) @(posedge clk);
        rst_n <= 1'b1;
    endtask

    task automatic control_reset(input int cycles);
        @(posedge ctrl_clk);
        ctrl_rst_n <= 1'b0;
        repeat (cycles) @(posedge ctrl_clk);
        ctrl_rst_n <= 1'b1;
    endtask

    task automatic both_resets();
        @(posedge ctrl_clk);
        rst_n <= 1'b0;
        ctrl_rst_n <= 1'b0;
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                rst_n <= 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge ctrl_clk);
                ctrl_rst_n <= 1'b1;
            end
        join
    endtask

    task automatic abandon_after_core_reset();
        u_fabric.abandon_runs();
    endtask

    task automatic wait_writes(input int id, input int count);
        int limit = 0;
        while (runs[id].writes < count && limit < FRAME_TIMEOUT) begin
            @(posedge clk);
            limit++;
        end
        if (runs[id].writes < count)
            fail($sformatf("run %0d reached only %0d writes, waited for %0d", id, runs[id].writes, count));
    endtask

    task automatic wait_for_init();
        int count = 0;
        while (!u_source.prim_ready_seen && count < 2000) begin
            @(posedge clk);
            count++;
        end
    endtask

    function automatic void check_throughput(input int id, input string label, input bit figure, input bit required);
        int tenths = throughput_tenths(id);
        int frame = runs[id].frame;
        longint measured = runs[id].last_block_write - runs[id].first_accept + 1;
        $display("%s: frame %0d bound %0d cycles (%0d steps, %0d write beats), measured %0d cycles (%0d to %0d), %0d.%0d%%",
                 label, frame, frames[frame].steps > frames[frame].write_beats ? frames[frame].steps : frames[frame].write_beats,
                 frames[frame].steps, frames[frame].write_beats, measured, runs[id].first_accept, runs[id].last_block_write,
                 tenths / 10, tenths % 10);
        if (figure)
            $display("FIGURE throughput_pct %0d.%0d", tenths / 10, tenths % 10);
        if (required && tenths < 950)
            fail($sformatf("%s: throughput %0d.%0d%% of the bound, at least 95%% required", label, tenths / 10, tenths % 10));
    endfunction

    // With only FRAME_DONE's interrupt enabled, irq may rise only after the frame's last
    // response. The ending run is skipped when it started so recently that the rise
    // belongs to the frame before.
    bit watch_frame_done = 0;
    logic irq_before = 0;
    longint frame_done_gap = -1;

    always @(posedge clk) begin
        if (watch_frame_done && u_host.irq_seen && !irq_before) begin
            longint latest = -1;
            foreach (runs[id]) begin
                if (runs[id].state == RUN_ENDING && runs[id].first_accept + 4 < longint'(cycle))
                    fail($sformatf("irq rose on FRAME_DONE before frame run %0d ended: %0d of %0d writes, %0d responses, heads of slices 0 to 3 written %0d %0d %0d %0d",
                                   id, runs[id].writes, frame_writes(runs[id].frame), runs[id].responses,
                                   u_fabric.heads_of_slice(id, 0), u_fabric.heads_of_slice(id, 1),
                                   u_fabric.heads_of_slice(id, 2), u_fabric.heads_of_slice(id, 3)));
                if (runs[id].state == RUN_COMPLETE && runs[id].last_response > latest)
                    latest = runs[id].last_response;
            end
            if (latest >= 0 && (frame_done_gap < 0 || longint'(cycle) - latest < frame_done_gap))
                frame_done_gap = longint'(cycle) - latest;
        end
        irq_before <= u_host.irq_seen;
    end

    // Runs

    task automatic test_workload();
        config_t settings = standard_config();
        int id;
        load_registers(settings);
        run_frame(0, settings, id);
        check_throughput(id, "workload", 1, 1);
        $display("FIGURE cycles %0d", runs[id].last_block_write - runs[id].first_accept + 1);
        $display("workload: most writes outstanding %0d", u_fabric.max_outstanding_seen);
    endtask

    // Every record of the latency case is one step that covers its tiles, so the walk
    // start of each block closed by its 16th record can be timed
    task automatic test_latency();
        config_t settings = standard_config();
        int id;
        load_registers(settings);
        u_latency.check_walk_start = 1;
        run_frame(0, settings, id);
        if (u_latency.probes_measured < 9)
            fail($sformatf("only %0d of 9 probes measured", u_latency.probes_measured));
        for (int slice = 0; slice < 4; slice++) begin
            if (u_latency.slice_latency[slice] < 0)
                fail($sformatf("no latency measured at u_slice%0d", slice));
            if (u_latency.walk_start_checks[slice] == 0)
                fail($sformatf("no walk start from an idle walker timed at u_slice%0d", slice));
        end
    endtask

    task automatic test_random();
        config_t settings [3];
        int ids [3];
        settings[0] = standard_config();
        settings[1] = standard_config();
        settings[1].block_base = 40'h00_0010_0200;
        settings[1].chunk_base = 40'hF0_0000_0040;
        settings[1].head_base = 40'h80_0000_0000;
        settings[1].pool_base = 0;
        settings[1].pool_limit = 4000;
        settings[2] = standard_config();
        settings[2].pool_base = 777;
        settings[2].pool_limit = 22'h3F_FFFF;
        u_fabric.aw_ready_percent = 70;
        u_fabric.w_ready_percent = 60;
        u_fabric.b_delay_min = 1;
        u_fabric.b_delay_max = 14;
        u_source.extra_gap_max = 4;
        u_source.extra_gap_percent = 20;
        u_host.random_timing = 1;
        fork
            begin
                for (int frame = 0; frame < 3; frame++) begin
                    load_registers(settings[frame]);
                    ids[frame] = start_run(frame, settings[frame]);
                    send(ids[frame]);
                end
            end
            begin
                for (int frame = 0; frame < 3; frame++) begin
                    wait (runs.size() > frame);
                    wait_complete(frame, FRAME_TIMEOUT);
                    collect_frame_done(frame);
                end
            end
        join
    endtask

    task automatic test_registers();
        config_t settings = standard_config();
        logic [31:0] data;
        logic [31:0] pattern;
        int id;
        bit ok;

        // reset values, with head initialisation still running
        expect_reg(REG_STATUS, 32'h200, 32'hFFFF_FFFF, "STATUS right after reset");
        expect_reg(REG_CONTROL, 0, '1, "CONTROL reset value");
        expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE reset value");
        for (int offset = 8'h10; offset <= 8'h2C; offset += 4)
            expect_reg(8'(offset), 0, '1, "configuration reset value");
        expect_reg(REG_POOL_EXTEND, 0, '1, "live limit reset value");
        expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT reset value");
        expect_reg(REG_BLOCK_COUNT, 0, '1, "BLOCK_COUNT reset value");
        expect_reg(REG_ERROR_ADDR_LO, 0, '1, "ERROR_ADDR_LO reset value");
        expect_reg(REG_ERROR_ADDR_HI, 0, '1, "ERROR_ADDR_HI reset value");
        wait_for_init();
        repeat (8) @(posedge ctrl_clk);
        expect_reg(REG_STATUS, 32'h0, '1, "STATUS after head initialisation");

        // read-write fields, unused bits and aliases
        for (int round = 0; round < 3; round++) begin
            pattern = round == 0 ? 32'hFFFF_FFFF : (round == 1 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3);
            reg_write(REG_CONTROL, pattern);
            expect_reg(REG_CONTROL, pattern & 32'h1, '1, "CONTROL field");
            reg_write(REG_IRQ_ENABLE, pattern);
            expect_reg(REG_IRQ_ENABLE, pattern & 32'h7, '1, "IRQ_ENABLE field");
            reg_write(REG_BLOCK_BASE_LO, pattern);
            expect_reg(REG_BLOCK_BASE_LO, pattern & 32'hFFFF_FE00, '1, "BLOCK_BASE_LO field");
            reg_write(REG_BLOCK_BASE_HI, pattern);
            expect_reg(REG_BLOCK_BASE_HI, pattern & 32'hFF, '1, "BLOCK_BASE_HI field");
            reg_write(REG_CHUNK_BASE_LO, pattern);
            expect_reg(REG_CHUNK_BASE_LO, pattern & 32'hFFFF_FFC0, '1, "CHUNK_BASE_LO field");
            reg_write(REG_CHUNK_BASE_HI, pattern);
            expect_reg(REG_CHUNK_BASE_HI, pattern & 32'hFF, '1, "CHUNK_BASE_HI field");
            reg_write(REG_HEAD_BASE_LO, pattern);
            expect_reg(REG_HEAD_BASE_LO, pattern & 32'hFFFF_FFC0, '1, "HEAD_BASE_LO field");
            reg_write(REG_HEAD_BASE_HI, pattern);
            expect_reg(REG_HEAD_BASE_HI, pattern & 32'hFF, '1, "HEAD_BASE_HI field");
            reg_write(REG_POOL_BASE, pattern);
            expect_reg(REG_POOL_BASE, pattern & 32'h3F_FFFF, '1, "POOL_BASE field");
            reg_write(REG_POOL_LIMIT, pattern);
            expect_reg(REG_POOL_LIMIT, pattern & 32'h3F_FFFF, '1, "POOL_LIMIT field");
        end
        reg_write(REG_CONTROL, 0);
        reg_write(8'h29, 32'h0012_3456);
        expect_reg(REG_POOL_BASE, 32'h0012_3456, '1, "address bits 1:0 ignored");
        reg_write_strobed(REG_POOL_LIMIT, 32'h0000_0000, 4'b0101, ok);
        expect_reg(REG_POOL_LIMIT, 32'h0000_A500, '1, "byte strobes keep unstrobed bytes");
        for (int offset = 8'h44; offset < 'h100; offset += 4) begin
            reg_write(8'(offset), 32'hFFFF_FFFF);
            expect_reg(8'(offset), 0, '1, "unmapped offset");
        end
        expect_reg(8'h0C, 0, '1, "unmapped offset 0x0C");
        reg_write(REG_POOL_NEXT, 32'hFFFF_FFFF);
        reg_write(REG_BLOCK_COUNT, 32'hFFFF_FFFF);
        reg_write(REG_ERROR_ADDR_LO, 32'hFFFF_FFFF);
        reg_write(REG_ERROR_ADDR_HI, 32'hFFFF_FFFF);
        reg_write(REG_POOL_EXTEND, 32'h1000);
        expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT ignores writes");
        expect_reg(REG_BLOCK_COUNT, 0, '1, "BLOCK_COUNT ignores writes");
        expect_reg(REG_ERROR_ADDR_LO, 0, '1, "ERROR_ADDR_LO ignores writes");
        expect_reg(REG_ERROR_ADDR_HI, 0, '1, "ERROR_ADDR_HI ignores writes");
        expect_reg(REG_POOL_EXTEND, 0, '1, "POOL_EXTEND ignored while no frame runs");
        if (u_host.irq_seen)
            fail("irq high with no status bit set");

        // a frame with the interrupt off, then on
        u_host.random_timing = 1;
        settings.irq_enable = 3'b000;
        settings.pool_base = 0;
        settings.pool_limit = 90000;
        load_registers(settings);
        id = start_run(0, settings);
        fork
            send(id);
            begin
                wait (runs[id].first_accept >= 0);
                expect_reg(REG_STATUS, 32'h100, 32'h107, "FRAME_ACTIVE during the frame");
                expect_reg(REG_POOL_EXTEND, 90000, '1, "live limit copied at frame start");
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        repeat (20) @(posedge ctrl_clk);
        expect_reg(REG_STATUS, 32'h001, 32'h307, "FRAME_DONE after the frame");
        if (u_host.irq_seen)
            fail("irq high with IRQ_ENABLE clear");
        expect_reg(REG_BLOCK_COUNT, frames[0].block_count, '1, "BLOCK_COUNT after the frame");
        reg_read(REG_POOL_NEXT, data);
        if (data < 1 + frames[0].chunks || data > 1 + frames[0].chunks + 16)
            fail($sformatf("POOL_NEXT %0d after %0d chunks from chunk 1, expected %0d to %0d",
                           data, frames[0].chunks, 1 + frames[0].chunks, 1 + frames[0].chunks + 16));
        reg_write(REG_STATUS, 32'h0000_0006);
        expect_reg(REG_STATUS, 32'h001, 32'h007, "clearing other bits keeps FRAME_DONE");
        reg_write_strobed(REG_STATUS, 32'h0000_0001, 4'b0000, ok);
        expect_reg(REG_STATUS, 32'h001, 32'h007, "a write with no strobes clears nothing");
        reg_write(REG_IRQ_ENABLE, 32'h1);
        repeat (2) @(posedge ctrl_clk);
        if (!u_host.irq_seen)
            fail("irq low with FRAME_DONE and its enable set");
        reg_write(REG_IRQ_ENABLE, 32'h6);
        repeat (2) @(posedge ctrl_clk);
        if (u_host.irq_seen)
            fail("irq high with FRAME_DONE set but disabled");
        reg_write(REG_IRQ_ENABLE, 32'h1);
        reg_write(REG_STATUS, 32'h1);
        repeat (2) @(posedge ctrl_clk);
        if (u_host.irq_seen)
            fail("irq high after FRAME_DONE cleared");
        expect_reg(REG_STATUS, 32'h0, 32'h107, "STATUS after the clear");

        // write errors: the first is captured, a later one is not
        settings = standard_config();
        settings.irq_enable = 3'b100;
        settings.pool_base = 5000;
        load_registers(settings);
        u_fabric.error_write = u_fabric.write_count + 5;
        u_fabric.error_resp = 2'b10;
        id = start_run(1, settings);
        send(id);
        wait_writes(id, 12);
        u_fabric.error_write = u_fabric.write_count + 2;
        u_fabric.error_resp = 2'b11;
        wait_complete(id, FRAME_TIMEOUT);
        repeat (20) @(posedge ctrl_clk);
        if (u_fabric.errors_injected != 2)
            fail($sformatf("%0d error responses injected, 2 intended", u_fabric.errors_injected));
        if (!u_host.irq_seen)
            fail("irq low with WRITE_ERROR and its enable set");
        expect_reg(REG_STATUS, 32'h005, 32'h307, "WRITE_ERROR and FRAME_DONE");
        expect_reg(REG_ERROR_ADDR_LO, {u_fabric.error_address[31:6], 6'b0}, '1, "ERROR_ADDR_LO of the first error");
        expect_reg(REG_ERROR_ADDR_HI, {22'h0, 2'b10, u_fabric.error_address[39:32]}, '1, "ERROR_ADDR_HI of the first error");
        expect_reg(REG_BLOCK_COUNT, frames[1].block_count, '1, "BLOCK_COUNT of the second frame");
        reg_write(REG_STATUS, 32'h5);
        expect_reg(REG_STATUS, 32'h000, 32'h307, "STATUS after clearing the error");
        if (u_host.irq_seen)
            fail("irq high after WRITE_ERROR cleared");

        // a later error after the clear is captured again
        settings.irq_enable = 3'b101;
        load_registers(settings);
        u_fabric.error_seen = 0;
        u_fabric.error_write = u_fabric.write_count + 3;
        u_fabric.error_resp = 2'b01;
        id = start_run(1, settings);
        send(id);
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
        expect_reg(REG_ERROR_ADDR_LO, {u_fabric.error_address[31:6], 6'b0}, '1, "ERROR_ADDR_LO recaptured");
        expect_reg(REG_ERROR_ADDR_HI, {22'h0, 2'b01, u_fabric.error_address[39:32]}, '1, "ERROR_ADDR_HI recaptured");
        reg_write(REG_STATUS, 32'h4);
    endtask

    task automatic test_frame_end();
        config_t settings = standard_config();
        int count = frames.size();
        load_registers(settings);
        watch_frame_done = 1;
        fork
            for (int frame = 0; frame < count; frame++) begin
                int id = start_run(frame, settings);
                send(id);
            end
            for (int frame = 0; frame < count; frame++) begin
                wait (runs.size() > frame);
                wait_complete(frame, FRAME_TIMEOUT);
                collect_frame_done(frame);
            end
        join
        expect_reg(REG_BLOCK_COUNT, frames[count - 1].block_count, '1, "BLOCK_COUNT of the last frame");
        $display("frame_end: irq rose %0d cycles after a frame's last response at the earliest", frame_done_gap);
    endtask

    // A core reset in mid-traffic, then a frame on the same pool with the same tiles
    task automatic core_reset_mid_frame(input config_t settings, input int writes);
        int id = start_run(0, settings);
        fork
            send_quietly(id);
            begin
                wait_writes(id, writes);
                core_reset(RESET_CYCLES);
            end
        join
        abandon_after_core_reset();
    endtask

    task automatic test_resets();
        config_t settings = standard_config();
        int id;
        logic [31:0] data;
        bit ok;

        // a short frame leaves FRAME_DONE set
        settings.irq_enable = 3'b000;
        load_registers(settings);
        id = start_run(1, settings);
        send(id);
        wait_complete(id, FRAME_TIMEOUT);
        repeat (20) @(posedge ctrl_clk);
        expect_reg(REG_STATUS, 32'h001, 32'h307, "FRAME_DONE before the resets");

        // core reset alone in mid-traffic; the registers stay, the next frame is offered in the
        // first cycle after release, and its lists start empty although it reuses the tiles
        core_reset_mid_frame(settings, 300);
        id = start_run(1, settings);
        fork
            send(id);
            begin
                expect_reg(REG_STATUS, 32'h200, 32'h307, "STATUS during head initialisation after a core reset");
                expect_reg(REG_CONTROL, 32'h1, '1, "ENABLE kept through a core reset");
                expect_reg(REG_BLOCK_BASE_LO, settings.block_base[31:0], '1, "BLOCK_BASE kept through a core reset");
                expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT after a core reset");
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);

        // control reset alone in mid-traffic; the frame goes on, the next one waits for ENABLE
        id = start_run(0, settings);
        fork
            send(id);
            begin
                wait_writes(id, 200);
                control_reset(RESET_CYCLES);
                reg_read_checked(REG_CONTROL, data, ok);
                if (!ok || data != 0)
                    fail($sformatf("CONTROL reads %h after a control reset, first access after release", data));
                expect_reg(REG_BLOCK_BASE_LO, 0, '1, "BLOCK_BASE_LO after a control reset");
                expect_reg(REG_POOL_LIMIT, 0, '1, "POOL_LIMIT after a control reset");
                expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after a control reset");
                expect_reg(REG_POOL_EXTEND, settings.pool_limit, '1, "live limit kept through a control reset");
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        repeat (20) @(posedge ctrl_clk);
        expect_reg(REG_STATUS, 32'h001, 32'h307, "FRAME_DONE kept through a control reset");
        reg_write(REG_STATUS, 32'h1);
        id = start_run(1, settings);
        u_source.queue_run(id);
        repeat (300) @(posedge clk);
        if (runs[id].first_accept >= 0)
            fail("a frame started with ENABLE cleared by a control reset");
        load_registers(settings);
        while (!u_source.run_sent(id))
            @(posedge clk);
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);

        // both resets together in mid-traffic
        core_reset_mid_frame_both(settings, 250);
        load_registers(settings);
        id = start_run(1, settings);
        send(id);
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);

        // a control reset in each cycle of a pool extension crossing to the core
        id = start_run(0, settings);
        fork
            send(id);
            begin
                int live = settings.pool_limit;
                wait_writes(id, 100);
                for (int offset = 0; offset < 6; offset++) begin
                    int value = live + 1000 + offset;
                    runs[id].pool_last = value;
                    fork
                        reg_write_strobed(REG_POOL_EXTEND, value, 4'hF, ok);
                        begin
                            repeat (offset) @(posedge ctrl_clk);
                            control_reset(RESET_CYCLES);
                        end
                    join
                    reg_read_checked(REG_POOL_EXTEND, data, ok);
                    if (!ok || (data != live && data != value))
                        fail($sformatf("live limit %0d after a control reset %0d cycles into an extension from %0d to %0d",
                                       data, offset, live, value));
                    live = int'(data);
                    runs[id].pool_last = live;
                end
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        repeat (20) @(posedge ctrl_clk);
        expect_reg(REG_STATUS, 32'h001, 32'h307, "FRAME_DONE after extensions cut by control resets");
        reg_write(REG_STATUS, 32'h1);
        load_registers(settings);

        // a core reset in each cycle of a status read crossing from the core
        for (int offset = 0; offset < 6; offset++) begin
            fork
                begin
                    reg_read_checked(REG_STATUS, data, ok);
                    if (!ok)
                        fail("STATUS read cut by a core reset");
                    if (data & ~32'h0000_0300)
                        fail($sformatf("STATUS %h read across a core reset", data));
                end
                begin
                    repeat (offset) @(posedge clk);
                    core_reset(RESET_CYCLES);
                end
            join
            id = start_run(1, settings);
            send(id);
            if (offset < 5) begin
                wait_writes(id, 10);
                core_reset(RESET_CYCLES);
                abandon_after_core_reset();
            end
        end
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
    endtask

    task automatic core_reset_mid_frame_both(input config_t settings, input int writes);
        int id = start_run(0, settings);
        fork
            send_quietly(id);
            begin
                wait_writes(id, writes);
                both_resets();
            end
        join
        abandon_after_core_reset();
    endtask

    // The ninth frame puts every touched tile of a block in one slice, and its figure is
    // held to the same 95% as the workload's. The last four put each block on eight tiles of
    // one anti-diagonal, a slice a frame, and the worst of them gives a figure of its own.
    task automatic test_diagonal();
        config_t settings = standard_config();
        int ids [13];
        int lowest = 1000;
        int slice_of_lowest = 0;
        string labels [13] = '{"anti-diagonal at frame start", "main diagonal at frame start",
                               "diagonals mid-frame", "one column of one slice",
                               "four tiles of slice 0", "four tiles of slice 1",
                               "four tiles of slice 2", "four tiles of slice 3",
                               "all tiles of a block in one slice",
                               "eight tiles on an anti-diagonal of slice 0",
                               "eight tiles on an anti-diagonal of slice 1",
                               "eight tiles on an anti-diagonal of slice 2",
                               "eight tiles on an anti-diagonal of slice 3"};
        if (frames.size() != 13)
            fail($sformatf("diagonal case has %0d frames, the run labels 13", frames.size()));
        load_registers(settings);
        for (int frame = 0; frame < 13 && frame < frames.size(); frame++) begin
            int id;
            run_frame(frame, settings, id);
            ids[frame] = id;
        end
        for (int frame = 0; frame < 9 && frame < frames.size(); frame++)
            check_throughput(ids[frame], labels[frame], frame == 8, 1);

        // Anti-diagonal frames
        if (frames.size() < 13)
            return;
        for (int frame = 9; frame < 13; frame++) begin
            int tenths = throughput_tenths(ids[frame]);
            check_throughput(ids[frame], labels[frame], 0, 0);
            if (tenths < lowest) begin
                lowest = tenths;
                slice_of_lowest = frame - 9;
            end
        end
        $display("FIGURE one_slice_throughput_pct %0d.%0d", lowest / 10, lowest % 10);
        if (lowest < 950)
            fail($sformatf("eight tiles on an anti-diagonal of slice %0d: throughput %0d.%0d%% of the bound, at least 95%% required",
                           slice_of_lowest, lowest / 10, lowest % 10));
    endtask

    task automatic test_pile();
        config_t settings = standard_config();
        int id;
        load_registers(settings);
        run_frame(0, settings, id);
        expect_reg(REG_BLOCK_COUNT, frames[0].block_count, '1, "BLOCK_COUNT of 301 blocks");
    endtask

    task automatic test_pool();
        config_t settings = standard_config();
        logic [31:0] status;
        logic [31:0] data;
        int id;
        int live;
        int count;
        int first_limit;

        settings.pool_base = 1000;
        settings.pool_limit = 1047;
        settings.irq_enable = 3'b011;
        load_registers(settings);
        u_fabric.w_ready_percent = 0;
        id = start_run(0, settings);
        fork
            send(id);
            begin
                // exhaustion while the queue is held back
                count = 0;
                while (!u_host.irq_seen && count < 20000) begin
                    @(posedge ctrl_clk);
                    count++;
                end
                expect_reg(REG_STATUS, 32'h102, 32'h107, "POOL_EMPTY on exhaustion");
                expect_reg(REG_POOL_NEXT, 1048, '1, "POOL_NEXT stops past the limit");
                expect_reg(REG_POOL_EXTEND, 1047, '1, "live limit at exhaustion");
                repeat (300) @(posedge clk);
                u_fabric.w_ready_percent = 100;
                repeat (300) @(posedge clk);

                // the next frame's limit does not reach the running frame
                reg_write(REG_POOL_LIMIT, 500000);
                repeat (100) @(posedge clk);
                expect_reg(REG_POOL_EXTEND, 1047, '1, "POOL_LIMIT written mid-frame leaves the live limit");
                expect_reg(REG_POOL_NEXT, 1048, '1, "no grant past the live limit");
                reg_write(REG_STATUS, 32'h2);
                expect_reg(REG_STATUS, 32'h102, 32'h107, "POOL_EMPTY set again while requests wait");
                if (runs[id].state == RUN_COMPLETE)
                    fail("frame finished on an exhausted pool");

                // a small extension used up before its clear
                runs[id].pool_last = 1055;
                reg_write(REG_POOL_EXTEND, 1055);
                repeat (60) @(posedge clk);
                reg_write(REG_STATUS, 32'h2);
                expect_reg(REG_STATUS, 32'h102, 32'h107, "second exhaustion survives the clear");
                expect_reg(REG_POOL_EXTEND, 1055, '1, "live limit after the extension");
                expect_reg(REG_POOL_NEXT, 1056, '1, "POOL_NEXT after the extension is used");
                if (!u_host.irq_seen)
                    fail("irq low while requests wait on an empty pool");
                reg_write(REG_POOL_EXTEND, 1050);
                expect_reg(REG_POOL_EXTEND, 1055, '1, "a lower extension is ignored");

                // enough for the frame
                first_limit = 1000 + frames[0].chunks + 40;
                runs[id].pool_last = first_limit;
                reg_write(REG_POOL_EXTEND, first_limit);
                reg_write(REG_STATUS, 32'h2);
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
        expect_reg(REG_STATUS, 32'h000, 32'h107, "POOL_EMPTY stays clear once the pool lasts");
        reg_read(REG_POOL_NEXT, data);
        if (data < 1000 + frames[0].chunks || data > 1000 + frames[0].chunks + 16)
            fail($sformatf("POOL_NEXT %0d, expected %0d to %0d", data, 1000 + frames[0].chunks, 1000 + frames[0].chunks + 16));

        // the next frame takes the limit written mid-frame
        settings.pool_limit = 500000;
        id = start_run(1, settings);
        fork
            send(id);
            begin
                wait (runs[id].first_accept >= 0);
                expect_reg(REG_POOL_EXTEND, 500000, '1, "next frame's live limit");
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
    endtask

    // Stall one AXI channel until the master presents a write, then reset the core at an offset
    task automatic reset_in_handshake(input config_t settings, input bit data_channel, input int offset);
        int id = start_run(0, settings);
        if (data_channel)
            u_fabric.w_ready_percent = 0;
        else
            u_fabric.aw_ready_percent = 0;
        fork
            send_quietly(id);
            begin
                int count = 0;
                while (!(data_channel ? u_fabric.wvalid_seen : u_fabric.awvalid_seen) && count < FRAME_TIMEOUT) begin
                    @(posedge clk);
                    count++;
                end
                for (int step = 0; step < offset; step++) begin
                    if (step == 3) begin
                        @(negedge clk);
                        u_fabric.aw_ready_percent = 100;
                        u_fabric.w_ready_percent = 100;
                    end
                    @(posedge clk);
                end
                rst_n <= 1'b0;
                @(negedge clk);
                u_fabric.aw_ready_percent = 100;
                u_fabric.w_ready_percent = 100;
                repeat (RESET_CYCLES) @(posedge clk);
                rst_n <= 1'b1;
            end
        join
        abandon_after_core_reset();
    endtask

    task automatic test_axi_reset();
        config_t settings = standard_config();
        int id;
        logic [31:0] data;
        bit ok;
        settings.irq_enable = 3'b001;
        load_registers(settings);

        // rst_n in each cycle of an address handshake and of a data handshake
        for (int offset = 0; offset < 6; offset++)
            reset_in_handshake(settings, 0, offset);
        for (int offset = 0; offset < 6; offset++)
            reset_in_handshake(settings, 1, offset);

        // rst_n with all 16 responses owed
        id = start_run(0, settings);
        u_fabric.hold_responses = 1;
        fork
            begin
                send_quietly(id);
            end
            begin
                int count = 0;
                while (u_fabric.address_count - u_fabric.response_count < 16 && count < FRAME_TIMEOUT) begin
                    @(posedge clk);
                    count++;
                end
                if (u_fabric.address_count - u_fabric.response_count < 16)
                    fail("fewer than 16 writes outstanding with responses held");
                repeat (20) @(posedge clk);
                if (u_fabric.address_count - u_fabric.response_count > 16)
                    fail("more than 16 writes outstanding");
                core_reset(RESET_CYCLES);
                u_fabric.hold_responses = 0;
            end
        join
        abandon_after_core_reset();

        // ctrl_rst_n with a register read accepted and its data owed
        u_host.hold_response = 1;
        fork
            reg_read_checked(REG_BLOCK_BASE_LO, data, ok);
            begin
                wait (u_host.reads_taken > 0 && u_host.reads_taken > u_host.read_data_taken);
                repeat (3) @(posedge ctrl_clk);
                control_reset(RESET_CYCLES);
            end
        join
        u_host.hold_response = 0;
        if (ok)
            fail("register read finished across a control reset");
        reg_read_checked(REG_BLOCK_BASE_LO, data, ok);
        if (!ok || data != 0)
            fail($sformatf("first read after a control reset gives %h, expected the reset value 0", data));

        // ctrl_rst_n with a register write accepted and its response owed
        u_host.hold_response = 1;
        fork
            reg_write_strobed(REG_BLOCK_BASE_LO, 32'hFFFF_FE00, 4'hF, ok);
            begin
                wait (u_host.address_taken > 0 && u_host.data_taken > 0);
                repeat (3) @(posedge ctrl_clk);
                control_reset(RESET_CYCLES);
            end
        join
        u_host.hold_response = 0;
        if (ok)
            fail("register write finished across a control reset");
        reg_write_strobed(REG_IRQ_ENABLE, 32'h1, 4'hF, ok);
        if (!ok)
            fail("first write after a control reset failed");
        expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "first write after a control reset");

        // a frame that completes after all of it
        load_registers(settings);
        run_frame(1, settings, id);
    endtask

    task automatic test_frames();
        config_t pool_a = standard_config();
        config_t pool_b = standard_config();
        logic [31:0] data;
        int ids [4];
        pool_a.pool_base = 1;
        pool_a.pool_limit = 400;
        pool_b.pool_base = 300000;
        pool_b.pool_limit = 301000;
        pool_b.block_base = 40'h22_0000_0000;
        pool_b.chunk_base = 40'h33_0000_0000;
        pool_b.head_base = 40'h44_0000_0000;

        // two frames back to back on one pool
        load_registers(pool_a);
        watch_frame_done = 1;
        fork
            for (int frame = 0; frame < 2; frame++) begin
                ids[frame] = start_run(frame, pool_a);
                send(ids[frame]);
            end
            for (int frame = 0; frame < 2; frame++) begin
                wait (runs.size() > frame);
                wait_complete(frame, FRAME_TIMEOUT);
                collect_frame_done(frame);
            end
        join
        reg_read(REG_POOL_NEXT, data);
        if (data < 1 + frames[1].chunks || data > 1 + frames[1].chunks + 16)
            fail($sformatf("POOL_NEXT %0d after the second frame, expected %0d to %0d", data, 1 + frames[1].chunks, 17 + frames[1].chunks));

        // alternating pools, each loaded while the frame before runs
        fork
            begin
                load_registers(pool_b);
                ids[2] = start_run(2, pool_b);
                send(ids[2]);
                load_registers(pool_a);
                ids[3] = start_run(3, pool_a);
                send(ids[3]);
            end
            for (int frame = 2; frame < 4; frame++) begin
                wait (runs.size() > frame);
                wait_complete(frame, FRAME_TIMEOUT);
                collect_frame_done(frame);
            end
        join
        reg_read(REG_POOL_NEXT, data);
        if (data < 1 + frames[3].chunks || data > 1 + frames[3].chunks + 16)
            fail($sformatf("POOL_NEXT %0d after the fourth frame, expected %0d to %0d", data, 1 + frames[3].chunks, 17 + frames[3].chunks));
    endtask

    // Control resets around the boundary between two frames run back to back
    task automatic test_ctrl_reset();
        config_t settings = standard_config();
        logic [31:0] data;
        int id;
        int next;
        settings.irq_enable = 3'b000;
        u_fabric.last_response_delay = 16;
        load_registers(settings);
        id = start_run(0, settings);
        send(id);
        for (int offset = -4; offset <= 5; offset++) begin
            longint reset_at;
            next = start_run((runs[id].frame + 1) % 2, settings);
            fork
                send(next);
                begin
                    int count = 0;
                    while (runs[id].final_write < 0 && count < FRAME_TIMEOUT) begin
                        @(posedge clk);
                        count++;
                    end
                    while (longint'(cycle) < runs[id].final_write + 16 + 2 * offset)
                        @(posedge clk);
                    reset_at = longint'(cycle);
                    control_reset(RESET_CYCLES);
                    wait_complete(id, FRAME_TIMEOUT);
                    repeat (4) @(posedge ctrl_clk);
                    expect_reg(REG_STATUS, 32'h001, 32'h007, "FRAME_DONE kept through a control reset at the frame boundary");
                    if (runs[next].first_accept >= 0 && runs[next].first_accept > reset_at + 2 * RESET_CYCLES + 12)
                        fail($sformatf("frame started %0d cycles after a control reset, with ENABLE cleared",
                                       runs[next].first_accept - reset_at));
                    reg_write(REG_STATUS, 32'h1);
                    load_registers(settings);
                end
            join
            id = next;
        end
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
    endtask

    // Start, dispatch and finish
    task automatic finish_run();
        repeat (200) @(posedge clk);
        foreach (runs[id])
            if (runs[id].state == RUN_SENDING || runs[id].state == RUN_ENDING)
                fail($sformatf("frame run %0d (case frame %0d) still open at the end", id, runs[id].frame));
        if (!u_fabric.idle())
            fail("writes or responses left at the end of the run");
        u_latency.report();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    initial begin
        string name;
        if (!$value$plusargs("test=%s", name))
            name = "workload";
        test_name = name;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        if (!load_case({"tests/cases/", name, ".hex"}, `TILES_PER_SLICE))
            finish_run();

        // Both resets together at their minimum lengths, as at power-up
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                rst_n <= 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge ctrl_clk);
                ctrl_rst_n <= 1'b1;
            end
        join
        @(posedge ctrl_clk);

        case (name)
            "workload", "latency", "random", "registers", "frame_end", "resets",
            "diagonal", "pile", "pool", "axi_reset", "frames", "ctrl_reset":
                bench_started = 1;
            default: begin
                fail($sformatf("no test named %s", name));
                finish_run();
            end
        endcase
    end

    // One process a test keeps each test's code in a function of its own

    initial begin
        wait (bench_started);
        if (test_name == "workload") begin
            test_workload();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "latency") begin
            test_latency();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "random") begin
            test_random();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "registers") begin
            test_registers();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "frame_end") begin
            test_frame_end();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "resets") begin
            test_resets();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "diagonal") begin
            test_diagonal();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "pile") begin
            test_pile();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "pool") begin
            test_pool();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "axi_reset") begin
            test_axi_reset();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "frames") begin
            test_frames();
            finish_run();
        end
    end

    initial begin
        wait (bench_started);
        if (test_name == "ctrl_reset") begin
            test_ctrl_reset();
            finish_run();
        end
    end

    // Watchdog
    always @(posedge clk)
        if (cycle > RUN_LIMIT_CYCLES) begin
            $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, cycle);
            $finish;
        end

endmodule
