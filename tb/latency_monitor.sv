// Mask-write latency of probe records and walk-start timing, from the records of the mask macro models
module latency_monitor (
    input logic clk,
    input logic rst_n
);
    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    localparam int FRONT_END_CYCLES = 4;
    localparam int LATENCY_LIMIT = 5;
    localparam int PROBE_TIMEOUT = 40;

    longint seen_count [string];
    int path_slice [string];
    longint writes_at_slice [4];
    longint last_write [4];
    int slice_latency [4];
    int worst = -1;
    int probes_measured = 0;
    longint probe_at = -1;
    logic [3:0] probe_waiting = '0;

    // Walk start after a close
    // A close that finds the walker idle makes the walk's first mask read one edge
    // after the block's last update is written. The edge of that update is known
    // only when every record of the frame is one step that covers its tiles, so the
    // test that sends such a frame sets check_walk_start.
    localparam int IDLE_GAP = 8;
    bit check_walk_start = 0;
    int walk_start_checks [4];
    longint read_seen [string];
    longint last_read [4];
    bit written_since_read [4][2];
    longint buffer_write [2];
    int buffer_write_slot [2];

    initial begin
        for (int slice = 0; slice < 4; slice++) begin
            writes_at_slice[slice] = 0;
            last_write[slice] = -1;
            slice_latency[slice] = -1;
            walk_start_checks[slice] = 0;
        end
        forget_walks();
    end

    function automatic void forget_walks();
        for (int slice = 0; slice < 4; slice++) begin
            last_read[slice] = -1000;
            written_since_read[slice] = '{0, 0};
        end
        buffer_write = '{-1, -1};
        buffer_write_slot = '{-1, -1};
    endfunction

    function automatic int slot_of(logic [63:0] data);
        for (int bit_index = 0; bit_index < 64; bit_index++)
            if (data[bit_index])
                return bit_index % 16;
        return -1;
    endfunction

    function automatic int slice_in_path(string path);
        for (int i = 0; i + 7 < path.len(); i++)
            if (path.substr(i, i + 6) == "u_slice" && path.getc(i + 7) >= "0" && path.getc(i + 7) <= "3")
                return path.getc(i + 7) - "0";
        return -1;
    endfunction

    // A write edge registers in the package during the edge, so look half a cycle later
    always @(negedge clk) begin
        longint edge_index;
        logic [3:0] wrote;
        int latency;
        logic [1:0] wrote_buffer [4];
        int wrote_slot [4];
        edge_index = longint'(cycle) - 1;
        wrote = '0;
        foreach (macro_trace_pkg::path_count[path]) begin
            if (!seen_count.exists(path)) begin
                seen_count[path] = 0;
                path_slice[path] = slice_in_path(path);
                if (path_slice[path] < 0)
                    fail($sformatf("mask macro %s lies in no slice u_slice0 to u_slice3", path));
            end
            if (macro_trace_pkg::path_count[path] != seen_count[path]) begin
                seen_count[path] = macro_trace_pkg::path_count[path];
                if (path_slice[path] >= 0) begin
                    wrote[path_slice[path]] = 1'b1;
                    wrote_buffer[path_slice[path]] = 2'b01 << macro_trace_pkg::path_address[path][6];
                    wrote_slot[path_slice[path]] = slot_of(macro_trace_pkg::path_data[path]);
                end
            end
        end

        // First mask read of each walk, judged against the writes of earlier edges
        foreach (macro_trace_pkg::path_read_count[path]) begin
            int slice;
            int buffer;
            longint update;
            if (!read_seen.exists(path))
                read_seen[path] = 0;
            if (macro_trace_pkg::path_read_count[path] == read_seen[path])
                continue;
            read_seen[path] = macro_trace_pkg::path_read_count[path];
            slice = slice_in_path(path);
            if (slice < 0 || !rst_n)
                continue;
            buffer = macro_trace_pkg::path_read_address[path][6];
            update = buffer_write[buffer];
            if (written_since_read[slice][buffer] && check_walk_start && update >= 0
                    && buffer_write_slot[buffer] == 15 && last_read[slice] <= update - IDLE_GAP) begin
                walk_start_checks[slice]++;
                if (edge_index != update + 1)
                    fail($sformatf("u_slice%0d: first mask read of a walk of buffer %0d comes %0d edges after the block's last update at edge %0d, not 1, with the walker idle",
                                   slice, buffer, edge_index - update, update));
            end
            written_since_read[slice][buffer] = 0;
            last_read[slice] = edge_index;
        end

        for (int slice = 0; slice < 4; slice++)
            if (wrote[slice] && rst_n)
                for (int buffer = 0; buffer < 2; buffer++)
                    if (wrote_buffer[slice][buffer]) begin
                        written_since_read[slice][buffer] = 1;
                        buffer_write[buffer] = edge_index;
                        buffer_write_slot[buffer] = wrote_slot[slice];
                    end

        for (int slice = 0; slice < 4; slice++)
            if (wrote[slice]) begin
                writes_at_slice[slice]++;
                last_write[slice] = edge_index;
            end

        if (!rst_n) begin
            probe_at = -1;
            probe_accepts.delete();
            forget_walks();
        end else begin
            if (probe_at < 0 && probe_accepts.size() > 0) begin
                probe_at = probe_accepts.pop_front();
                probe_waiting = 4'hF;
            end
            if (probe_at >= 0) begin
                for (int slice = 0; slice < 4; slice++)
                    if (probe_waiting[slice] && wrote[slice] && edge_index > probe_at + FRONT_END_CYCLES) begin
                        latency = int'(edge_index - probe_at) - FRONT_END_CYCLES;
                        probe_waiting[slice] = 1'b0;
                        if (latency > slice_latency[slice])
                            slice_latency[slice] = latency;
                        if (latency > worst)
                            worst = latency;
                        if (latency > LATENCY_LIMIT)
                            fail($sformatf("u_slice%0d mask write %0d cycles after the coverage result, at most %0d allowed",
                                           slice, latency, LATENCY_LIMIT));
                    end
                if (probe_waiting == 0) begin
                    probes_measured++;
                    probe_at = -1;
                end else if (edge_index > probe_at + FRONT_END_CYCLES + PROBE_TIMEOUT) begin
                    fail($sformatf("probe accepted at cycle %0d: no mask write at slices %b", probe_at, probe_waiting));
                    probe_at = -1;
                end
            end
        end
    end

    function automatic void report();
        for (int slice = 0; slice < 4; slice++)
            $display("mask latency u_slice%0d: %0d cycles (%0d mask writes)", slice, slice_latency[slice], writes_at_slice[slice]);
        if (check_walk_start)
            $display("walk starts from an idle walker checked at u_slice0 to u_slice3: %0d %0d %0d %0d",
                     walk_start_checks[0], walk_start_checks[1], walk_start_checks[2], walk_start_checks[3]);
        if (probes_measured > 0)
            $display("FIGURE mask_latency_cycles %0d", worst);
    endfunction

endmodule
