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

    list_monitor u_lists (.clk(clk), .rst_n(rst_n), .prim_valid(prim_valid), .prim_ready(prim_ready), .prim_end(prim_end), .awvalid(m_axi_awvalid), .awready(m_axi_awready), .awaddr(m_axi_awaddr), .wvalid(m_axi_wvalid), .wready(m_axi_wready), .wdata(m_axi_wdata), .wstrb(m_axi_wstrb));

    // Frame configuration
    typedef struct {
        logic [39:0] block_base;
        logic [39:0] chunk_base;
        logic [39:0] head_base;
        int pool_base;
        int pool_limit;
        logic [3:0] irq_enable;
    } config_t;

    function automatic config_t standard_config();
        config_t settings;
        settings.block_base = 40'h12_3450_0000;
        settings.chunk_base = 40'h34_5600_0000;
        settings.head_base = 40'h56_7800_0000;
        settings.pool_base = 1;
        settings.pool_limit = 200000;
        settings.irq_enable = 4'b0001;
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
        reg_write(REG_IRQ_ENABLE, {28'h0, settings.irq_enable});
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
        if (runs[id].state != RUN_COMPLETE) begin
            fail($sformatf("frame %0d (run %0d) not complete after %0d cycles: %0d of %0d writes, %0d responses",
                           runs[id].frame, id, limit, runs[id].writes, frame_writes(runs[id].frame), runs[id].responses));
            if (runs[id].state == RUN_ENDING && u_fabric.idle())
                u_fabric.check_short_run(id);
        end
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
        if (required && throughput_below_goal(id))
            fail($sformatf("%s: throughput %0d.%0d%% of the bound (%s), at least 95%% required",
                           label, tenths / 10, tenths % 10, throughput_shortfall(id)));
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

    // Every record of the latency case's first frame is one step that covers its tiles, so
    // the walk start of each block closed by its 16th record can be timed. The second frame
    // has records of several steps and is judged by its lists alone: a record of block n + 2
    // that reaches a tile before block n's walk has read it leaves a wrong entry there.
    task automatic test_latency();
        config_t settings = standard_config();
        int id;
        if (frames.size() != 3)
            fail($sformatf("latency case has %0d frames, the run sends 3", frames.size()));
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
        if (frames.size() < 2)
            return;
        u_latency.check_walk_start = 0;
        run_frame(1, settings, id);
        if (frames.size() < 3)
            return;
        tile_count_blocks(2, settings);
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
        u_source.idle_noise = 1;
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
            port_profiles(2);
        join
    endtask

    task automatic test_registers();
        config_t settings = standard_config();
        logic [31:0] data;
        logic [31:0] pattern;
        logic [31:0] irq_enables [5] = '{32'h7, 32'h8, 32'h0, 32'hF, 32'h8};
        int id;
        bit ok;

        // reset values, with head initialisation still running
        expect_reg(REG_STATUS, expected(CHECK_IN_INIT), '1, "STATUS right after reset");
        expect_reg(REG_CONTROL, 0, '1, "CONTROL reset value");
        expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE reset value");
        for (int offset = 8'h10; offset <= 8'h2C; offset += 4)
            expect_reg(8'(offset), 0, '1, "configuration reset value");
        expect_reg(REG_POOL_EXTEND, 0, '1, "live limit reset value");
        expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT reset value");
        expect_reg(REG_BLOCK_COUNT, 0, '1, "BLOCK_COUNT reset value");
        expect_reg(REG_ERROR_ADDR_LO, 0, '1, "ERROR_ADDR_LO reset value");
        expect_reg(REG_ERROR_ADDR_HI, 0, '1, "ERROR_ADDR_HI reset value");
        poll_init_end("first reset", 0, CHECK_INITIALISED);
        wait_for_init();
        repeat (8) @(posedge ctrl_clk);
        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "STATUS after head initialisation");

        // read-write fields, unused bits and aliases
        for (int round = 0; round < 3; round++) begin
            pattern = round == 0 ? 32'hFFFF_FFFF : (round == 1 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3);
            reg_write(REG_CONTROL, pattern);
            expect_reg(REG_CONTROL, pattern & 32'h1, '1, "CONTROL field");
            reg_write(REG_IRQ_ENABLE, pattern);
            expect_reg(REG_IRQ_ENABLE, pattern & expected(CHECK_IRQ_ENABLE_ONES), '1, "IRQ_ENABLE field");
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
        if (u_host.irq_seen !== irq_expected(expected(CHECK_INITIALISED), pattern))
            fail($sformatf("irq %b with STATUS %h and IRQ_ENABLE %h", u_host.irq_seen, expected(CHECK_INITIALISED),
                           pattern & expected(CHECK_IRQ_ENABLE_ONES)));

        // irq from INIT_DONE and IRQ_ENABLE[3], and the clears of STATUS
        foreach (irq_enables[index]) begin
            reg_write(REG_IRQ_ENABLE, irq_enables[index]);
            expect_irq(CHECK_INITIALISED, irq_enables[index], "IRQ_ENABLE written with INIT_DONE set");
        end
        reg_write(REG_STATUS, (32'h1 << STATUS_FRAME_DONE) | (32'h1 << STATUS_POOL_EMPTY) | (32'h1 << STATUS_WRITE_ERROR));
        expect_reg(REG_STATUS, expected(CHECK_OTHERS_CLEARED), '1, "clear of the other sticky bits");
        expect_irq(CHECK_OTHERS_CLEARED, irq_enables[4], "clear of the other sticky bits");
        reg_write_strobed(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'b0000, ok);
        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "clear of INIT_DONE with no strobes");
        reg_write(REG_STATUS, 32'h1 << STATUS_INIT_DONE);
        expect_reg(REG_STATUS, expected(CHECK_INIT_DONE_CLEARED), '1, "clear of INIT_DONE");
        expect_irq(CHECK_INIT_DONE_CLEARED, irq_enables[4], "clear of INIT_DONE");

        // a frame with the interrupt off, then on
        u_host.random_timing = 1;
        settings.irq_enable = 3'b000;
        settings.pool_base = 0;
        settings.pool_limit = 90000;
        load_registers(settings);
        id = start_run(0, settings);
        fork
            send_with_enable_clear(id, -2);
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
        send_with_enable_clear(id, -1);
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
        send_with_enable_clear(id, 0);
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
        expect_reg(REG_ERROR_ADDR_LO, {u_fabric.error_address[31:6], 6'b0}, '1, "ERROR_ADDR_LO recaptured");
        expect_reg(REG_ERROR_ADDR_HI, {22'h0, 2'b01, u_fabric.error_address[39:32]}, '1, "ERROR_ADDR_HI recaptured");
        reg_write(REG_STATUS, 32'h4);

        // the start after a frame whose ENABLE was cleared, and a clear just after a start edge
        enable_sweep_end(settings);
    endtask

    task automatic test_frame_end();
        config_t settings = standard_config();
        int count = frames.size();
        frame_end_ports();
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
        frame_end_ports_report();
    endtask

    `include "port_cases.svh"
    `include "mutant_cases.svh"

    // INIT_DONE seen through irq. irq is a ctrl_clk register of STATUS and IRQ_ENABLE, so with
    // IRQ_ENABLE[3] set it rises at the first ctrl_clk edge after INIT_DONE is set and falls at
    // the first one after it is cleared. Edges are numbered as cycle counts them.
    longint release_edge = -1;
    longint write_edge = -1;
    longint irq_rise_edge = -1;
    longint irq_fall_edge = -1;
    int ctrl_parity = 0;
    logic rst_last = 1'b0;
    logic awvalid_last = 1'b0;
    logic irq_last = 1'b0;

    always @(negedge clk) begin
        if (ctrl_clk)
            ctrl_parity = int'(cycle % 2);
        if (!rst_last && rst_n)
            release_edge = longint'(cycle);
        if (!awvalid_last && s_axil_awvalid)
            write_edge = longint'(cycle);
        if (irq_last === 1'b0 && irq === 1'b1)
            irq_rise_edge = longint'(cycle);
        if (irq_last === 1'b1 && irq === 1'b0)
            irq_fall_edge = longint'(cycle);
        rst_last = rst_n;
        awvalid_last = s_axil_awvalid;
        irq_last = irq;
    end

    function automatic void forget_edges();
        write_edge = -1;
        irq_rise_edge = -1;
        irq_fall_edge = -1;
    endfunction

    function automatic longint first_ctrl_edge(input longint from);
        return from % 2 == ctrl_parity ? from : from + 1;
    endfunction

    // A core reset released the given clk edges after a ctrl_clk edge, returning at the release
    task automatic core_reset_at_phase(input int phase);
        @(posedge ctrl_clk);
        repeat (phase) @(posedge clk);
        rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
    endtask

    task automatic wait_until_edge(input longint edge_number);
        while (longint'(cycle) < edge_number)
            @(posedge clk);
    endtask

    // STATUS reads through head initialisation show it running, then ended, and never between
    task automatic poll_init_end(input string label, input bit running_required, input checkpoint_t final_point);
        logic [31:0] status;
        bit running_seen = 0;
        int count = 0;
        do begin
            reg_read(REG_STATUS, status);
            if (status === expected(CHECK_IN_INIT))
                running_seen = 1;
            else if (status !== expected(final_point))
                fail($sformatf("%s: STATUS reads %h in head initialisation, expected %h and then %h",
                               label, status, expected(CHECK_IN_INIT), expected(final_point)));
            count++;
        end while (status[STATUS_INIT_BUSY] && count < 1000);
        if (running_required && !running_seen)
            fail($sformatf("%s: no STATUS read saw head initialisation running", label));
        if (status !== expected(final_point))
            fail($sformatf("%s: STATUS reads %h once head initialisation has ended, expected %h",
                           label, status, expected(final_point)));
    endtask

    task automatic expect_irq(input checkpoint_t point, input logic [31:0] enable, input string text);
        repeat (2) @(posedge ctrl_clk);
        if (u_host.irq_seen !== irq_expected(expected(point), enable))
            fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", text, u_host.irq_seen, expected(point), enable));
    endtask

    // The irq rise after head initialisation leaves two edges for INIT_DONE's set in each
    // phase of the release, and the two phases share one of them. A clear's first edge in
    // the core is the edge before the irq fall, because its level starts at a ctrl_clk edge.
    task automatic time_init_done(output longint set_after, output longint clear_after, output bit timed);
        longint rise [2];
        bit ok;
        timed = 0;
        for (int phase = 0; phase < 2; phase++) begin
            forget_edges();
            core_reset_at_phase(phase);
            repeat (2) @(posedge clk);
            wait_until_edge(release_edge + 2000);
            rise[phase] = irq_rise_edge - release_edge;
            if (irq_rise_edge < 0) begin
                fail($sformatf("irq never rose after a core reset in phase %0d with IRQ_ENABLE[3] set", phase));
                return;
            end
        end
        if (rise[0] - 1 == rise[1] - 2) begin
            set_after = rise[0] - 1;
        end else if (rise[0] - 2 == rise[1] - 1) begin
            set_after = rise[0] - 2;
        end else begin
            fail($sformatf("irq rose %0d and %0d edges after release in the two phases, no common edge for INIT_DONE's set",
                           rise[0], rise[1]));
            return;
        end

        forget_edges();
        @(posedge ctrl_clk);
        u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, ok);
        repeat (4) @(posedge ctrl_clk);
        clear_after = irq_fall_edge - 1 - write_edge;
        if (!ok || irq_fall_edge < 0 || write_edge < 0) begin
            fail("irq did not fall after a clear of INIT_DONE");
            return;
        end
        timed = 1;
        $display("resets: INIT_DONE set %0d edges after a core reset's release, a clear acts %0d edges after its write starts",
                 set_after, clear_after);
    endtask

    // One core reset a read, the reads stepping over the end of head initialisation edge by edge.
    // A read takes STATUS in one cycle, so no read may find INIT_BUSY and INIT_DONE both set or both clear.
    task automatic sweep_status_reads(input longint set_after);
        int running = 0;
        int ended = 0;
        for (int phase = 0; phase < 2; phase++) begin
            for (int step = -5; step <= 1; step++) begin
                logic [31:0] status;
                bit ok;
                core_reset_at_phase(phase);
                repeat (int'(set_after / 2) + step) @(posedge ctrl_clk);
                u_host.read(REG_STATUS, status, ok);
                if (ok && status === expected(CHECK_IN_INIT))
                    running++;
                else if (ok && status === expected(CHECK_INITIALISED))
                    ended++;
                else
                    fail($sformatf("STATUS reads %h (complete %b) at the end of head initialisation (phase %0d, step %0d), expected %h or %h",
                                   status, ok, phase, step, expected(CHECK_IN_INIT), expected(CHECK_INITIALISED)));
                wait_until_edge(release_edge + set_after + 8);
            end
        end
        $display("resets: STATUS reads over the end of head initialisation: %0d running, %0d ended", running, ended);
        if (running == 0 || ended == 0)
            fail("the STATUS reads did not step over the end of head initialisation");
    endtask

    // One core reset a clear of INIT_DONE, the clears stepping over INIT_DONE's set edge by edge.
    // Each is judged by the model's rule for its offset, and irq must rise and fall where the
    // set and clear edges put it, so every offset is confirmed by the port.
    task automatic sweep_init_done_clears(input longint set_after, input longint clear_after);
        int met [int];
        int low = 1000;
        int high = -1000;
        for (int phase = 0; phase < 2; phase++) begin
            for (int step = -2; step <= 3; step++) begin
                logic [31:0] status;
                longint set_edge;
                longint clear_edge;
                longint rise_edge;
                longint fall_edge;
                bit kept;
                bit ok;
                int offset;
                core_reset_at_phase(phase);
                repeat (4) @(posedge ctrl_clk);
                forget_edges();
                repeat (int'((set_after - clear_after) / 2) + step - 4) @(posedge ctrl_clk);
                u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, ok);
                set_edge = release_edge + set_after;
                clear_edge = write_edge + clear_after;
                wait_until_edge(set_edge > clear_edge ? set_edge + 8 : clear_edge + 8);
                reg_read(REG_STATUS, status);
                offset = int'(clear_edge - set_edge);
                met[offset] = met.exists(offset) ? met[offset] + 1 : 1;
                low = offset < low ? offset : low;
                high = offset > high ? offset : high;
                if (!meeting_rule.exists(offset)) begin
                    fail($sformatf("a clear %0d edges from INIT_DONE's set lies outside the model's rule", offset));
                    continue;
                end
                kept = meeting_rule[offset];
                if (!ok || status !== (kept ? expected(CHECK_INITIALISED) : expected(CHECK_INIT_DONE_CLEARED)))
                    fail($sformatf("STATUS reads %h after a clear of INIT_DONE (complete %b) %0d edges after its set, expected INIT_DONE %b",
                                   status, ok, offset, kept));
                rise_edge = first_ctrl_edge(set_edge + 1);
                fall_edge = first_ctrl_edge(clear_edge + 1);
                if (!kept && rise_edge > clear_edge)
                    rise_edge = -1;
                if (kept || rise_edge < 0)
                    fall_edge = -1;
                if (irq_rise_edge != rise_edge || irq_fall_edge != fall_edge)
                    fail($sformatf("irq rose at edge %0d and fell at %0d around a clear %0d edges after INIT_DONE's set, expected %0d and %0d",
                                   irq_rise_edge, irq_fall_edge, offset, rise_edge, fall_edge));
            end
        end
        $display("resets: clears of INIT_DONE from %0d to %0d edges after its set, %0d in the same edge, %0d one edge before",
                 low, high, met.exists(0) ? met[0] : 0, met.exists(-1) ? met[-1] : 0);
        if (!met.exists(0))
            fail("no clear of INIT_DONE met its set in the clear's first cycle");
        if (!met.exists(-1))
            fail("no clear of INIT_DONE met its set in the clear's second cycle");
    endtask

    // INIT_DONE through a core reset and a control reset alone, each in mid-traffic with an
    // access in the first cycle after release, then the end of head initialisation swept
    task automatic init_done_resets(input config_t settings);
        logic [31:0] data;
        longint set_after;
        longint clear_after;
        int id;
        bit timed;
        bit read_ok;
        bit write_ok;

        settings.irq_enable = 4'b1000;
        load_registers(settings);
        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "INIT_DONE before a core reset in mid-traffic");
        expect_irq(CHECK_INITIALISED, settings.irq_enable, "INIT_DONE before a core reset in mid-traffic");

        // core reset alone, a STATUS read and a clear of INIT_DONE in the first cycle after release
        id = start_run(0, settings);
        fork
            send_quietly(id);
            begin
                wait_writes(id, 300);
                core_reset_at_phase(1);
                fork
                    u_host.read(REG_STATUS, data, read_ok);
                    u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, write_ok);
                join
                if (!read_ok || !write_ok || data !== expected(CHECK_IN_INIT))
                    fail($sformatf("first STATUS read and clear after a core reset in mid-traffic: %h (complete %b %b), expected %h",
                                   data, read_ok, write_ok, expected(CHECK_IN_INIT)));
            end
        join
        abandon_after_core_reset();
        expect_irq(CHECK_IN_INIT, settings.irq_enable, "head initialisation after a core reset in mid-traffic");
        poll_init_end("core reset in mid-traffic", 1, CHECK_CLEARED_IN_RESET);
        expect_irq(CHECK_CLEARED_IN_RESET, settings.irq_enable, "end of head initialisation after a core reset in mid-traffic");
        run_frame(1, settings, id);
        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "INIT_DONE after the frame that follows a core reset");

        // control reset alone, a STATUS read in the first cycle after release
        id = start_run(1, settings);
        fork
            send(id);
            begin
                wait_writes(id, 200);
                control_reset(RESET_CYCLES);
                u_host.read(REG_STATUS, data, read_ok);
                if (!read_ok || data !== expected(CHECK_CONTROL_RESET))
                    fail($sformatf("first STATUS read after a control reset in mid-traffic: %h (complete %b), expected %h",
                                   data, read_ok, expected(CHECK_CONTROL_RESET)));
                expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after a control reset with INIT_DONE set");
                expect_irq(CHECK_CONTROL_RESET, 0, "control reset with INIT_DONE set");
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        repeat (20) @(posedge ctrl_clk);
        expect_reg(REG_STATUS, expected(CHECK_FRAME_DONE), '1, "STATUS after a frame through a control reset");

        // control reset alone while idle, IRQ_ENABLE written in the first cycle after release
        control_reset(RESET_CYCLES);
        u_host.write(REG_IRQ_ENABLE, 32'h1 << STATUS_INIT_DONE, 4'hF, write_ok);
        reg_read(REG_IRQ_ENABLE, data);
        if (!write_ok || data !== ((32'h1 << STATUS_INIT_DONE) & expected(CHECK_IRQ_ENABLE_ONES)))
            fail($sformatf("IRQ_ENABLE written in the first cycle after a control reset: %h (complete %b)", data, write_ok));
        expect_irq(CHECK_FRAME_DONE, 32'h1 << STATUS_INIT_DONE, "INIT_DONE kept through two control resets");
        reg_write(REG_STATUS, 32'h1 << STATUS_FRAME_DONE);
        load_registers(settings);

        // the end of head initialisation, swept by reads and by clears
        time_init_done(set_after, clear_after, timed);
        if (!timed)
            return;
        sweep_status_reads(set_after);
        sweep_init_done_clears(set_after, clear_after);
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
                expect_reg(REG_STATUS, expected(CHECK_IN_INIT), 32'h30F, "STATUS during head initialisation after a core reset");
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
        expect_reg(REG_STATUS, expected(CHECK_FRAME_DONE), 32'h30F, "FRAME_DONE and INIT_DONE kept through a control reset");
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
                    if (data & ~(expected(CHECK_IN_INIT) | expected(CHECK_FRAME_RUNNING)))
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

        init_done_resets(settings);

        // both resets apart, in each order
        resets_apart(settings);

        // a core reset while a walk waits for a chunk
        core_reset_in_waiting_walk(settings);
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
    // held to the same 95% as the workload's. The next four put each block on eight tiles of
    // one anti-diagonal, a slice a frame, and the worst of them gives a figure of its own, as
    // do the four that draw the eight tiles at random from the whole anti-diagonal. The last
    // four repeat the consecutive tiles of slices 0 and 2 in frames of 40 and 160 blocks.
    task automatic test_diagonal();
        localparam int FRAMES = 21;
        config_t settings = standard_config();
        int ids [FRAMES];
        int lowest = 1000;
        int drawn_lowest = 1000;
        int longest = 0;
        string labels [FRAMES] = '{"anti-diagonal at frame start", "main diagonal at frame start",
                                   "diagonals mid-frame", "one column of one slice",
                                   "four tiles of slice 0", "four tiles of slice 1",
                                   "four tiles of slice 2", "four tiles of slice 3",
                                   "all tiles of a block in one slice",
                                   "eight tiles on an anti-diagonal of slice 0",
                                   "eight tiles on an anti-diagonal of slice 1",
                                   "eight tiles on an anti-diagonal of slice 2",
                                   "eight tiles on an anti-diagonal of slice 3",
                                   "eight tiles drawn from an anti-diagonal of slice 0",
                                   "eight tiles drawn from an anti-diagonal of slice 1",
                                   "eight tiles drawn from an anti-diagonal of slice 2",
                                   "eight tiles drawn from an anti-diagonal of slice 3",
                                   "40 blocks on an anti-diagonal of slice 0",
                                   "40 blocks on an anti-diagonal of slice 2",
                                   "160 blocks on an anti-diagonal of slice 0",
                                   "160 blocks on an anti-diagonal of slice 2"};
        if (frames.size() != FRAMES)
            fail($sformatf("diagonal case has %0d frames, the run labels %0d", frames.size(), FRAMES));
        load_registers(settings);
        for (int frame = 0; frame < FRAMES && frame < frames.size(); frame++) begin
            int id;
            if (frame == 1) begin
                run_frame_walks(frame, settings, -1, id);
                void'(walk_edges_summary(labels[frame], 8));
            end else if (frame >= 9 && frame < 17) begin
                int edges;
                run_frame_walks(frame, settings, (frame - 9) % 4, id);
                edges = walk_edges_summary(labels[frame], 8);
                if (frame < 13 && edges > longest)
                    longest = edges;
            end else begin
                run_frame(frame, settings, id);
            end
            ids[frame] = id;
        end
        for (int frame = 0; frame < 9 && frame < frames.size(); frame++)
            check_throughput(ids[frame], labels[frame], frame == 8, 1);

        // Anti-diagonal frames
        if (frames.size() < FRAMES)
            return;
        for (int frame = 9; frame < 17; frame++) begin
            int tenths = throughput_tenths(ids[frame]);
            check_throughput(ids[frame], labels[frame], 0, 0);
            if (frame < 13 && tenths < lowest)
                lowest = tenths;
            if (frame >= 13 && tenths < drawn_lowest)
                drawn_lowest = tenths;
        end
        for (int frame = 17; frame < FRAMES; frame++)
            check_throughput(ids[frame], labels[frame], 0, 0);
        $display("FIGURE one_slice_throughput_pct %0d.%0d", lowest / 10, lowest % 10);
        $display("FIGURE one_slice_drawn_throughput_pct %0d.%0d", drawn_lowest / 10, drawn_lowest % 10);
        $display("FIGURE anti_diagonal_walk_edges %0d", longest);
        for (int frame = 9; frame < 17; frame++)
            if (throughput_below_goal(ids[frame])) begin
                int tenths = throughput_tenths(ids[frame]);
                fail($sformatf("%s: throughput %0d.%0d%% of the bound (%s), at least 95%% required",
                               labels[frame], tenths / 10, tenths % 10, throughput_shortfall(ids[frame])));
            end
    endtask

    // Mask reads of a frame's walks in one slice, or in all four with -1
    task automatic run_frame_walks(input int frame, input config_t settings, input int slice, output int id);
        u_lists.clear_walks();
        u_lists.walk_slice = slice;
        u_lists.collect_walks = 1;
        run_frame(frame, settings, id);
        u_lists.finish_walks();
        u_lists.collect_walks = 0;
    endtask

    // Edges from a walk's first mask read to its last, for the walks of the given reads
    function automatic int walk_edges_summary(input string label, input int reads);
        int count [int];
        int longest = 0;
        int total = 0;
        string text = "";
        foreach (u_lists.walks[i]) begin
            int edges;
            if (u_lists.walks[i].reads != reads)
                continue;
            edges = int'(u_lists.walks[i].last_read - u_lists.walks[i].first_read) + 1;
            count[edges] = count.exists(edges) ? count[edges] + 1 : 1;
            longest = edges > longest ? edges : longest;
            total++;
        end
        foreach (count[edges])
            text = {text, $sformatf(" %0d in %0d edges", count[edges], edges)};
        $display("%s: %0d walks of %0d tiles,%s", label, total, reads, text);
        return longest;
    endfunction

    // Forty blocks on eight tiles of a main diagonal of slice 0, then forty at each tile count
    // on an anti-diagonal. Each group is timed at the write port by the frame's block and list
    // writes: it ends at the write that brings their count to the groups' write beats so far,
    // and the first group starts at the frame's first acceptance, so it takes the fill. The
    // blocks' writes interleave across a boundary, but neighbouring groups write nearly as
    // many beats a block, so the count stays within a few writes. Eight tiles of a main diagonal fall in two head
    // banks, four in each, which the walker issues in eight edges. The close's capture and the read bit lie inside the design: the close is
    // captured two edges before the block's last update is written, and the read bit is set
    // one edge after the walk's last mask read, as the plan's walk table gives them.
    task automatic tile_count_blocks(input int frame, input config_t settings);
        localparam int GROUP_BLOCKS = 40;
        int groups = frames[frame].block_count / GROUP_BLOCKS;
        longint group_end = -1;
        int writes_so_far = 0;
        int lowest = 1000;
        int id;
        run_frame_walks(frame, settings, 0, id);
        if (u_lists.walks.size() != frames[frame].block_count)
            fail($sformatf("%0d walks seen in u_slice0 for %0d blocks", u_lists.walks.size(), frames[frame].block_count));
        for (int group = 0; group < groups && u_lists.walks.size() == frames[frame].block_count; group++) begin
            int steps = 0;
            int beats = 0;
            int bound;
            int tenths;
            int edges_low = 1000;
            int edges_high = 0;
            int edges_total = 0;
            int close_low = 1000;
            int close_high = 0;
            longint last;
            longint measured;
            for (int block = group * GROUP_BLOCKS; block < (group + 1) * GROUP_BLOCKS; block++) begin
                logic [63:0] word = case_words[frames[frame].blocks_at + block];
                int edges = int'(u_lists.walks[block].last_read - u_lists.walks[block].first_read) + 1;
                int close = int'(u_lists.walks[block].last_read - u_lists.walks[block].last_update) + 3;
                steps += int'(word[31:0]);
                beats += data_beats(frame, block) + int'(word[47:32]);
                edges_low = edges < edges_low ? edges : edges_low;
                edges_high = edges > edges_high ? edges : edges_high;
                edges_total += edges;
                close_low = close < close_low ? close : close_low;
                close_high = close > close_high ? close : close_high;
            end
            bound = steps > beats ? steps : beats;
            writes_so_far += beats;
            last = writes_so_far <= u_lists.write_at.size() ? u_lists.write_at[writes_so_far - 1] : runs[id].last_block_write;
            measured = group == 0 ? last - runs[id].first_accept + 1 : last - group_end;
            group_end = last;
            tenths = measured > 0 ? int'((longint'(bound) * 1000 + measured / 2) / measured) : 0;
            $display("%s: bound %0d cycles (%0d steps, %0d write beats), measured %0d, %0d.%0d%%; walks of %0d to %0d edges (mean %0d.%0d), close to read bit %0d to %0d edges",
                     group == 0 ? "eight tiles of a main diagonal" : $sformatf("tile count %0d", group),
                     bound, steps, beats, measured, tenths / 10, tenths % 10, edges_low, edges_high,
                     edges_total / GROUP_BLOCKS, (edges_total * 10 / GROUP_BLOCKS) % 10, close_low, close_high);
            if (group == 0 && edges_high > 8)
                fail($sformatf("a walk of eight tiles of a main diagonal took %0d edges, 8 expected", edges_high));
            else if (group > 0)
                lowest = tenths < lowest ? tenths : lowest;
        end
        $display("FIGURE tile_count_lowest_pct %0d.%0d", lowest / 10, lowest % 10);
    endtask

    // A frame's walks in the watched slice longer than the limit, first to last mask read.
    // Every block of the frame has one walk there, so walk n is block n.
    function automatic string long_walks(input int frame, input int limit);
        int count = 0;
        int first = -1;
        int longest = 0;
        if (u_lists.walks.size() != frames[frame].block_count)
            return $sformatf("%0d walks seen for %0d blocks", u_lists.walks.size(), frames[frame].block_count);
        foreach (u_lists.walks[block]) begin
            int edges = int'(u_lists.walks[block].last_read - u_lists.walks[block].first_read) + 1;
            if (edges <= limit)
                continue;
            count++;
            first = first < 0 ? block : first;
            longest = edges > longest ? edges : longest;
        end
        if (count == 0)
            return "";
        return $sformatf("block %0d walks in %0d edges (mask reads at edges %0d to %0d), at most %0d allowed; %0d of %0d blocks take more than %0d, up to %0d",
                         first, int'(u_lists.walks[first].last_read - u_lists.walks[first].first_read) + 1,
                         u_lists.walks[first].first_read, u_lists.walks[first].last_read, limit,
                         count, frames[frame].block_count, limit, longest);
    endfunction

    // Four frames a slice, each of 128 blocks on eight consecutive tiles of one anti-diagonal,
    // so that every block's walk runs in that slice alone. Each slice's lowest frame is held
    // to 95%, and every walk to 9 edges, whatever the number of head banks.
    task automatic test_anti_diagonal();
        localparam int FRAMES_PER_SLICE = 4;
        localparam int WALK_EDGES = 9;
        config_t settings = standard_config();
        int ids [$];
        string walk_faults [$];
        int slice_lowest [4] = '{1000, 1000, 1000, 1000};
        int lowest = 1000;
        logic [31:0] status;
        int polls = 0;
        if (frames.size() != 4 * FRAMES_PER_SLICE) begin
            fail($sformatf("anti_diagonal case has %0d frames, the run sends %0d", frames.size(), 4 * FRAMES_PER_SLICE));
            return;
        end
        load_registers(settings);
        do begin
            reg_read(REG_STATUS, status);
            polls++;
        end while (status[STATUS_INIT_BUSY] && polls < 1000);
        if (status[STATUS_INIT_BUSY]) begin
            fail($sformatf("INIT_BUSY still set after %0d STATUS reads", polls));
            return;
        end

        for (int frame = 0; frame < frames.size(); frame++) begin
            int id;
            int slice = frame / FRAMES_PER_SLICE;
            string label = $sformatf("slice %0d, frame %0d", slice, frame % FRAMES_PER_SLICE);
            string fault;
            run_frame_walks(frame, settings, slice, id);
            void'(walk_edges_summary(label, 8));
            fault = long_walks(frame, WALK_EDGES);
            if (fault != "")
                walk_faults.push_back($sformatf("walks at %0d tiles a slice, %s (case frame %0d): %s", tiles_per_slice, label, frame, fault));
            ids.push_back(id);
        end

        foreach (ids[frame]) begin
            int slice = frame / FRAMES_PER_SLICE;
            int tenths = throughput_tenths(ids[frame]);
            check_throughput(ids[frame], $sformatf("anti-diagonal of slice %0d, frame %0d", slice, frame % FRAMES_PER_SLICE), 0, 0);
            slice_lowest[slice] = tenths < slice_lowest[slice] ? tenths : slice_lowest[slice];
            lowest = tenths < lowest ? tenths : lowest;
        end
        for (int slice = 0; slice < 4; slice++)
            $display("FIGURE anti_diagonal_lowest_pct_slice%0d %0d.%0d", slice, slice_lowest[slice] / 10, slice_lowest[slice] % 10);
        $display("FIGURE anti_diagonal_lowest_pct %0d.%0d", lowest / 10, lowest % 10);
        foreach (ids[frame])
            if (throughput_below_goal(ids[frame])) begin
                int tenths = throughput_tenths(ids[frame]);
                fail($sformatf("eight tiles on an anti-diagonal of slice %0d at %0d tiles a slice, frame %0d: %0d.%0d%% of the bound (%s), at least 95%% required",
                               frame / FRAMES_PER_SLICE, tiles_per_slice, frame % FRAMES_PER_SLICE, tenths / 10, tenths % 10,
                               throughput_shortfall(ids[frame])));
            end
        foreach (walk_faults[i])
            fail(walk_faults[i]);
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

        if (frames.size() != 4)
            fail($sformatf("pool case has %0d frames, the run sends 4", frames.size()));
        else
            pool_at_top_of_range();
    endtask

    // A pool of the last 16 chunk indices, which the four reserves take at START. The next
    // index is then 0x400000, past the 22-bit range, and POOL_NEXT shows its low 22 bits.
    task automatic pool_at_top_of_range();
        localparam int TOP_BASE = 'h3F_FFF0;
        localparam int TOP_LIMIT = 'h3F_FFFF;
        config_t settings = standard_config();
        int id;
        settings.pool_base = TOP_BASE;
        settings.pool_limit = TOP_LIMIT;
        settings.irq_enable = 4'b0010;
        load_registers(settings);

        // four tiles, one a slice, use up every reserve, and the frame ends normally
        run_frame(2, settings, id);
        expect_reg(REG_STATUS, 32'h002, 32'h107, "POOL_EMPTY once the reserves of a pool of 16 are used up");
        expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT after chunk 3FFFFF was granted, frame ended");
        reg_write(REG_STATUS, 32'h1 << STATUS_POOL_EMPTY);
        expect_reg(REG_STATUS, 32'h000, 32'h107, "POOL_EMPTY cleared after the frame");

        // one tile needs a fifth chunk in its slice: its walk waits there, and only a core
        // reset ends the frame
        id = start_run(3, settings);
        send(id);
        repeat (400) @(posedge clk);
        if (!u_host.irq_seen)
            fail("irq low while a chunk request waits on a pool of 16 at the top of the index range");
        expect_reg(REG_STATUS, 32'h102, 32'h107, "a walk waiting for a fifth chunk on a pool of 16");
        expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT after chunk 3FFFFF was granted, request waiting");
        expect_reg(REG_POOL_EXTEND, TOP_LIMIT, '1, "live limit with a request waiting");
        if (runs[id].state == RUN_COMPLETE)
            fail($sformatf("frame done with %0d writes while a walk should wait for a fifth chunk", runs[id].writes));
        else if (runs[id].writes != frames[3].write_beats - 1)
            fail($sformatf("%0d writes with a walk waiting for a fifth chunk, expected every block beat and %0d of %0d entries, no head",
                           runs[id].writes, frames[3].entries - 1, frames[3].entries));
        core_reset(RESET_CYCLES);
        abandon_after_core_reset();
        expect_reg(REG_STATUS, expected(CHECK_IN_INIT), 32'h30F, "STATUS after a core reset ended a frame waiting on its pool");
        expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT after a core reset");
        if (u_host.irq_seen)
            fail("irq high after a core reset cleared POOL_EMPTY");

        // the same frame on the usual pool ends normally
        settings = standard_config();
        load_registers(settings);
        run_frame(3, settings, id);
    endtask

    // Stall AXI channels (bit 0 AW, bit 1 W) until the master presents a write, then reset the
    // core at an offset for a number of cycles
    task automatic reset_in_handshake(input config_t settings, input logic [1:0] held, input int offset, input int length);
        int id = start_run(0, settings);
        if (held[0])
            u_fabric.aw_ready_percent = 0;
        if (held[1])
            u_fabric.w_ready_percent = 0;
        fork
            send_quietly(id);
            begin
                int count = 0;
                while (!((!held[0] || u_fabric.awvalid_seen) && (!held[1] || u_fabric.wvalid_seen)) && count < FRAME_TIMEOUT) begin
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
                repeat (length) @(posedge clk);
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
            reset_in_handshake(settings, 2'b01, offset, RESET_CYCLES);
        for (int offset = 0; offset < 6; offset++)
            reset_in_handshake(settings, 2'b10, offset, RESET_CYCLES);

        // rst_n over a write held on AW, on W and on both, 8 to 20 cycles long
        valids_over_core_resets(settings);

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

        // ctrl_rst_n over a held write response and held read data, 12 cycles long
        control_reset_over_response(1, 12);
        control_reset_over_response(0, 12);

        // a frame that completes after all of it
        load_registers(settings);
        run_frame(1, settings, id);

        // resets in each cycle of the crossings, then a frame through control resets
        core_reset_across_clear();
        core_reset_across_extension(settings);
        id = start_run(1, settings);
        u_source.queue_run(id);
        control_reset_across_extension(settings, id);
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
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
        if (frames.size() > 4)
            every_tile_frame(4);
    endtask

    // Every tile with a list of its own, so that each head the flush writes is checked
    // against its tile at the head banks' pins and in memory. Once the walks run, every slice
    // has words waiting, and for the window the write channel is ready on every second edge,
    // so that the queue pops from its two banks in turn on alternate cycles. The queue's pins
    // then give the pushes that it takes per pop.
    task automatic every_tile_frame(input int frame);
        localparam int WINDOW_CYCLES = 1200;
        config_t settings = standard_config();
        int id;
        int tenths;
        settings.pool_base = 5000;
        settings.pool_limit = 5000 + frames[frame].chunks + 100;
        load_registers(settings);
        u_lists.clear_queue_window();
        id = start_run(frame, settings);
        fork
            send(id);
            begin
                while (runs[id].first_accept < 0)
                    @(posedge clk);
                u_lists.queue_window = 1;
                for (int count = 0; count < WINDOW_CYCLES && u_lists.queue_stored < u_lists.queue_high; count++) begin
                    @(negedge clk);
                    u_fabric.w_ready_percent = cycle % 2 == 0 ? 100 : 0;
                end
                u_lists.queue_window = 0;
                u_fabric.w_ready_percent = 100;
            end
        join
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
        tenths = u_lists.window_reads > 0 ? int'(u_lists.window_writes * 1000 / u_lists.window_reads) : 0;
        $display("every tile: queue pins over %0d edges with words held and W ready on alternate edges: %0d pops, %0d pushes, %0d edges with both",
                 u_lists.window_edges, u_lists.window_reads, u_lists.window_writes, u_lists.window_both);
        if (u_lists.window_reads < 200)
            fail($sformatf("only %0d queue pops seen in the alternating window", u_lists.window_reads));
        $display("FIGURE queue_push_per_pop_pct %0d.%0d", tenths / 10, tenths % 10);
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

        // a clear of INIT_DONE cut by control resets, then a frame
        control_reset_across_clear();
        load_registers(settings);
        run_frame(0, settings, id);
    endtask

    `include "reset_cases.svh"

    // Start, dispatch and finish
    task automatic finish_run();
        repeat (200) @(posedge clk);
        foreach (runs[id])
            if (runs[id].state == RUN_SENDING || runs[id].state == RUN_ENDING)
                fail($sformatf("frame run %0d (case frame %0d) still open at the end", id, runs[id].frame));
        if (!u_fabric.idle())
            fail("writes or responses left at the end of the run");
        u_latency.report();
        u_lists.report();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    initial begin
        string name;
        string cases;
        if (!$value$plusargs("test=%s", name))
            name = "workload";
        // The case files of the patched copy, which the model of release 1.2 writes
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/";
        test_name = name;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        if (!load_case({cases, name, ".hex"}, `TILES_PER_SLICE))
            finish_run();
        if (!load_status_rule({cases, "status.hex"}))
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
            "diagonal", "pile", "pool", "axi_reset", "frames", "ctrl_reset", "anti_diagonal":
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

    initial begin
        wait (bench_started);
        if (test_name == "anti_diagonal") begin
            test_anti_diagonal();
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
