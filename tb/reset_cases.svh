// Reset cases: the two resets apart, resets that cut transfers between clk and ctrl_clk, and a
// core reset over a waiting walk

    // Port activity as the binner samples it, taken at the falling clk edge before each rising
    // edge, when the bench's inputs have reached the pins
    longint lite_address_accepts = 0;
    longint lite_data_accepts = 0;
    longint lite_responses_presented = 0;
    longint prim_ready_samples = 0;

    // Rising edges since each reset pin was first sampled high again, -1 before any reset
    int core_release_edges = -1;
    int control_release_edges = -1;

    // Each synchronizer keeps its domain in reset for three edges after the release, and the
    // outputs are registers, so none of them can rise before the fourth edge has passed
    always @(negedge clk) begin
        if (!rst_n_pin)
            core_release_edges = 0;
        else if (core_release_edges >= 0 && core_release_edges < 8)
            core_release_edges++;
        if (prim_ready === 1'b1)
            prim_ready_samples++;
        if (core_release_edges >= 1 && core_release_edges <= 4
                && {prim_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready} !== 4'b0000)
            fail($sformatf("prim_ready, m_axi_awvalid, m_axi_wvalid or m_axi_bready high before clk edge %0d after the core reset's release",
                           core_release_edges));

        if (!ctrl_clk) begin
            if (!ctrl_rst_n_pin)
                control_release_edges = 0;
            else if (control_release_edges >= 0 && control_release_edges < 8)
                control_release_edges++;
            if (s_axil_awvalid_pin && s_axil_awready)
                lite_address_accepts++;
            if (s_axil_wvalid_pin && s_axil_wready)
                lite_data_accepts++;
            if (s_axil_bvalid)
                lite_responses_presented++;
            if (control_release_edges >= 1 && control_release_edges <= 4
                    && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'b000000)
                fail($sformatf("AXI4-Lite ready, valid or irq high before ctrl_clk edge %0d after the control reset's release",
                               control_release_edges));
        end
    end

    // Valids in reset (AMBA AXI and ACE Protocol Specification, section A3.1.2 Reset). Both
    // resets are asserted asynchronously, so the write master's AWVALID and WVALID and the
    // register port's BVALID and RVALID must be 0 at every edge at which the reset pin is low,
    // the first one included. Each reset is judged once as it ends, and counted by the valids
    // that stood at 1 at the edge before it fell, so that the directed cases can show reach.
    int core_reset_edges = 0;
    int core_valid_edges = 0;
    int core_first_valid_edge = 0;
    logic [1:0] write_valids_before = 2'b00;
    int core_resets_over_address = 0;
    int core_resets_over_data = 0;
    int core_resets_over_both = 0;
    int control_reset_edges = 0;
    int control_valid_edges = 0;
    int control_first_valid_edge = 0;
    logic [1:0] lite_valids_before = 2'b00;
    int control_resets_over_response = 0;
    int control_resets_over_read = 0;

    always @(negedge clk) begin
        if (!rst_n_pin) begin
            if (core_reset_edges == 0) begin
                core_resets_over_address += int'(write_valids_before[0]);
                core_resets_over_data += int'(write_valids_before[1]);
                core_resets_over_both += int'(&write_valids_before);
            end
            core_reset_edges++;
            if ({m_axi_awvalid, m_axi_wvalid} !== 2'b00) begin
                if (core_valid_edges == 0)
                    core_first_valid_edge = core_reset_edges;
                core_valid_edges++;
            end
        end else begin
            if (core_valid_edges > 0)
                fail($sformatf("m_axi_awvalid or m_axi_wvalid high at %0d of the %0d clk edges of a core reset, from edge %0d; both must be 0 at every edge with rst_n low",
                               core_valid_edges, core_reset_edges, core_first_valid_edge));
            core_reset_edges = 0;
            core_valid_edges = 0;
        end
        write_valids_before = {m_axi_wvalid === 1'b1, m_axi_awvalid === 1'b1};

        if (!ctrl_clk) begin
            if (!ctrl_rst_n_pin) begin
                if (control_reset_edges == 0) begin
                    control_resets_over_response += int'(lite_valids_before[0]);
                    control_resets_over_read += int'(lite_valids_before[1]);
                end
                control_reset_edges++;
                if ({s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
                    if (control_valid_edges == 0)
                        control_first_valid_edge = control_reset_edges;
                    control_valid_edges++;
                end
            end else begin
                if (control_valid_edges > 0)
                    fail($sformatf("s_axil_bvalid or s_axil_rvalid high at %0d of the %0d ctrl_clk edges of a control reset, from edge %0d; both must be 0 at every edge with ctrl_rst_n low",
                                   control_valid_edges, control_reset_edges, control_first_valid_edge));
                control_reset_edges = 0;
                control_valid_edges = 0;
            end
            lite_valids_before = {s_axil_rvalid === 1'b1, s_axil_bvalid === 1'b1};
        end
    end

    // rst_n over a write that the fabric holds on AW, on W or on both, 8 to 20 cycles long
    task automatic valids_over_core_resets(input config_t settings);
        int address_before = core_resets_over_address;
        int data_before = core_resets_over_data;
        int both_before = core_resets_over_both;
        reset_in_handshake(settings, 2'b11, 1, RESET_CYCLES);
        reset_in_handshake(settings, 2'b11, 2, 14);
        reset_in_handshake(settings, 2'b11, 1, 20);
        reset_in_handshake(settings, 2'b01, 1, 20);
        reset_in_handshake(settings, 2'b10, 1, 20);
        $display("axi_reset: core resets over held writes: AWVALID high as %0d fell, WVALID %0d, both %0d",
                 core_resets_over_address - address_before, core_resets_over_data - data_before,
                 core_resets_over_both - both_before);
        if (core_resets_over_both - both_before < 3 || core_resets_over_address - address_before < 4
                || core_resets_over_data - data_before < 4)
            fail($sformatf("core resets over held writes met AWVALID %0d times, WVALID %0d, both %0d; expected 4, 4 and 3",
                           core_resets_over_address - address_before, core_resets_over_data - data_before,
                           core_resets_over_both - both_before));
    endtask

    // ctrl_rst_n over a register response that the host holds (BVALID with BREADY at 0, or
    // RVALID with RREADY at 0). The pin falls one clk edge after a ctrl_clk edge, half a
    // control cycle before the next one.
    task automatic control_reset_over_response(input bit write, input int length);
        int responses_before = control_resets_over_response;
        int reads_before = control_resets_over_read;
        string access = "read";
        string valid = "s_axil_rvalid";
        logic [31:0] data;
        bit ok;
        if (write) begin
            access = "write";
            valid = "s_axil_bvalid";
        end
        u_host.hold_response = 1;
        fork
            if (write)
                reg_write_strobed(REG_POOL_BASE, 32'h0000_1234, 4'hF, ok);
            else
                reg_read_checked(REG_POOL_BASE, data, ok);
            begin
                int count = 0;
                do begin
                    @(posedge ctrl_clk);
                    count++;
                end while (!(write ? u_host.write_busy && u_host.bvalid_seen : u_host.read_busy && u_host.rvalid_seen)
                           && count < 100);
                repeat (2) @(posedge ctrl_clk);
                @(posedge clk);
                ctrl_rst_n <= 1'b0;
                repeat (length) @(posedge ctrl_clk);
                ctrl_rst_n <= 1'b1;
            end
        join
        u_host.hold_response = 0;
        if (ok)
            fail($sformatf("register %s finished across a control reset", access));
        if (write ? control_resets_over_response == responses_before : control_resets_over_read == reads_before)
            fail($sformatf("no control reset fell with %s presented", valid));
        reg_read_checked(REG_POOL_BASE, data, ok);
        if (!ok || data != 0)
            fail($sformatf("first POOL_BASE read after a control reset over a held response gives %h, expected 0", data));
    endtask

    // After a core reset, with IRQ_ENABLE[3] set: irq low as the reset ends, then raised by
    // INIT_DONE at the end of head initialisation, with STATUS showing it
    task automatic wait_init_done_irq(input string label);
        int count = 0;
        repeat (2) @(posedge clk);
        if (u_host.irq_seen)
            fail($sformatf("%s: irq still high as a core reset of minimum length ends", label));
        while (!u_host.irq_seen && count < 400) begin
            @(posedge ctrl_clk);
            count++;
        end
        if (!u_host.irq_seen)
            fail($sformatf("%s: irq did not rise at the end of head initialisation", label));
        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, $sformatf("%s: STATUS when irq rises", label));
    endtask

    task automatic pulse_reset(input bit control);
        if (control) begin
            ctrl_rst_n <= 1'b0;
            repeat (RESET_CYCLES) @(posedge ctrl_clk);
            ctrl_rst_n <= 1'b1;
        end else begin
            rst_n <= 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            rst_n <= 1'b1;
        end
    endtask

    // ctrl_rst_n falling at each clk edge over a write of 1 to STATUS[3], with INIT_DONE set and
    // irq high, for address and data together and for each of them three cycles ahead. A STATUS
    // read runs beside the write. Offsets count clk edges from two before the write is presented.
    // The port drops BVALID as the pin falls, so a response is cut after it was presented only
    // while the host holds BREADY low, which the last sweep does for two cycles.
    task automatic control_reset_across_clear();
        int waits [4][3] = '{'{0, 0, 0}, '{0, 3, 0}, '{3, 0, 0}, '{0, 0, 2}};
        int first_offset [4] = '{1, 1, 1, 7};
        int last_offset [4] = '{9, 15, 15, 10};
        int not_taken = 0;
        int half_taken = 0;
        int cut_taken = 0;
        int cut_answered = 0;
        int completed = 0;
        logic [31:0] status;

        reg_write(REG_IRQ_ENABLE, 32'h8);
        for (int order = 0; order < 4; order++) begin
            for (int offset = first_offset[order]; offset <= last_offset[order]; offset++) begin
                string label;
                logic [31:0] status_read;
                logic [31:0] enable_read;
                logic [31:0] base_value;
                bit write_ok;
                bit read_ok;
                bit enable_ok;
                bit base_ok;
                longint address_before;
                longint data_before;
                longint responses_before;
                bit address_taken;
                bit data_taken;
                bit response_presented;
                bit init_done;
                label = $sformatf("control reset %0d clk edges into a clear of INIT_DONE (address wait %0d, data wait %0d, response wait %0d)",
                                  offset, waits[order][0], waits[order][1], waits[order][2]);
                base_value = 32'h1000 + 32'(order * 64 + offset);

                // INIT_DONE set, from a core reset when the last case cleared it
                reg_read(REG_STATUS, status);
                if (!status[STATUS_INIT_DONE]) begin
                    @(posedge clk);
                    pulse_reset(0);
                    wait_init_done_irq(label);
                end
                if (!u_host.irq_seen)
                    fail($sformatf("%s: irq low with INIT_DONE and IRQ_ENABLE[3] set", label));

                // the cut
                u_host.address_wait_set = waits[order][0];
                u_host.data_wait_set = waits[order][1];
                u_host.response_wait_set = waits[order][2];
                @(posedge ctrl_clk);
                address_before = lite_address_accepts;
                data_before = lite_data_accepts;
                responses_before = lite_responses_presented;
                fork
                    begin
                        @(posedge ctrl_clk);
                        fork
                            u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, write_ok);
                            u_host.read(REG_STATUS, status_read, read_ok);
                        join
                    end
                    begin
                        repeat (offset) @(posedge clk);
                        pulse_reset(1);
                    end
                join
                u_host.address_wait_set = -1;
                u_host.data_wait_set = -1;
                u_host.response_wait_set = -1;
                address_taken = lite_address_accepts > address_before;
                data_taken = lite_data_accepts > data_before;
                response_presented = lite_responses_presented > responses_before;

                // first ctrl_clk cycle after the release: a read and a write of other registers
                fork
                    u_host.read(REG_IRQ_ENABLE, enable_read, enable_ok);
                    u_host.write(REG_POOL_BASE, base_value, 4'hF, base_ok);
                join
                if (!enable_ok || enable_read !== 32'h0)
                    fail($sformatf("%s: first IRQ_ENABLE read after release gives %h (complete %b), expected 0",
                                   label, enable_read, enable_ok));
                if (!base_ok)
                    fail($sformatf("%s: first write after release cut short", label));
                expect_reg(REG_POOL_BASE, base_value, '1, {label, ": POOL_BASE written in the first cycle after release"});
                if (u_host.irq_seen)
                    fail($sformatf("%s: irq high after a control reset, with IRQ_ENABLE at 0", label));

                // the outcome at the ports
                reg_read(REG_STATUS, status);
                init_done = status[STATUS_INIT_DONE];
                if (status !== expected(CHECK_INITIALISED) && status !== expected(CHECK_INIT_DONE_CLEARED))
                    fail($sformatf("%s: STATUS reads %h, expected %h or %h", label, status,
                                   expected(CHECK_INITIALISED), expected(CHECK_INIT_DONE_CLEARED)));
                else if ((write_ok || response_presented) && init_done)
                    fail($sformatf("%s: the write's response was presented, yet INIT_DONE is still set", label));
                else if (!(address_taken && data_taken) && !init_done)
                    fail($sformatf("%s: INIT_DONE cleared by a write whose %s never taken", label,
                                   address_taken ? "data was" : data_taken ? "address was" : "address and data were"));
                if (read_ok && status_read !== expected(CHECK_INITIALISED) && status_read !== expected(CHECK_INIT_DONE_CLEARED))
                    fail($sformatf("%s: STATUS read beside the write gives %h", label, status_read));

                // software's recovery: STATUS first, then IRQ_ENABLE[3] again, and a clear of INIT_DONE if set
                reg_write(REG_IRQ_ENABLE, 32'h8);
                expect_irq(init_done ? CHECK_INITIALISED : CHECK_INIT_DONE_CLEARED, 32'h8,
                           {label, ": IRQ_ENABLE[3] set again"});
                if (init_done) begin
                    reg_write(REG_STATUS, 32'h1 << STATUS_INIT_DONE);
                    expect_reg(REG_STATUS, expected(CHECK_INIT_DONE_CLEARED), '1, {label, ": clear of INIT_DONE after recovery"});
                    expect_irq(CHECK_INIT_DONE_CLEARED, 32'h8, {label, ": clear of INIT_DONE after recovery"});
                end

                if (!address_taken && !data_taken)
                    not_taken++;
                else if (!(address_taken && data_taken))
                    half_taken++;
                else if (write_ok)
                    completed++;
                else if (response_presented)
                    cut_answered++;
                else
                    cut_taken++;
            end
        end
        $display("ctrl_reset: control resets across a clear of INIT_DONE: %0d not taken, %0d half taken, %0d taken and cut before the response, %0d cut after it, %0d complete",
                 not_taken, half_taken, cut_taken, cut_answered, completed);
        if (not_taken == 0 || half_taken == 0 || cut_taken == 0 || cut_answered == 0 || completed == 0)
            fail("the control resets did not reach every stage of the clear's transfer");
    endtask

    // Both resets at their minimum lengths, one starting a number of ctrl_clk cycles after the
    // other, in mid-traffic. The core reset falls on a ctrl_clk edge in phase 0 and one clk edge
    // later in phase 1. A STATUS read follows in the first ctrl_clk cycle after the core reset
    // ends, or after the control reset when that ends last, and a POOL_BASE write in the first
    // after the control reset. Software's sequence after both resets and the first frame follow.
    task automatic resets_apart_case(input config_t settings, input bit core_first, input int gap, input int phase,
                                     input bit complete, inout int id);
        string label = $sformatf("%s first, the other %0d ctrl_clk cycles later (phase %0d)",
                                 core_first ? "rst_n" : "ctrl_rst_n", gap, phase);
        logic [31:0] status_before;
        logic [31:0] base_value = 32'h2000 + 32'(gap * 2 + core_first);
        int core_end = core_first ? 8 + phase : 2 * gap + phase + 8;
        int control_end = core_first ? 2 * gap + 16 : 16;
        longint ready_samples = 0;
        longint enable_at;
        int next = -1;
        int count;

        wait_writes(id, 20 + $urandom_range(300));
        reg_read(REG_STATUS, status_before);
        if (!status_before[STATUS_FRAME_ACTIVE] || status_before[STATUS_INIT_BUSY])
            fail($sformatf("%s: STATUS %h before the resets, expected a frame running", label, status_before));

        @(posedge ctrl_clk);
        fork
            begin
                logic [31:0] data;
                bit ok;
                if (!core_first)
                    repeat (gap) @(posedge ctrl_clk);
                repeat (phase) @(posedge clk);
                pulse_reset(0);
                ready_samples = prim_ready_samples;
                abandon_after_core_reset();
                next = start_run(complete ? 1 : 0, settings);
                u_source.queue_run(next);

                // first ctrl_clk cycle after the core reset, unless the control reset is still to end
                if (core_end > control_end || (core_end < control_end && ctrl_rst_n)) begin
                    u_host.read(REG_STATUS, data, ok);
                    if (ok && data !== expected(CHECK_IN_INIT))
                        fail($sformatf("%s: first STATUS read after the core reset gives %h, expected %h",
                                       label, data, expected(CHECK_IN_INIT)));
                end
            end
            begin
                logic [31:0] data;
                bit read_ok;
                bit write_ok;
                if (core_first)
                    repeat (gap) @(posedge ctrl_clk);
                pulse_reset(1);

                // first ctrl_clk cycle after the control reset
                read_ok = 1;
                fork
                    if (control_end >= core_end)
                        u_host.read(REG_STATUS, data, read_ok);
                    u_host.write(REG_POOL_BASE, base_value, 4'hF, write_ok);
                join
                if (!read_ok || !write_ok)
                    fail($sformatf("%s: first accesses after the control reset cut short (read %b, write %b)",
                                   label, read_ok, write_ok));
                else if (control_end >= core_end && data !== expected(CHECK_IN_INIT))
                    fail($sformatf("%s: first STATUS read after the control reset gives %h, expected %h",
                                   label, data, expected(CHECK_IN_INIT)));
            end
        join

        // software after both resets: STATUS first, and with INIT_BUSY set it enables INIT_DONE and waits
        expect_reg(REG_IRQ_ENABLE, 0, '1, {label, ": IRQ_ENABLE after the resets"});
        expect_reg(REG_CONTROL, 0, '1, {label, ": ENABLE after the resets"});
        expect_reg(REG_STATUS, expected(CHECK_IN_INIT), '1, {label, ": STATUS after the resets"});
        if (u_host.irq_seen)
            fail($sformatf("%s: irq high after the resets", label));
        reg_write(REG_IRQ_ENABLE, 32'h8);
        count = 0;
        while (!u_host.irq_seen && count < 400) begin
            @(posedge ctrl_clk);
            count++;
        end
        if (!u_host.irq_seen)
            fail($sformatf("%s: irq did not rise at the end of head initialisation", label));
        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, {label, ": STATUS when irq rises"});
        expect_reg(REG_POOL_BASE, base_value, '1, {label, ": POOL_BASE written in the first cycle after the control reset"});
        reg_write(REG_STATUS, 32'h1 << STATUS_INIT_DONE);
        expect_irq(CHECK_INIT_DONE_CLEARED, 32'h8, {label, ": clear of INIT_DONE"});

        // the frame offered since the core reset waits for ENABLE, then starts on the loaded registers
        repeat (20) @(posedge clk);
        if (prim_ready_samples != ready_samples || runs[next].first_accept >= 0)
            fail($sformatf("%s: prim_ready high before software set ENABLE", label));
        enable_at = longint'(cycle);
        load_registers(settings);
        count = 0;
        while (runs[next].first_accept < 0 && count < 200) begin
            @(posedge clk);
            count++;
        end
        if (runs[next].first_accept < enable_at)
            fail($sformatf("%s: the frame after the resets did not start once ENABLE was set", label));
        if (complete) begin
            wait_complete(next, FRAME_TIMEOUT);
            collect_frame_done(next);
        end
        id = next;
    endtask

    task automatic resets_apart(input config_t settings);
        int gaps [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
        int id;
        settings.irq_enable = 4'b1000;
        load_registers(settings);
        for (int order = 0; order < 2; order++) begin
            id = start_run(0, settings);
            u_source.queue_run(id);
            foreach (gaps[index])
                resets_apart_case(settings, order == 0, gaps[index], (gaps[index] + order) % 2, index == $size(gaps) - 1, id);
        end
        $display("resets: both resets apart, %0d gaps in each order, from mid-traffic", $size(gaps));
    endtask

    // rst_n falling at each clk edge over a write of 1 to STATUS[3] with a STATUS read beside it.
    // The port answers both, the read gives the old, the cleared or the reset value, and the clear
    // never removes the INIT_DONE that the end of head initialisation sets.
    task automatic core_reset_across_clear();
        int outcomes [3] = '{0, 0, 0};
        logic [31:0] status;
        reg_write(REG_IRQ_ENABLE, 32'h8);
        reg_read(REG_STATUS, status);
        if (!status[STATUS_INIT_DONE]) begin
            pulse_reset(0);
            wait_init_done_irq("core reset before the clears");
        end
        for (int offset = 0; offset <= 8; offset++) begin
            string label;
            logic [31:0] status_read;
            logic [31:0] first_read;
            bit write_ok;
            bit read_ok;
            bit first_ok;
            label = $sformatf("core reset %0d clk edges into a clear of INIT_DONE", offset);
            @(posedge ctrl_clk);
            fork
                begin
                    @(posedge ctrl_clk);
                    fork
                        u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, write_ok);
                        u_host.read(REG_STATUS, status_read, read_ok);
                    join
                end
                begin
                    repeat (offset) @(posedge clk);
                    pulse_reset(0);
                    u_host.read(REG_STATUS, first_read, first_ok);
                end
            join
            if (!write_ok || !read_ok || !first_ok)
                fail($sformatf("%s: the register port did not answer (write %b, read %b, read after release %b)",
                               label, write_ok, read_ok, first_ok));
            if (status_read === expected(CHECK_INITIALISED))
                outcomes[0]++;
            else if (status_read === expected(CHECK_INIT_DONE_CLEARED))
                outcomes[1]++;
            else if (status_read === expected(CHECK_IN_INIT))
                outcomes[2]++;
            else
                fail($sformatf("%s: STATUS read beside the write gives %h", label, status_read));
            if (first_read !== expected(CHECK_IN_INIT))
                fail($sformatf("%s: first STATUS read after release gives %h, expected %h", label, first_read,
                               expected(CHECK_IN_INIT)));
            wait_init_done_irq(label);
        end
        $display("axi_reset: core resets across a clear of INIT_DONE: STATUS read as before %0d, cleared %0d, in reset %0d",
                 outcomes[0], outcomes[1], outcomes[2]);
        if (outcomes[0] == 0 || outcomes[2] == 0)
            fail("the STATUS reads beside the clears did not see both the old and the reset value");
    endtask

    // rst_n falling at each clk edge over a POOL_EXTEND write in mid-traffic, with a STATUS read
    // beside it. The core's live limit is 0 after the reset, and the next frame takes POOL_LIMIT.
    task automatic core_reset_across_extension(input config_t settings);
        int outcomes [2] = '{0, 0};
        for (int offset = 0; offset <= 8; offset++) begin
            string label;
            logic [31:0] status_before;
            logic [31:0] status_read;
            logic [31:0] live;
            bit write_ok;
            bit read_ok;
            bit live_ok;
            int id;
            label = $sformatf("core reset %0d clk edges into a POOL_EXTEND write", offset);
            id = start_run(0, settings);
            u_source.queue_run(id);
            wait_writes(id, 20 + $urandom_range(100));
            reg_read(REG_STATUS, status_before);
            reg_read(REG_POOL_EXTEND, live);
            if (live != settings.pool_limit)
                fail($sformatf("%s: live limit %0d in the frame, expected POOL_LIMIT %0d", label, live, settings.pool_limit));
            runs[id].pool_last = settings.pool_limit + 1000;
            @(posedge ctrl_clk);
            fork
                begin
                    @(posedge ctrl_clk);
                    fork
                        u_host.write(REG_POOL_EXTEND, settings.pool_limit + 1000, 4'hF, write_ok);
                        u_host.read(REG_STATUS, status_read, read_ok);
                    join
                end
                begin
                    repeat (offset) @(posedge clk);
                    pulse_reset(0);
                    u_host.read(REG_POOL_EXTEND, live, live_ok);
                end
            join
            abandon_after_core_reset();
            if (!write_ok || !read_ok || !live_ok)
                fail($sformatf("%s: the register port did not answer (write %b, read %b, read after release %b)",
                               label, write_ok, read_ok, live_ok));
            if (live !== 32'h0)
                fail($sformatf("%s: live limit %0d after the core reset, expected 0", label, live));
            if (status_read === status_before)
                outcomes[0]++;
            else if (status_read === expected(CHECK_IN_INIT))
                outcomes[1]++;
            else
                fail($sformatf("%s: STATUS read beside the write gives %h, expected %h or %h", label, status_read,
                               status_before, expected(CHECK_IN_INIT)));
        end
        $display("axi_reset: core resets across a POOL_EXTEND write: STATUS read as before %0d, in reset %0d",
                 outcomes[0], outcomes[1]);
        if (outcomes[0] == 0 || outcomes[1] == 0)
            fail("the STATUS reads beside the extensions did not see both the old and the reset value");
    endtask

    // ctrl_rst_n falling at each clk edge over a POOL_EXTEND write in mid-traffic. The live limit
    // is the old one when the write was not taken, the new one when its response was presented,
    // and either between. The frame ends normally with its lists.
    task automatic control_reset_across_extension(input config_t settings, input int id);
        int kept = 0;
        int raised = 0;
        logic [31:0] live;
        wait_writes(id, 40);
        reg_read(REG_POOL_EXTEND, live);
        for (int offset = 0; offset <= 10; offset++) begin
            string label;
            int value;
            logic [31:0] data;
            bit write_ok;
            bit read_ok;
            longint address_before;
            longint data_before;
            longint responses_before;
            bit taken;
            bit presented;
            label = $sformatf("control reset %0d clk edges into a POOL_EXTEND write", offset);
            value = int'(live) + 1000 + offset;
            runs[id].pool_last = value;
            @(posedge ctrl_clk);
            address_before = lite_address_accepts;
            data_before = lite_data_accepts;
            responses_before = lite_responses_presented;
            fork
                begin
                    @(posedge ctrl_clk);
                    u_host.write(REG_POOL_EXTEND, value, 4'hF, write_ok);
                end
                begin
                    repeat (offset) @(posedge clk);
                    pulse_reset(1);
                end
            join
            taken = lite_address_accepts > address_before && lite_data_accepts > data_before;
            presented = lite_responses_presented > responses_before;
            u_host.read(REG_POOL_EXTEND, data, read_ok);
            if (!read_ok)
                fail($sformatf("%s: first read after release cut short", label));
            else if (!taken && data != live)
                fail($sformatf("%s: live limit %0d after a write that was never taken whole, expected %0d", label, data, live));
            else if ((write_ok || presented) && data != value)
                fail($sformatf("%s: the write's response was presented, yet the live limit is %0d, not %0d", label, data, value));
            else if (data != live && data != value)
                fail($sformatf("%s: live limit %0d, expected %0d or %0d", label, data, live, value));
            if (data == value)
                raised++;
            else
                kept++;
            live = data;
            runs[id].pool_last = int'(live);
        end
        $display("axi_reset: control resets across a POOL_EXTEND write: live limit kept %0d, raised %0d", kept, raised);
        if (kept == 0 || raised == 0)
            fail("the control resets across POOL_EXTEND writes did not both keep and raise the live limit");
    endtask

    // The frame's only block puts five tiles in slice 0, whose four reserves take all of a pool
    // of 16 at START, so its walk waits at the fifth tile until the pool is extended
    task automatic wait_for_fifth_chunk(input int id, input int held, input string label);
        int count = 0;
        while (runs[id].writes < held && count < 2000) begin
            @(posedge clk);
            count++;
        end
        repeat (50) @(posedge clk);
        expect_reg(REG_STATUS, 32'h102, 32'h107, {label, ": STATUS while slice 0 waits for a fifth chunk"});
        if (runs[id].writes != held)
            fail($sformatf("%s: %0d writes while slice 0 waits for a fifth chunk, expected %0d (the block beats and four entries, no head)",
                           label, runs[id].writes, held));
    endtask

    // A core reset cuts a walk that waits for a chunk, and the next frame's block waits at the
    // same tile. Each block is the first after a core reset, so both take the same tag. The
    // flush waits until every tag is free, and the second block's tag stays taken until its walk
    // has ended, so no slice writes a head before the pool is extended, although slices 1 to 3
    // have nothing to walk.
    task automatic core_reset_in_waiting_walk(input config_t settings);
        localparam int POOL_FIRST = 3000;
        int frame = 2;
        int held = frames[frame].write_beats - 1;
        int id;

        settings.pool_base = POOL_FIRST;
        settings.pool_limit = POOL_FIRST + 15;
        settings.irq_enable = 4'b0000;
        load_registers(settings);
        core_reset(RESET_CYCLES);

        // cut while waiting
        id = start_run(frame, settings);
        send(id);
        wait_for_fifth_chunk(id, held, "walk cut by a core reset");
        core_reset(RESET_CYCLES);
        abandon_after_core_reset();

        // the same block again
        id = start_run(frame, settings);
        send(id);
        wait_for_fifth_chunk(id, held, "first frame after a core reset that cut a walk");
        repeat (200) @(posedge clk);
        if (runs[id].writes != held)
            fail($sformatf("first frame after a core reset that cut a walk: %0d writes 250 cycles into the wait for a fifth chunk, expected %0d; the flush did not wait for the walk",
                           runs[id].writes, held));

        // extension, then the rest of the walk and the flush
        runs[id].pool_last = POOL_FIRST + 31;
        reg_write(REG_POOL_EXTEND, POOL_FIRST + 31);
        reg_write(REG_STATUS, 32'h1 << STATUS_POOL_EMPTY);
        wait_complete(id, 6000);

        // a frame that never ends is cut, so that the run can finish
        if (runs[id].state != RUN_COMPLETE) begin
            core_reset(RESET_CYCLES);
            abandon_after_core_reset();
            return;
        end
        collect_frame_done(id);
        expect_reg(REG_STATUS, 32'h000, 32'h107, "STATUS after the frame that waited for a fifth chunk");
        $display("resets: a walk waiting for a chunk cut by a core reset, and the next frame held at %0d writes until the pool was extended",
                 held);
    endtask
