// Lists, chunks and walks as the write port and the head, mask and queue macro pins show them
module list_monitor (
    input logic         clk,
    input logic         rst_n,
    input logic         prim_valid,
    input logic         prim_ready,
    input logic         prim_end,
    input logic         awvalid,
    input logic         awready,
    input logic [39:0]  awaddr,
    input logic         wvalid,
    input logic         wready,
    input logic [511:0] wdata,
    input logic [63:0]  wstrb
);
    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    // Four reserves of four chunks, the most a frame can leave granted and unused
    localparam int RESERVE_CHUNKS = 16;
    // A walk's last mask read comes at least eight edges before the next update of its
    // buffer, and the next walk's first read at least five edges after it
    localparam int READ_TO_UPDATE = 8;
    localparam int WALK_TO_WALK = 5;

    bit armed = 0;
    longint edge_index = 0;

    // Macro instances, by the unit numbers of the trace packages
    int head_slice [int];
    int head_bank [int];
    int mask_slice [int];
    int queue_bank [int];

    initial begin
        head_trace_pkg::recording = 1;
        queue_trace_pkg::recording = 1;
        macro_trace_pkg::recording = 1;
        clear_walks();
        forget_all();
    end

    function automatic int digit_after(input string path, input string name);
        for (int i = 0; i + name.len() <= path.len(); i++)
            if (path.substr(i, i + name.len() - 1) == name)
                for (int j = i + name.len(); j < path.len() && j < i + name.len() + 4; j++)
                    if (path.getc(j) >= "0" && path.getc(j) <= "9")
                        return path.getc(j) - "0";
        return -1;
    endfunction

    function automatic void place_head(input int unit);
        string path = head_trace_pkg::unit_path[unit];
        head_slice[unit] = digit_after(path, "u_slice");
        head_bank[unit] = digit_after(path, "head_bank");
        if (head_slice[unit] < 0 || head_slice[unit] > 3)
            fail($sformatf("head macro %s lies in no slice u_slice0 to u_slice3", path));
        if (head_bank[unit] < 0)
            fail($sformatf("list monitor: no bank number in %s, so head positions cannot be checked", path));
    endfunction

    function automatic void place_mask(input int unit);
        string path = macro_trace_pkg::unit_path[unit];
        mask_slice[unit] = digit_after(path, "u_slice");
        if (mask_slice[unit] < 0 || mask_slice[unit] > 3)
            fail($sformatf("mask macro %s lies in no slice u_slice0 to u_slice3", path));
    endfunction

    function automatic void place_queue(input int unit);
        string path = queue_trace_pkg::unit_path[unit];
        queue_bank[unit] = digit_after(path, "u_queue");
        if (queue_bank[unit] < 0 || queue_bank[unit] > 1)
            fail($sformatf("queue macro %s is neither u_queue0 nor u_queue1", path));
    endfunction

    // Head table of the specification: slice (tx + ty) mod 4, bank and address of row and quad
    function automatic int head_place(input int tile);
        int tx = tile % 64;
        int ty = tile / 64;
        int quad = tx / 4;
        int bank;
        int address;
        if (tiles_per_slice == 768) begin
            bank = (ty + 2 * (quad / 4)) % 3;
            address = 16 * (ty / 3) + quad;
        end else begin
            bank = (ty + ty / 4 + 3 * quad) % 4;
            address = ty * 4 + quad / 4;
        end
        return ((tx + ty) % 4) * 1024 + bank * 256 + address;
    endfunction

    function automatic string place_text(input int place);
        return $sformatf("u_slice%0d bank %0d address %0d", place / 1024, (place / 256) % 4, place % 256);
    endfunction

    // Head banks: empty-head runs, walk write-backs and new chunks

    bit run_open [4];
    bit initialising [4];
    int run_heads [4];
    bit run_seen [4][1024];
    int open_runs = 0;
    int flush_places [4][$];

    longint writebacks = 0;
    longint boundary_writebacks = 0;
    bit boundary_pending = 0;
    int chunk_place [longint];
    int flushed_place [longint];
    longint chunks_used = 0;
    longint lowest_chunk = -1;
    longint highest_chunk = -1;
    bit holes_reported = 0;

    longint flushes_checked = 0;
    longint new_chunks_seen = 0;
    longint most_skipped = 0;

    function automatic void frame_boundary();
        boundary_writebacks = writebacks;
        boundary_pending = 1;
        writebacks = 0;
        flushed_place = chunk_place;
        chunk_place.delete();
        chunks_used = 0;
        lowest_chunk = -1;
        highest_chunk = -1;
        holes_reported = 0;
        for (int slice = 0; slice < 4; slice++)
            finish_walk(slice);
    endfunction

    function automatic string run_name(input int slice);
        string name;
        if (initialising[slice])
            name = "head initialisation";
        else
            name = "flush";
        return name;
    endfunction

    function automatic void empty_head(input int slice, input int bank, input int address);
        int key = bank * 256 + address;
        if (!run_open[slice]) begin
            if (open_runs == 0 && !initialising[slice])
                frame_boundary();
            run_open[slice] = 1;
            run_heads[slice] = 0;
            foreach (run_seen[slice][i])
                run_seen[slice][i] = 0;
            open_runs++;
        end
        if (run_seen[slice][key])
            fail($sformatf("u_slice%0d head bank %0d address %0d emptied twice in one %s", slice, bank, address,
                           run_name(slice)));
        run_seen[slice][key] = 1;
        run_heads[slice]++;
        if (!initialising[slice])
            flush_places[slice].push_back(slice * 1024 + key);
        if (run_heads[slice] == tiles_per_slice) begin
            if (!initialising[slice])
                flushes_checked++;
            run_open[slice] = 0;
            initialising[slice] = 0;
            open_runs--;
        end
    endfunction

    function automatic void walk_head(input int slice, input int bank, input int address, input logic [33:0] head);
        longint chunk = longint'(head[21:0]);
        for (int other = 0; other < 4; other++)
            if (run_open[other])
                fail($sformatf("walk head write-back in u_slice%0d (bank %0d address %0d) while u_slice%0d runs a %s",
                               slice, bank, address, other, run_name(other)));
        if (head[33:26] != 0 || head[24:22] == 0)
            fail($sformatf("u_slice%0d head bank %0d address %0d written with %h, not a valid head with fill 1 to 7",
                           slice, bank, address, head));
        writebacks++;
        if (head[24:22] != 3'd1)
            return;
        new_chunks_seen++;
        if (chunk_place.exists(chunk)) begin
            fail($sformatf("chunk %0d taken as a new chunk twice in one frame, at %s and at u_slice%0d bank %0d address %0d",
                           chunk, place_text(chunk_place[chunk]), slice, bank, address));
            return;
        end
        chunk_place[chunk] = slice * 1024 + bank * 256 + address;
        chunks_used++;
        if (lowest_chunk < 0 || chunk < lowest_chunk)
            lowest_chunk = chunk;
        if (chunk > highest_chunk)
            highest_chunk = chunk;
        if (highest_chunk - lowest_chunk + 1 - chunks_used > most_skipped)
            most_skipped = highest_chunk - lowest_chunk + 1 - chunks_used;
        if (highest_chunk - lowest_chunk + 1 - chunks_used > RESERVE_CHUNKS && !holes_reported) begin
            holes_reported = 1;
            fail($sformatf("%0d chunks from %0d to %0d taken as new chunks, %0d granted chunks among them unused, at most %0d",
                           chunks_used, lowest_chunk, highest_chunk, highest_chunk - lowest_chunk + 1 - chunks_used,
                           RESERVE_CHUNKS));
        end
    endfunction

    // Mask banks: updates against walks, and walk lengths

    longint last_read [4];
    int last_read_buffer [4];
    longint buffer_read [4][2];
    longint buffer_write [4][2];
    bit written_since_read [4][2];
    logic [3:0] field_open [int];

    bit walk_open [4];
    int walk_buffer [4];
    longint walk_first [4];
    longint walk_last [4];
    int walk_reads [4];
    longint walk_update [4];

    // Walks gathered while a test asks for them, in the order they ended
    typedef struct {
        int slice;
        int buffer;
        int reads;
        longint first_read;
        longint last_read;
        longint last_update;
    } walk_t;

    bit collect_walks = 0;
    int walk_slice = -1;
    walk_t walks [$];

    function automatic void clear_walks();
        walks.delete();
    endfunction

    function automatic void finish_walk(input int slice);
        walk_t walk;
        if (!walk_open[slice])
            return;
        walk_open[slice] = 0;
        if (!collect_walks || (walk_slice >= 0 && slice != walk_slice))
            return;
        walk.slice = slice;
        walk.buffer = walk_buffer[slice];
        walk.reads = walk_reads[slice];
        walk.first_read = walk_first[slice];
        walk.last_read = walk_last[slice];
        walk.last_update = walk_update[slice];
        walks.push_back(walk);
    endfunction

    function automatic void finish_walks();
        for (int slice = 0; slice < 4; slice++)
            finish_walk(slice);
    endfunction

    function automatic void mask_read(input int slice, input int unit, input logic [6:0] address);
        int buffer = address[6];
        int other = 1 - buffer;
        field_open[unit * 128 + address] = '0;
        if (last_read[slice] >= 0 && last_read_buffer[slice] != buffer) begin
            if (edge_index - last_read[slice] < WALK_TO_WALK)
                fail($sformatf("u_slice%0d reads buffer %0d %0d edges after the walk of buffer %0d read last, at least %0d",
                               slice, buffer, edge_index - last_read[slice], other, WALK_TO_WALK));
            if (buffer_read[slice][buffer] >= 0 && !written_since_read[slice][buffer])
                fail($sformatf("u_slice%0d reads buffer %0d again after the walk of buffer %0d began, with no update of buffer %0d between",
                               slice, buffer, other, buffer));
        end
        if (!walk_open[slice] || walk_buffer[slice] != buffer || written_since_read[slice][buffer]) begin
            finish_walk(slice);
            walk_open[slice] = 1;
            walk_buffer[slice] = buffer;
            walk_first[slice] = edge_index;
            walk_reads[slice] = 0;
            walk_update[slice] = buffer_write[slice][buffer];
        end
        walk_last[slice] = edge_index;
        walk_reads[slice]++;
        written_since_read[slice][buffer] = 0;
        buffer_read[slice][buffer] = edge_index;
        last_read[slice] = edge_index;
        last_read_buffer[slice] = buffer;
    endfunction

    function automatic void mask_write(input int slice, input int unit, input logic [6:0] address, input logic [63:0] mask);
        int buffer = address[6];
        int key = unit * 128 + address;
        if (buffer_read[slice][buffer] >= 0 && edge_index - buffer_read[slice][buffer] < READ_TO_UPDATE)
            fail($sformatf("u_slice%0d writes a mask of buffer %0d %0d edges after a walk read it, at least %0d",
                           slice, buffer, edge_index - buffer_read[slice][buffer], READ_TO_UPDATE));
        if (!field_open.exists(key))
            field_open[key] = '0;
        for (int field = 0; field < 4; field++)
            if (mask[16 * field +: 16] == 16'hFFFF) begin
                if (field_open[key][field])
                    fail($sformatf("u_slice%0d mask buffer %0d word %0d field %0d started again before a walk read it",
                                   slice, buffer, address[5:0], field));
                field_open[key][field] = 1'b1;
            end
        written_since_read[slice][buffer] = 1;
        buffer_write[slice][buffer] = edge_index;
    endfunction

    // Queue banks, counted while a test holds the window open

    longint queue_stored = 0;
    bit queue_window = 0;
    int queue_high = 480;
    longint window_edges = 0;
    longint window_reads = 0;
    longint window_writes = 0;
    longint window_both = 0;

    function automatic void clear_queue_window();
        window_edges = 0;
        window_reads = 0;
        window_writes = 0;
        window_both = 0;
    endfunction

    function automatic void forget_all();
        for (int slice = 0; slice < 4; slice++) begin
            run_open[slice] = 0;
            initialising[slice] = 1;
            run_heads[slice] = 0;
            flush_places[slice].delete();
            last_read[slice] = -1;
            last_read_buffer[slice] = 0;
            walk_open[slice] = 0;
            for (int buffer = 0; buffer < 2; buffer++) begin
                buffer_read[slice][buffer] = -1;
                buffer_write[slice][buffer] = -1;
                written_since_read[slice][buffer] = 0;
            end
        end
        open_runs = 0;
        writebacks = 0;
        boundary_pending = 0;
        chunk_place.delete();
        flushed_place.delete();
        chunks_used = 0;
        lowest_chunk = -1;
        highest_chunk = -1;
        holes_reported = 0;
        field_open.delete();
        queue_stored = 0;
        forget_port();
    endfunction

    // Pins of each edge, taken half a cycle later as the latency monitor does
    always @(negedge clk) begin
        head_trace_pkg::head_access_t heads [$];
        macro_trace_pkg::mask_access_t masks [$];
        queue_trace_pkg::queue_access_t queues [$];
        int queue_reads;
        int queue_writes;
        edge_index = longint'(cycle) - 1;
        heads = head_trace_pkg::accesses;
        masks = macro_trace_pkg::accesses;
        queues = queue_trace_pkg::accesses;
        head_trace_pkg::accesses.delete();
        macro_trace_pkg::accesses.delete();
        queue_trace_pkg::accesses.delete();

        if (!rst_n) begin
            armed = 1;
            forget_all();
        end else if (armed) begin
            head_reads(heads);
            foreach (heads[i]) begin
                int unit;
                unit = heads[i].unit;
                if (!heads[i].write)
                    continue;
                if (!head_slice.exists(unit))
                    place_head(unit);
                if (head_slice[unit] < 0)
                    continue;
                if (!heads[i].data[25])
                    empty_head(head_slice[unit], head_bank[unit], heads[i].address);
                else
                    walk_head(head_slice[unit], head_bank[unit], heads[i].address, heads[i].data);
            end

            // reads of an edge before its writes, so that an update on the edge of a read is judged against it
            foreach (masks[i]) begin
                if (!mask_slice.exists(masks[i].unit))
                    place_mask(masks[i].unit);
                if (mask_slice[masks[i].unit] >= 0 && !masks[i].write)
                    mask_read(mask_slice[masks[i].unit], masks[i].unit, masks[i].address);
            end
            foreach (masks[i])
                if (mask_slice[masks[i].unit] >= 0 && masks[i].write)
                    mask_write(mask_slice[masks[i].unit], masks[i].unit, masks[i].address, masks[i].mask);

            queue_reads = 0;
            queue_writes = 0;
            foreach (queues[i]) begin
                if (!queue_bank.exists(queues[i].unit))
                    place_queue(queues[i].unit);
                if (queues[i].write)
                    queue_writes++;
                else
                    queue_reads++;
            end
            if (queue_window && queue_stored > 0 && queue_stored < queue_high) begin
                window_edges++;
                window_reads += queue_reads;
                window_writes += queue_writes;
                if (queue_reads > 0 && queue_writes > 0)
                    window_both++;
            end
            queue_stored += queue_writes - queue_reads;
        end
    end

    // Link and write port. Both sides of every handshake are taken half a cycle before the
    // edge that completes it, so that the order of processes at that edge does not matter.
    // A write is presented whole and held until both of its handshakes.

    logic         link_valid_seen = 0;
    logic         link_end_seen = 0;
    logic         link_ready_seen = 0;
    logic         aw_seen = 0;
    logic         aw_ready_seen = 0;
    logic [39:0]  aw_address_seen = '0;
    logic         w_seen = 0;
    logic         w_ready_seen = 0;
    logic [511:0] w_data_seen = '0;
    logic [63:0]  w_strobe_seen = '0;

    always @(negedge clk) begin
        link_valid_seen <= prim_valid;
        link_end_seen <= prim_end;
        link_ready_seen <= prim_ready;
        aw_seen <= awvalid;
        aw_ready_seen <= awready;
        aw_address_seen <= awaddr;
        w_seen <= wvalid;
        w_ready_seen <= wready;
        w_data_seen <= wdata;
        w_strobe_seen <= wstrb;
    end

    // Records accepted on the link in the open frame run
    int link_run = -1;
    int link_records = 0;
    bit link_marker = 0;

    logic [39:0] port_addresses [$];
    logic [511:0] port_data [$];
    logic [63:0] port_strobes [$];
    int port_run = -1;
    longint list_writes = 0;
    bit heads_begun = 0;
    longint write_at [$];

    longint head_words_checked = 0;
    longint head_chunks_checked = 0;

    function automatic void forget_port();
        port_addresses.delete();
        port_data.delete();
        port_strobes.delete();
        port_run = -1;
        link_run = -1;
    endfunction

    function automatic int open_run();
        foreach (runs[id])
            if (runs[id].state == RUN_SENDING || runs[id].state == RUN_ENDING)
                return id;
        return -1;
    endfunction

    function automatic int strobe_lane(input logic [63:0] strobe);
        for (int lane = 0; lane < 8; lane++)
            if (strobe == (64'hFF << (8 * lane)))
                return lane;
        return -1;
    endfunction

    // A block's entries follow its walk, which follows its close, and a block closes on its
    // 16th record or on the frame's marker. An entry that names a block still open at the
    // link took its address from a tag that was reused while the entry waited.
    function automatic void entry_written(input int id, input int block);
        if (link_run == id && !link_marker && link_records < 16 * (block + 1))
            fail($sformatf("frame run %0d: entry of block %0d written after only %0d records were accepted",
                           id, block, link_records));
    endfunction

    function automatic void port_head(input int id, input int tile, input logic [63:0] head);
        int slice = (tile % 64 + tile / 64) % 4;
        int place = head_place(tile);
        int emptied;
        head_words_checked++;
        if (flush_places[slice].size() == 0) begin
            fail($sformatf("head of tile %0d written before u_slice%0d emptied a head for it", tile, slice));
            return;
        end
        emptied = flush_places[slice].pop_front();
        if (emptied != place)
            fail($sformatf("head of tile %0d comes from the flush of %s, the tile's head lies at %s",
                           tile, place_text(emptied), place_text(place)));
        if (!head[25])
            return;
        if (!flushed_place.exists(longint'(head[21:0]))) begin
            fail($sformatf("head of tile %0d names chunk %0d, which no walk wrote back as a new chunk in the frame",
                           tile, head[21:0]));
            return;
        end
        head_chunks_checked++;
        if (flushed_place[longint'(head[21:0])] != place)
            fail($sformatf("tile %0d's head chunk %0d was started at %s, the tile's head lies at %s",
                           tile, head[21:0], place_text(flushed_place[longint'(head[21:0])]), place_text(place)));
    endfunction

    function automatic void port_write(input logic [39:0] address, input logic [511:0] data, input logic [63:0] strobe);
        int id = open_run();
        int frame;
        logic [39:0] head_end;
        logic [39:0] block_end;
        logic [39:0] chunk_end;
        if (id < 0)
            return;
        if (id != port_run) begin
            port_run = id;
            list_writes = 0;
            heads_begun = 0;
            write_at.delete();
        end
        frame = runs[id].frame;
        head_end = runs[id].head_base + 40'(8 * tile_count);
        block_end = runs[id].block_base + 40'(BLOCK_BYTES) * 40'(frames[frame].block_count);
        chunk_end = runs[id].chunk_base + 40'(CHUNK_BYTES) * 40'h40_0000;

        if (address >= runs[id].head_base && address < head_end) begin
            int lane = strobe_lane(strobe);
            if (!heads_begun) begin
                heads_begun = 1;
                if (boundary_pending && list_writes != boundary_writebacks)
                    fail($sformatf("frame run %0d: %0d list writes before its head table, %0d walk head write-backs",
                                   id, list_writes, boundary_writebacks));
                boundary_pending = 0;
            end
            if (lane >= 0)
                port_head(id, int'((address - runs[id].head_base) >> 3) + lane, data[64 * lane +: 64]);
            return;
        end

        if (heads_begun)
            fail($sformatf("frame run %0d: write at %h after its head table began", id, address));
        write_at.push_back(longint'(cycle));

        if (address >= runs[id].chunk_base && address < chunk_end) begin
            int lane = strobe == 64'hFFFF ? 1 : strobe_lane(strobe);
            logic [39:0] block_address;
            list_writes++;
            if (lane < 1)
                return;
            block_address = data[64 * lane + 16 +: 40];
            if (block_address >= runs[id].block_base && block_address < block_end)
                entry_written(id, int'((block_address - runs[id].block_base) / BLOCK_BYTES));
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n || !armed) begin
            forget_port();
        end else begin
            if (link_valid_seen && link_ready_seen) begin
                if (open_run() != link_run) begin
                    link_run = open_run();
                    link_records = 0;
                    link_marker = 0;
                end
                if (link_end_seen)
                    link_marker = 1;
                else
                    link_records++;
            end
            if (aw_seen && aw_ready_seen)
                port_addresses.push_back(aw_address_seen);
            if (w_seen && w_ready_seen) begin
                port_data.push_back(w_data_seen);
                port_strobes.push_back(w_strobe_seen);
            end
            while (port_addresses.size() > 0 && port_data.size() > 0)
                port_write(port_addresses.pop_front(), port_data.pop_front(), port_strobes.pop_front());
        end
    end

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

    function automatic void report();
        $display("list monitor: %0d flushes and %0d head words checked against the head banks, %0d head chunks placed, %0d new chunks, at most %0d granted chunks unused",
                 flushes_checked, head_words_checked, head_chunks_checked, new_chunks_seen, most_skipped);
    endfunction

endmodule
