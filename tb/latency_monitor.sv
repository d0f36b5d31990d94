// Mask-write latency of probe records, from the write record of the mask macro models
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

    initial begin
        for (int slice = 0; slice < 4; slice++) begin
            writes_at_slice[slice] = 0;
            last_write[slice] = -1;
            slice_latency[slice] = -1;
        end
    end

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
                if (path_slice[path] >= 0)
                    wrote[path_slice[path]] = 1'b1;
            end
        end
        for (int slice = 0; slice < 4; slice++)
            if (wrote[slice]) begin
                writes_at_slice[slice]++;
                last_write[slice] = edge_index;
            end

        if (!rst_n) begin
            probe_at = -1;
            probe_accepts.delete();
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
        if (probes_measured > 0)
            $display("FIGURE mask_latency_cycles %0d", worst);
    endfunction

endmodule
