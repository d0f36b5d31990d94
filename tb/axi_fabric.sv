// Write side of the L2 fabric: AXI4 slave, sparse memory and the per-frame memory check
module axi_fabric (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         awvalid,
    output logic         awready,
    input  logic [39:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic [2:0]   awsize,
    input  logic [1:0]   awburst,
    input  logic         wvalid,
    output logic         wready,
    input  logic [511:0] wdata,
    input  logic [63:0]  wstrb,
    input  logic         wlast,
    output logic         bvalid,
    input  logic         bready,
    output logic [1:0]   bresp
);
    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    // The binner's outputs as they stood before each rising edge
    logic         awvalid_seen = 0;
    logic [39:0]  awaddr_seen = '0;
    logic [7:0]   awlen_seen = '0;
    logic [2:0]   awsize_seen = '0;
    logic [1:0]   awburst_seen = '0;
    logic         wvalid_seen = 0;
    logic [511:0] wdata_seen = '0;
    logic [63:0]  wstrb_seen = '0;
    logic         wlast_seen = 0;
    logic         bready_seen = 0;

    always @(negedge clk) begin
        awvalid_seen <= awvalid;
        awaddr_seen <= awaddr;
        awlen_seen <= awlen;
        awsize_seen <= awsize;
        awburst_seen <= awburst;
        wvalid_seen <= wvalid;
        wdata_seen <= wdata;
        wstrb_seen <= wstrb;
        wlast_seen <= wlast;
        bready_seen <= bready;
    end

    localparam int MAX_OUTSTANDING = 16;

    // Settings the tests change
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int b_delay_min = 1;
    int b_delay_max = 1;
    bit hold_responses = 0;
    int last_response_delay = 0;
    longint error_write = -1;
    logic [1:0] error_resp = 2'b10;

    // Fixed ready patterns, one bit an edge in turn, in place of the percentage while the
    // length is not 0
    int aw_pattern_length = 0;
    int w_pattern_length = 0;
    logic [7:0] aw_pattern = '1;
    logic [7:0] w_pattern = '1;

    // Random error responses, SLVERR or DECERR
    int error_percent = 0;

    // Memory, one 64-byte line a key
    logic [511:0] memory [longint];

    // Channels
    typedef struct {
        logic [39:0] address;
        longint at;
    } address_t;

    typedef struct {
        logic [511:0] data;
        logic [63:0] strobe;
        longint at;
    } data_t;

    typedef struct {
        longint due;
        logic [1:0] resp;
        int run;
        bit first_error;
        longint address_at;
        longint data_at;
    } response_t;

    address_t address_queue [$];
    data_t data_queue [$];
    response_t response_queue [$];

    longint address_count = 0;
    longint data_count = 0;
    longint head_writes = 0;
    longint response_count = 0;
    longint write_count = 0;
    int max_outstanding_seen = 0;

    // Error capture as software would see it
    bit error_seen = 0;
    logic [39:0] error_address = '0;
    logic [1:0] error_code = '0;
    int errors_injected = 0;

    // First failed writes as the master meets their responses: in a cycle with AW or W
    // refused, after AW was refused two or more edges past W's handshake, or W past AW's
    int first_errors_taken = 0;
    int first_errors_stalled = 0;
    int first_errors_address_late = 0;
    int first_errors_data_late = 0;

    // The limit of 16 outstanding writes: edges at it, and address handshakes after it freed
    bit limit_reached = 0;
    longint edges_at_limit = 0;
    longint writes_after_limit = 0;

    // Edges in a row that each complete a whole write
    int writes_in_row = 0;
    int longest_writes_in_row = 0;

    // Frames being written, oldest first
    int pending_runs [$];

    // Per-run bookkeeping, keyed {run, item}
    int beat_seen [longint];
    logic [7:0] chunk_slots [longint];
    int head_seen [longint];
    int runs_completed = 0;

    // Head writes of each slice's tiles, keyed {run, slice}
    int slice_heads [longint];
    longint slice_heads_at [longint];

    // First and last head write of each run, and every head write of one run
    longint first_head_at [int];
    longint last_head_at [int];
    longint head_times [$];
    int head_times_run = -1;

    function automatic longint run_key(int run, longint item);
        return (longint'(run) << 40) | item;
    endfunction

    // Reset history, one bit an edge, newest in bit 0
    logic [15:0] reset_history = '1;
    bit judging = 0;

    // m_axi_bready takes its reset value by the fifth edge after the pin falls and keeps it
    // until the synchronizer releases the logic three edges after the pin rises. The valids
    // must be 0 from the first edge, which the bench's reset monitor holds.
    function automatic bit logic_in_reset();
        return !reset_history[3] && !reset_history[4];
    endfunction

    function automatic bit reset_nearby();
        return !rst_n || reset_history[3:0] != 4'hF;
    endfunction

    // Memory access
    function automatic logic [63:0] read64(logic [39:0] address);
        longint line = longint'(address >> 6);
        int lane = int'(address[5:3]);
        if (!memory.exists(line))
            return 64'hDEAD_DEAD_DEAD_DEAD;
        return memory[line][64 * lane +: 64];
    endfunction

    function automatic void store(logic [39:0] address, logic [511:0] data, logic [63:0] strobe);
        longint line = longint'(address >> 6);
        logic [511:0] old;
        old = memory.exists(line) ? memory[line] : '0;
        for (int byte_index = 0; byte_index < 64; byte_index++)
            if (strobe[byte_index])
                old[8 * byte_index +: 8] = data[8 * byte_index +: 8];
        memory[line] = old;
    endfunction

    function automatic int writing_run();
        foreach (pending_runs[i]) begin
            int id = pending_runs[i];
            if (runs[id].writes < frame_writes(runs[id].frame))
                return id;
        end
        return -1;
    endfunction

    function automatic int lane_of(logic [63:0] strobe);
        for (int lane = 0; lane < 8; lane++)
            if (strobe == (64'hFF << (8 * lane)))
                return lane;
        return -1;
    endfunction

    function automatic int heads_of_slice(int id, int slice);
        return slice_heads.exists(run_key(id, slice)) ? slice_heads[run_key(id, slice)] : 0;
    endfunction

    // Check one write against the frame it belongs to
    function automatic void check_write(int id, logic [39:0] address, logic [511:0] data, logic [63:0] strobe, longint at);
        int frame = runs[id].frame;
        logic [39:0] block_end = runs[id].block_base + 40'(BLOCK_BYTES) * 40'(frames[frame].block_count);
        logic [39:0] head_end = runs[id].head_base + 40'(8 * tile_count);
        logic [39:0] chunk_first = runs[id].chunk_base + 40'(CHUNK_BYTES) * 40'(runs[id].pool_first);
        logic [39:0] chunk_end = runs[id].chunk_base + 40'(CHUNK_BYTES) * (40'(runs[id].pool_last) + 40'd1);

        if (address >= runs[id].head_base && address < head_end) begin
            int lane = lane_of(strobe);
            int tile = int'((address - runs[id].head_base) >> 3) + lane;
            int slice;
            if (lane < 0) begin
                fail($sformatf("head write at %h has strobes %h, not one 8-byte lane", address, strobe));
                return;
            end
            if (head_seen.exists(run_key(id, tile)))
                fail($sformatf("head of tile %0d written twice in one frame", tile));
            head_seen[run_key(id, tile)] = 1;
            head_writes++;
            if (!first_head_at.exists(id))
                first_head_at[id] = at;
            last_head_at[id] = at;
            if (id == head_times_run)
                head_times.push_back(at);
            slice = (tile % 64 + tile / 64) % 4;
            slice_heads[run_key(id, slice)] = heads_of_slice(id, slice) + 1;
            slice_heads_at[run_key(id, slice)] = at;
            return;
        end

        if (address >= runs[id].block_base && address < block_end) begin
            int block = int'((address - runs[id].block_base) / BLOCK_BYTES);
            int beat = int'(((address - runs[id].block_base) % BLOCK_BYTES) / 64);
            int records = block_records(frame, block);
            logic [63:0] want_strobe = (beat == data_beats(frame, block) - 1 && records % 2 == 1) ? 64'h0000_0000_FFFF_FFFF : '1;
            logic [255:0] low_record;
            logic [255:0] high_record;
            runs[id].last_block_write = at;
            if (beat >= data_beats(frame, block)) begin
                fail($sformatf("block %0d beat %0d written, the block has %0d records", block, beat, records));
                return;
            end
            if (strobe !== want_strobe)
                fail($sformatf("block %0d beat %0d strobes %h, expected %h", block, beat, strobe, want_strobe));
            if (beat_seen.exists(run_key(id, block * 8 + beat)))
                fail($sformatf("block %0d beat %0d written twice", block, beat));
            beat_seen[run_key(id, block * 8 + beat)] = 1;
            low_record = transfer_data(frame, 16 * block + 2 * beat);
            if (data[255:0] !== low_record)
                fail($sformatf("block %0d record %0d differs in memory: %h, sent %h", block, 2 * beat, data[255:0], low_record));
            if (2 * beat + 1 < records) begin
                high_record = transfer_data(frame, 16 * block + 2 * beat + 1);
                if (data[511:256] !== high_record)
                    fail($sformatf("block %0d record %0d differs in memory", block, 2 * beat + 1));
            end
            return;
        end

        if (address >= runs[id].chunk_base && address < runs[id].chunk_base + 40'(CHUNK_BYTES) * 40'h40_0000) begin
            longint chunk = longint'((address - runs[id].chunk_base) >> 6);
            longint key = run_key(id, chunk);
            runs[id].last_block_write = at;
            if (address < chunk_first || address >= chunk_end) begin
                fail($sformatf("chunk %0d written, outside the frame's pool %0d..%0d", chunk, runs[id].pool_first, runs[id].pool_last));
                return;
            end
            if (strobe == 64'hFFFF) begin
                logic [63:0] link = data[63:0];
                if (chunk_slots.exists(key))
                    fail($sformatf("chunk %0d started twice in one frame (granted twice)", chunk));
                if (link[63:22] != 0)
                    fail($sformatf("chunk %0d link word %h has bits above the chunk index", chunk, link));
                if (link[21:0] != 0 && !chunk_slots.exists(run_key(id, longint'(link[21:0]))))
                    fail($sformatf("chunk %0d links to chunk %0d, which this frame never started", chunk, link[21:0]));
                chunk_slots[key] = 8'b0000_0011;
            end else begin
                int slot = lane_of(strobe);
                if (slot < 1) begin
                    fail($sformatf("chunk %0d write with strobes %h", chunk, strobe));
                    return;
                end
                if (!chunk_slots.exists(key)) begin
                    fail($sformatf("append to chunk %0d slot %0d, a chunk this frame never started", chunk, slot));
                    return;
                end
                if (chunk_slots[key][slot])
                    fail($sformatf("chunk %0d slot %0d written twice", chunk, slot));
                if (chunk_slots[key][slot - 1] != 1'b1)
                    fail($sformatf("chunk %0d slot %0d written before slot %0d", chunk, slot, slot - 1));
                chunk_slots[key][slot] = 1'b1;
            end
            return;
        end

        fail($sformatf("write at %h (strobes %h) lies outside the frame's blocks, chunks and head table", address, strobe));
    endfunction

    // The whole frame in memory, once its last response has gone back
    function automatic void check_run(int id);
        int frame = runs[id].frame;
        int expected_at [int];
        int entries_seen = 0;
        int visited [longint];
        int at = frames[frame].lists_at;

        for (int tile = 0; tile < frames[frame].list_tiles; tile++) begin
            expected_at[int'(case_words[at][47:16])] = at;
            at = at + 1 + int'(case_words[at][15:0]);
        end

        for (int block = 0; block < frames[frame].block_count; block++)
            for (int beat = 0; beat < data_beats(frame, block); beat++)
                if (!beat_seen.exists(run_key(id, block * 8 + beat)))
                    fail($sformatf("frame %0d block %0d beat %0d never written", frame, block, beat));

        for (int tile = 0; tile < tile_count; tile++) begin
            logic [63:0] head;
            if (!head_seen.exists(run_key(id, tile))) begin
                fail($sformatf("head of tile %0d not written at frame end", tile));
                continue;
            end
            head = read64(runs[id].head_base + 40'(8 * tile));
            if (head[63:26] != 0)
                fail($sformatf("head of tile %0d is %h, bits 63:26 must be 0", tile, head));
            if (!expected_at.exists(tile)) begin
                if (head != 0)
                    fail($sformatf("tile %0d has head %h, its list should be empty", tile, head));
            end else begin
                int header = expected_at[tile];
                int count = int'(case_words[header][15:0]);
                int want_fill = (count - 1) % 7 + 1;
                longint chunk = longint'(head[21:0]);
                int fill = int'(head[24:22]);
                int position = 0;
                bit broken = 0;
                if (!head[25] || fill != want_fill)
                    fail($sformatf("tile %0d head valid %0d fill %0d, expected valid 1 fill %0d for %0d entries",
                                   tile, head[25], fill, want_fill, count));
                while (chunk != 0 && !broken) begin
                    logic [39:0] chunk_address = runs[id].chunk_base + 40'(CHUNK_BYTES) * 40'(chunk);
                    longint key = run_key(id, chunk);
                    logic [63:0] link;
                    if (visited.exists(chunk)) begin
                        fail($sformatf("chunk %0d reached from tile %0d and tile %0d", chunk, visited[chunk], tile));
                        break;
                    end
                    visited[chunk] = tile;
                    if (!chunk_slots.exists(key)) begin
                        fail($sformatf("tile %0d list reaches chunk %0d, not written in this frame", tile, chunk));
                        break;
                    end
                    for (int slot = fill; slot >= 1 && !broken; slot--) begin
                        logic [63:0] entry = read64(chunk_address + 40'(8 * slot));
                        logic [63:0] want;
                        if (!chunk_slots[key][slot]) begin
                            fail($sformatf("tile %0d chunk %0d slot %0d read but never written", tile, chunk, slot));
                            broken = 1;
                            break;
                        end
                        if (position >= count) begin
                            fail($sformatf("tile %0d list longer than its %0d entries", tile, count));
                            broken = 1;
                            break;
                        end
                        want = {8'h00, runs[id].block_base + 40'(BLOCK_BYTES) * 40'(case_words[header + 1 + position][47:16]),
                                case_words[header + 1 + position][15:0]};
                        if (entry !== want) begin
                            fail($sformatf("tile %0d entry %0d (newest first) is %h, expected %h (block %0d mask %h)",
                                           tile, position, entry, want, case_words[header + 1 + position][47:16],
                                           case_words[header + 1 + position][15:0]));
                            broken = 1;
                        end
                        position++;
                    end
                    link = read64(chunk_address);
                    chunk = longint'(link[21:0]);
                    fill = 7;
                end
                if (!broken && position != count)
                    fail($sformatf("tile %0d list holds %0d entries, expected %0d", tile, position, count));
                entries_seen += position;
            end
        end

        foreach (chunk_slots[key]) begin
            if ((key >> 40) == longint'(id) && !visited.exists(key & 40'hFF_FFFF_FFFF))
                fail($sformatf("chunk %0d written in frame %0d but in no tile's list", key & 40'hFF_FFFF_FFFF, frame));
        end

        if (entries_seen != frames[frame].entries)
            fail($sformatf("frame %0d lists hold %0d entries, the model has %0d", frame, entries_seen, frames[frame].entries));
        note($sformatf("frame %0d checked: %0d blocks, %0d entries in %0d lists, %0d chunks",
                       frame, frames[frame].block_count, entries_seen, frames[frame].list_tiles, visited.size()));
        note($sformatf("frame %0d last head writes of slices 0 to 3 at cycles %0d %0d %0d %0d, last response at %0d",
                       frame, slice_heads_at[run_key(id, 0)], slice_heads_at[run_key(id, 1)],
                       slice_heads_at[run_key(id, 2)], slice_heads_at[run_key(id, 3)], runs[id].last_response));
        forget_run(id);
    endfunction

    function automatic void forget_run(int id);
        longint low = run_key(id, 0);
        longint high = run_key(id + 1, 0);
        longint keys [$];
        foreach (beat_seen[key])
            if (key >= low && key < high)
                keys.push_back(key);
        foreach (keys[i])
            beat_seen.delete(keys[i]);
        keys.delete();
        foreach (chunk_slots[key])
            if (key >= low && key < high)
                keys.push_back(key);
        foreach (keys[i])
            chunk_slots.delete(keys[i]);
        keys.delete();
        foreach (head_seen[key])
            if (key >= low && key < high)
                keys.push_back(key);
        foreach (keys[i])
            head_seen.delete(keys[i]);
        for (int slice = 0; slice < 4; slice++) begin
            slice_heads.delete(run_key(id, slice));
            slice_heads_at.delete(run_key(id, slice));
        end
    endfunction

    // A run whose writes stopped short of the model's count, checked as memory stands so
    // that the failure names the tiles whose entries went astray
    function automatic void check_short_run(int id);
        foreach (pending_runs[i]) begin
            if (pending_runs[i] == id) begin
                pending_runs.delete(i);
                runs[id].state = RUN_ABANDONED;
                check_run(id);
                return;
            end
        end
    endfunction

    // Frames cut by a core reset
    function automatic void abandon_runs();
        foreach (pending_runs[i]) begin
            runs[pending_runs[i]].state = RUN_ABANDONED;
            forget_run(pending_runs[i]);
        end
        pending_runs.delete();
    endfunction

    function automatic void add_run(int id);
        pending_runs.push_back(id);
    endfunction

    function automatic int errors_owed();
        int count = 0;
        foreach (response_queue[i])
            if (response_queue[i].resp != 2'b00)
                count++;
        return count;
    endfunction

    function automatic bit idle();
        return address_queue.size() == 0 && data_queue.size() == 0 && response_queue.size() == 0;
    endfunction

    // Pair addresses with data in order and perform the writes
    function automatic void complete_writes();
        while (address_queue.size() > 0 && data_queue.size() > 0) begin
            address_t address = address_queue.pop_front();
            data_t data = data_queue.pop_front();
            longint at = address.at > data.at ? address.at : data.at;
            int id = writing_run();
            response_t response;
            store(address.address, data.data, data.strobe);
            response.resp = 2'b00;
            if (write_count == error_write) begin
                response.resp = error_resp;
                errors_injected++;
            end else if (error_percent > 0 && $urandom_range(99) < error_percent) begin
                response.resp = $urandom_range(1) ? 2'b11 : 2'b10;
                errors_injected++;
            end
            response.first_error = 0;
            response.address_at = address.at;
            response.data_at = data.at;
            write_count++;
            response.due = at + b_delay_min + (b_delay_max > b_delay_min ? $urandom_range(b_delay_max - b_delay_min) : 0);
            if (response_queue.size() > 0 && response.due < response_queue[$].due)
                response.due = response_queue[$].due;
            response.run = id;
            if (id < 0) begin
                fail($sformatf("write at %h with no frame left to write", address.address));
            end else begin
                runs[id].writes++;
                check_write(id, address.address, data.data, data.strobe, at);
                if (runs[id].writes == frame_writes(runs[id].frame)) begin
                    runs[id].final_write = at;
                    response.due = response.due + last_response_delay;
                end
            end
            if (response.resp != 2'b00 && !error_seen) begin
                response.first_error = 1;
                error_seen = 1;
                error_address = address.address;
                error_code = response.resp;
            end
            response_queue.push_back(response);
        end
    endfunction

    function automatic void take_response(longint at);
        response_t response = response_queue.pop_front();
        response_count++;
        if (response.first_error) begin
            first_errors_taken++;
            if ((awvalid_seen && !awready) || (wvalid_seen && !wready))
                first_errors_stalled++;
            if (response.address_at >= response.data_at + 2)
                first_errors_address_late++;
            if (response.data_at >= response.address_at + 2)
                first_errors_data_late++;
        end
        if (response.run >= 0 && runs[response.run].state != RUN_ABANDONED) begin
            int id = response.run;
            runs[id].responses++;
            runs[id].last_response = at;
            if (runs[id].responses == frame_writes(runs[id].frame)) begin
                if (pending_runs.size() == 0 || pending_runs[0] != id)
                    fail($sformatf("frame run %0d completed out of order", id));
                else
                    void'(pending_runs.pop_front());
                runs[id].state = RUN_COMPLETE;
                runs_completed++;
                check_run(id);
            end
        end
    endfunction

    // Protocol checks on the master, then the slave's own step
    logic         last_awvalid = 0;
    logic         last_awready = 0;
    logic [39:0]  last_awaddr = '0;
    logic         last_wvalid = 0;
    logic         last_wready = 0;
    logic [511:0] last_wdata = '0;
    logic [63:0]  last_wstrb = '0;

    always @(posedge clk) begin
        reset_history <= {reset_history[14:0], rst_n};
        if (!judging && reset_history[7:0] == 8'h00)
            judging <= 1;

        if (judging) begin
            if ($isunknown({awvalid_seen, wvalid_seen, bready_seen}))
                fail("m_axi valid or ready unknown");
            if (logic_in_reset() && bready_seen)
                fail("m_axi_bready high while the core is in reset");
            if (!reset_nearby() && reset_history[7:4] == 4'hF) begin
                if (!bready_seen)
                    fail("m_axi_bready low outside reset");
                if (address_count > data_count + 1 || data_count > address_count + 1)
                    fail($sformatf("%0d addresses and %0d data beats taken; a write is presented only after both halves of the last",
                                   address_count, data_count));
                if (last_awvalid && !last_awready && (!awvalid_seen || awaddr_seen !== last_awaddr))
                    fail("m_axi_awvalid dropped or m_axi_awaddr changed before m_axi_awready");
                if (last_wvalid && !last_wready && (!wvalid_seen || wdata_seen !== last_wdata || wstrb_seen !== last_wstrb))
                    fail("m_axi_wvalid dropped or W data changed before m_axi_wready");
            end
            if (awvalid_seen && (awlen_seen != 0 || awsize_seen != 3'd6 || awburst_seen != 2'b01 || awaddr_seen[5:0] != 0))
                fail($sformatf("write address %h len %0d size %0d burst %0d is not a single aligned 64-byte beat",
                               awaddr_seen, awlen_seen, awsize_seen, awburst_seen));
            if (wvalid_seen && !wlast_seen)
                fail("m_axi_wlast low on a single-beat write");
        end
        last_awvalid <= awvalid_seen;
        last_awready <= awready;
        last_awaddr <= awaddr_seen;
        last_wvalid <= wvalid_seen;
        last_wready <= wready;
        last_wdata <= wdata_seen;
        last_wstrb <= wstrb_seen;

        if (!rst_n) begin
            address_queue.delete();
            data_queue.delete();
            response_queue.delete();
            address_count = 0;
            data_count = 0;
            response_count = 0;
            awready <= 1'b0;
            wready <= 1'b0;
            bvalid <= 1'b0;
            bresp <= 2'b00;
        end else begin
            if (awvalid_seen && wvalid_seen && awready && wready) begin
                writes_in_row++;
                if (writes_in_row > longest_writes_in_row)
                    longest_writes_in_row = writes_in_row;
            end else begin
                writes_in_row = 0;
            end
            if (awvalid_seen && awready) begin
                address_t item;
                if (limit_reached)
                    writes_after_limit++;
                limit_reached = 0;
                item.address = awaddr_seen;
                item.at = longint'(cycle);
                address_queue.push_back(item);
                address_count++;
            end
            if (wvalid_seen && wready) begin
                data_t item;
                item.data = wdata_seen;
                item.strobe = wstrb_seen;
                item.at = longint'(cycle);
                data_queue.push_back(item);
                data_count++;
            end
            if (bvalid && bready_seen)
                take_response(longint'(cycle));
            complete_writes();
            if (address_count - response_count > MAX_OUTSTANDING)
                fail($sformatf("%0d writes outstanding, at most %0d allowed", address_count - response_count, MAX_OUTSTANDING));
            if (int'(address_count - response_count) > max_outstanding_seen)
                max_outstanding_seen = int'(address_count - response_count);
            if (address_count - response_count >= MAX_OUTSTANDING) begin
                limit_reached = 1;
                edges_at_limit++;
            end

            awready <= aw_pattern_length > 0 ? aw_pattern[cycle % aw_pattern_length] : $urandom_range(99) < aw_ready_percent;
            wready <= w_pattern_length > 0 ? w_pattern[cycle % w_pattern_length] : $urandom_range(99) < w_ready_percent;
            if (response_queue.size() > 0 && !hold_responses && response_queue[0].due <= longint'(cycle) + 1
                    && !(bvalid && !bready_seen)) begin
                bvalid <= 1'b1;
                bresp <= response_queue[0].resp;
            end else if (!(bvalid && !bready_seen)) begin
                bvalid <= 1'b0;
                bresp <= 2'b00;
            end
        end
    end

endmodule
