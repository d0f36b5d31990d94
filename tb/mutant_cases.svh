    // One head read a slice an edge
    // A walk or a flush issues at most one tile a cycle and loads only that tile's bank for a
    // read, so a second read in one slice at one edge is a bank enabled without an issue.
    int extra_head_reads = 0;

    function automatic void head_reads(input head_trace_pkg::head_access_t heads [$]);
        int reads [4] = '{0, 0, 0, 0};
        foreach (heads[i]) begin
            int unit;
            unit = heads[i].unit;
            if (heads[i].write)
                continue;
            if (!head_slice.exists(unit))
                place_head(unit);
            if (head_slice[unit] < 0)
                continue;
            reads[head_slice[unit]]++;
            if (reads[head_slice[unit]] == 2) begin
                extra_head_reads++;
                if (extra_head_reads <= 4)
                    fail($sformatf("slice %0d reads two head banks at edge %0d, one tile a cycle allowed",
                                   head_slice[unit], edge_index));
            end
        end
    endfunction
