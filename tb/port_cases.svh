// Write-port profiles, error capture, the limit of 16 writes and ENABLE at frame start

    // Fabric profiles of the random run. A pattern of 4'b1111 takes the percentage, any other
    // repeats its four bits, one an edge from bit 0. Both channels count the same edges, so two
    // patterns refuse at fixed offsets from each other.
    typedef struct {
        string name;
        int aw_percent;
        int w_percent;
        logic [3:0] aw_pattern;
        logic [3:0] w_pattern;
        int error_percent;
        int delay_min;
        int delay_max;
        int writes;
    } port_profile_t;

    localparam int ROUND_WRITES = 48;
    localparam int RANDOM_DELAY_MAX = 14;

    int port_last_run = -1;
    logic [39:0] captured_address = '0;
    logic [1:0] captured_code = '0;
    int error_rounds = 0;
    longint always_ready_in_row = 0;
    longint delayed_after_limit = 0;
    longint delayed_edges_at_limit = 0;

    function automatic port_profile_t port_profile(input string name, input int aw_percent, input int w_percent,
                                                   input logic [3:0] aw_pattern, input logic [3:0] w_pattern,
                                                   input int error_percent, input int delay_min, input int delay_max,
                                                   input int writes);
        port_profile_t profile;
        profile.name = name;
        profile.aw_percent = aw_percent;
        profile.w_percent = w_percent;
        profile.aw_pattern = aw_pattern;
        profile.w_pattern = w_pattern;
        profile.error_percent = error_percent;
        profile.delay_min = delay_min;
        profile.delay_max = delay_max;
        profile.writes = writes;
        return profile;
    endfunction

    function automatic void apply_profile(input port_profile_t profile);
        u_fabric.aw_ready_percent = profile.aw_percent;
        u_fabric.w_ready_percent = profile.w_percent;
        u_fabric.aw_pattern = {2{profile.aw_pattern}};
        u_fabric.w_pattern = {2{profile.w_pattern}};
        u_fabric.aw_pattern_length = profile.aw_pattern == 4'b1111 ? 0 : 4;
        u_fabric.w_pattern_length = profile.w_pattern == 4'b1111 ? 0 : 4;
        u_fabric.b_delay_min = profile.delay_min;
        u_fabric.b_delay_max = profile.delay_max;
    endfunction

    function automatic bit port_traffic_over();
        return port_last_run >= 0 && runs.size() > port_last_run && runs[port_last_run].state == RUN_COMPLETE;
    endfunction

    function automatic string tenths_text(input longint part, input longint whole);
        longint tenths = whole > 0 ? (1000 * part + whole / 2) / whole : 0;
        return $sformatf("%0d.%0d", tenths / 10, tenths % 10);
    endfunction

    // One round of error responses: inject for a number of writes, let every failed response
    // reach the master, then read the capture and clear WRITE_ERROR. No failed response is in
    // flight while the clear acts, so the first failed write after the clear is the one captured.
    task automatic error_round(input int percent, input int writes);
        longint start = u_fabric.write_count;
        int injected = u_fabric.errors_injected;
        logic [31:0] status;

        u_fabric.error_seen = 0;
        u_fabric.error_percent = percent;
        while (u_fabric.write_count < start + writes && !port_traffic_over())
            @(posedge clk);
        u_fabric.error_percent = 0;
        while (u_fabric.errors_owed() > 0)
            @(posedge clk);
        repeat (8) @(posedge clk);

        injected = u_fabric.errors_injected - injected;
        if (injected > 0) begin
            captured_address = u_fabric.error_address;
            captured_code = u_fabric.error_code;
        end
        reg_read(REG_STATUS, status);
        if (status[STATUS_WRITE_ERROR] !== (injected > 0))
            fail($sformatf("WRITE_ERROR reads %b after %0d failed responses", status[STATUS_WRITE_ERROR], injected));
        expect_reg(REG_ERROR_ADDR_LO, {captured_address[31:6], 6'b0}, '1, "ERROR_ADDR_LO after a round of error responses");
        expect_reg(REG_ERROR_ADDR_HI, {22'h0, captured_code, captured_address[39:32]}, '1,
                   "ERROR_ADDR_HI after a round of error responses");
        if (injected > 0) begin
            reg_write(REG_STATUS, 32'h1 << STATUS_WRITE_ERROR);
            repeat (4) @(posedge ctrl_clk);
        end
        error_rounds++;
    endtask

    task automatic run_profile(input port_profile_t profile);
        longint start_writes = u_fabric.write_count;
        longint start_cycle = longint'(cycle);
        longint start_after_limit = u_fabric.writes_after_limit;
        longint start_at_limit = u_fabric.edges_at_limit;
        longint writes;

        apply_profile(profile);
        u_fabric.longest_writes_in_row = 0;
        while (u_fabric.write_count < start_writes + profile.writes && !port_traffic_over()) begin
            if (profile.error_percent > 0)
                error_round(profile.error_percent, ROUND_WRITES);
            else
                @(posedge clk);
        end
        writes = u_fabric.write_count - start_writes;
        if (writes < profile.writes)
            fail($sformatf("profile %s ended after %0d of its %0d writes, the frames ran out", profile.name, writes, profile.writes));
        $display("FIGURE write_rate_pct_%s %s", profile.name, tenths_text(writes, longint'(cycle) - start_cycle));
        if (profile.name == "always_ready")
            always_ready_in_row = u_fabric.longest_writes_in_row;
        if (profile.delay_min > 16) begin
            delayed_after_limit += u_fabric.writes_after_limit - start_after_limit;
            delayed_edges_at_limit += u_fabric.edges_at_limit - start_at_limit;
        end
    endtask

    // The fabric always ready, fixed refusals, error responses at two rates and four readiness
    // levels and behind refusals of three edges in four, then responses delayed until 16
    // writes are owed
    task automatic port_profiles(input int last_run);
        port_profile_t profiles [$];
        port_last_run = last_run;
        profiles.push_back(port_profile("always_ready", 100, 100, 4'b1111, 4'b1111, 0, 1, RANDOM_DELAY_MAX, 512));
        profiles.push_back(port_profile("w_1011", 100, 100, 4'b1111, 4'b1101, 0, 1, RANDOM_DELAY_MAX, 256));
        profiles.push_back(port_profile("aw_1011", 100, 100, 4'b1101, 4'b1111, 0, 1, RANDOM_DELAY_MAX, 256));
        profiles.push_back(port_profile("both_1011_together", 100, 100, 4'b1101, 4'b1101, 0, 1, RANDOM_DELAY_MAX, 256));
        profiles.push_back(port_profile("both_1011_apart_1", 100, 100, 4'b1011, 4'b1101, 0, 1, RANDOM_DELAY_MAX, 256));
        profiles.push_back(port_profile("both_1011_apart_2", 100, 100, 4'b0111, 4'b1101, 0, 1, RANDOM_DELAY_MAX, 256));
        profiles.push_back(port_profile("both_1011_apart_3", 100, 100, 4'b1110, 4'b1101, 0, 1, RANDOM_DELAY_MAX, 256));
        profiles.push_back(port_profile("errors_3_ready_100", 100, 100, 4'b1111, 4'b1111, 3, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("errors_5_ready_100", 100, 100, 4'b1111, 4'b1111, 5, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("errors_3_ready_70_60", 70, 60, 4'b1111, 4'b1111, 3, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("errors_5_ready_70_60", 70, 60, 4'b1111, 4'b1111, 5, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("errors_3_ready_50_50", 50, 50, 4'b1111, 4'b1111, 3, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("errors_5_ready_50_50", 50, 50, 4'b1111, 4'b1111, 5, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("errors_3_ready_30_30", 30, 30, 4'b1111, 4'b1111, 3, 1, RANDOM_DELAY_MAX, 144));
        profiles.push_back(port_profile("errors_5_ready_30_30", 30, 30, 4'b1111, 4'b1111, 5, 1, RANDOM_DELAY_MAX, 144));
        profiles.push_back(port_profile("errors_5_aw_0001", 100, 100, 4'b0001, 4'b1111, 5, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("errors_5_w_0001", 100, 100, 4'b1111, 4'b0001, 5, 1, RANDOM_DELAY_MAX, 192));
        profiles.push_back(port_profile("delayed_17_35", 100, 100, 4'b1111, 4'b1111, 3, 17, 35, 1024));

        // Start in the first frame's head writes, which come one a cycle when the fabric lets them
        while (u_fabric.head_writes == 0)
            @(posedge clk);
        foreach (profiles[i])
            run_profile(profiles[i]);
        owed_slot_rounds();
        apply_profile(port_profile("ready_70_60", 70, 60, 4'b1111, 4'b1111, 0, 1, RANDOM_DELAY_MAX, 0));

        $display("FIGURE writes_in_row_always_ready %0d", always_ready_in_row);
        $display("FIGURE write_errors_captured %0d", u_fabric.first_errors_taken);
        $display("FIGURE write_errors_captured_in_stall %0d", u_fabric.first_errors_stalled);
        $display("FIGURE write_errors_captured_aw_late %0d", u_fabric.first_errors_address_late);
        $display("FIGURE write_errors_captured_w_late %0d", u_fabric.first_errors_data_late);
        $display("FIGURE writes_after_limit %0d", delayed_after_limit);
        $display("random: %0d error rounds, %0d edges at 16 writes owed", error_rounds, delayed_edges_at_limit);
        if (always_ready_in_row < 16)
            fail($sformatf("with the fabric always ready at most %0d writes left on consecutive edges", always_ready_in_row));
        if (u_fabric.first_errors_stalled == 0 || u_fabric.first_errors_address_late == 0 || u_fabric.first_errors_data_late == 0)
            fail("no captured error met a refused AW or W, or followed an AW or a W refused past the other");
        if (delayed_after_limit < 64)
            fail($sformatf("only %0d writes loaded after the limit of 16 freed", delayed_after_limit));
    endtask

    // A frame offered around a write that clears ENABLE. The write's response is presented at
    // edge Tb and the offer first sampled at edge Tv, with Tb - Tv = offset when the landing
    // holds. The frame must start at Tv when Tb >= Tv, and otherwise wait until ENABLE is set.
    int landed [int];

    task automatic send_with_enable_clear(input int id, input int offset);
        longint write_start;
        longint release_at;
        longint offer_edge = -1;
        longint response_edge = -1;
        longint decided;
        logic [31:0] status;
        string outcome;
        bit timing = u_host.random_timing;
        bit started;
        bit ok;
        int count = 0;

        while (write_requests.size() > 0 || u_host.write_busy)
            @(posedge ctrl_clk);
        u_source.hold_first_offer = 1;
        u_source.queue_run(id);
        while (!u_source.holding_offer)
            @(posedge clk);
        u_host.random_timing = 0;

        // The response comes four edges after the ctrl_clk edge that starts the write, and
        // the offer is sampled two edges after the falling edge that releases it
        @(posedge ctrl_clk);
        write_start = longint'(cycle) + 1;
        release_at = write_start + 2 - offset;
        fork
            u_host.write(REG_CONTROL, 32'h0, 4'hF, ok);
            begin
                while (longint'(cycle) < release_at)
                    @(negedge clk);
                u_source.hold_first_offer = 0;
            end
            begin
                while (prim_valid !== 1'b1)
                    @(negedge clk);
                offer_edge = longint'(cycle) + 1;
            end
            begin
                while (s_axil_bvalid !== 1'b1)
                    @(negedge clk);
                response_edge = longint'(cycle);
            end
        join
        u_host.random_timing = timing;
        if (!ok)
            fail("write clearing ENABLE cut short");

        decided = offer_edge > response_edge ? offer_edge : response_edge;
        while (longint'(cycle) < decided + 40)
            @(posedge clk);
        started = runs[id].first_accept >= 0;
        outcome = started ? "started" : "waited";
        landed[int'(response_edge - offer_edge)] = 1;
        $display("registers: ENABLE cleared by a response %0d edges from the start edge, the frame %s",
                 response_edge - offer_edge, outcome);
        if (started != (response_edge >= offer_edge))
            fail($sformatf("ENABLE cleared by a response %0d edges from the offer's first edge, and the frame %s",
                           response_edge - offer_edge, outcome));
        reg_read(REG_STATUS, status);
        if (status[STATUS_FRAME_ACTIVE] !== started)
            fail($sformatf("FRAME_ACTIVE reads %b, and the frame %s", status[STATUS_FRAME_ACTIVE], outcome));
        if (!started) begin
            reg_write(REG_CONTROL, 32'h1);
            while (runs[id].first_accept < 0 && count < 100) begin
                @(posedge clk);
                count++;
            end
            if (runs[id].first_accept < 0)
                fail("frame not started once ENABLE was set again");
        end

        count = 0;
        while (!u_source.run_sent(id) && count < FRAME_TIMEOUT) begin
            @(posedge clk);
            count++;
        end
        if (!u_source.run_sent(id) || u_source.run_aborted(id))
            fail($sformatf("frame run %0d not taken after ENABLE was cleared at its start", id));
    endtask

    // The next frame after one that ENABLE was cleared in waits for ENABLE, then one more
    // landing, and every side of the start edge must have been reached
    task automatic enable_sweep_end(input config_t settings);
        int id;
        int count = 0;

        id = start_run(1, settings);
        u_source.queue_run(id);
        repeat (60) @(posedge clk);
        if (runs[id].first_accept >= 0)
            fail("a frame started after ENABLE was cleared during the frame before");
        expect_reg(REG_STATUS, 32'h0, 32'h100, "FRAME_ACTIVE with a frame offered and ENABLE clear");
        reg_write(REG_CONTROL, 32'h1);
        while (!u_source.run_sent(id) && count < FRAME_TIMEOUT) begin
            @(posedge clk);
            count++;
        end
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);

        id = start_run(1, settings);
        send_with_enable_clear(id, 1);
        wait_complete(id, FRAME_TIMEOUT);
        collect_frame_done(id);
        for (int offset = -2; offset <= 1; offset++)
            if (!landed.exists(offset))
                fail($sformatf("no write clearing ENABLE landed %0d edges from a frame's start edge", offset));
    endtask

    // Frame end run: random payload on the idle link, and the last frame's responses delayed
    // 17 to 35 cycles so that it ends with 16 writes owed
    task automatic frame_end_ports();
        u_source.idle_noise = 1;
        fork
            head_latency_phase();
            begin
                int last = frames.size() - 1;
                longint after_limit;
                while (runs.size() <= last || runs[last].first_accept < 0)
                    @(posedge clk);
                after_limit = u_fabric.writes_after_limit;
                u_fabric.b_delay_min = 17;
                u_fabric.b_delay_max = 35;
                while (runs[last].state != RUN_COMPLETE && runs[last].state != RUN_ABANDONED)
                    @(posedge clk);
                u_fabric.b_delay_min = 1;
                u_fabric.b_delay_max = 1;
                delayed_after_limit = u_fabric.writes_after_limit - after_limit;
            end
        join_none
    endtask

    task automatic frame_end_ports_report();
        head_latency_report();
        $display("FIGURE writes_after_limit_frame_end %0d", delayed_after_limit);
        $display("FIGURE markers_behind_steps %0d", u_source.markers_behind_steps);
        $display("frame_end: %0d markers accepted behind a record with coverage steps to go, the longest %0d steps",
                 u_source.markers_behind_steps, u_source.longest_marker_wait);
        if (delayed_after_limit < 64)
            fail($sformatf("only %0d writes of the last frame loaded after the limit of 16 freed", delayed_after_limit));
        if (u_source.markers_behind_steps == 0)
            fail("no marker accepted behind a record with coverage steps to go");
    endtask

    // Head table rates. The marker alone writes only the head table, one write a cycle while
    // the fabric is ready. With 16 writes owed, write n + 16 can load at the edge that takes
    // write n's response, so responses up to 15 edges after their writes keep that rate. The
    // marker alone's first 2,048 head writes are answered after 14 edges and the rest after
    // 15, and the frame before it, answered after one edge, is the reference.
    localparam int HALF_HEADS = 2048;
    int marker_run = -1;
    int reference_run = -1;
    int marker_owed = 0;

    task automatic head_latency_phase();
        while (runs.size() <= 2 || runs[2].first_accept < 0)
            @(posedge clk);
        if (frames[2].transfer_count != 1)
            return;
        reference_run = 1;
        marker_run = 2;
        u_fabric.head_times.delete();
        u_fabric.head_times_run = marker_run;
        u_fabric.max_outstanding_seen = 0;
        u_fabric.b_delay_min = 14;
        u_fabric.b_delay_max = 14;
        while (u_fabric.head_times.size() < HALF_HEADS && runs[marker_run].state != RUN_COMPLETE)
            @(negedge clk);
        u_fabric.b_delay_min = 15;
        u_fabric.b_delay_max = 15;
        while (runs[marker_run].state != RUN_COMPLETE && runs[marker_run].state != RUN_ABANDONED)
            @(posedge clk);
        marker_owed = u_fabric.max_outstanding_seen;
        u_fabric.b_delay_min = 1;
        u_fabric.b_delay_max = 1;
        u_fabric.head_times_run = -1;
    endtask

    function automatic void check_head_rate(input string label, input int latency, input longint writes, input longint cycles);
        string edges = "edges";
        if (latency == 1)
            edges = "edge";
        $display("frame_end: %s, each response %0d %s after its write: %0d writes in %0d cycles",
                 label, latency, edges, writes, cycles);
        $display("FIGURE write_rate_pct_heads_response_%0d %s", latency, tenths_text(writes, cycles));
        if (cycles != writes)
            fail($sformatf("%s, each response %0d edges after its write: %0d writes in %0d cycles, one a cycle required",
                           label, latency, writes, cycles));
    endfunction

    function automatic void head_latency_report();
        longint times [$] = u_fabric.head_times;
        if (marker_run < 0 || times.size() != tile_count) begin
            fail($sformatf("the marker alone's head table was not timed (%0d head writes seen)", times.size()));
            return;
        end
        check_head_rate("head table of frame 1", 1, tile_count,
                        u_fabric.last_head_at[reference_run] - u_fabric.first_head_at[reference_run] + 1);
        check_head_rate("first half of the marker alone's head table", 14, HALF_HEADS, times[HALF_HEADS - 1] - times[0] + 1);
        check_head_rate("second half of the marker alone's head table", 15, tile_count - HALF_HEADS,
                        times[tile_count - 1] - times[HALF_HEADS] + 1);
        if (times[tile_count - 1] - times[0] + 1 != tile_count)
            fail($sformatf("the marker alone's head table took %0d cycles, %0d required", times[tile_count - 1] - times[0] + 1, tile_count));
        $display("frame_end: at most %0d writes owed in the marker alone's frame", marker_owed);
    endfunction
