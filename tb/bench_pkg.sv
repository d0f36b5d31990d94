// Case files, frame runs and the error count shared by the bench's modules
package bench_pkg;

    localparam int CASE_WORDS = 1 << 17;
    localparam longint unsigned CASE_MAGIC = 64'h4A46544300000001;
    localparam int BLOCK_BYTES = 512;
    localparam int CHUNK_BYTES = 64;
    localparam int MAX_ERRORS = 20;

    // Register offsets
    localparam logic [7:0] REG_CONTROL       = 8'h00;
    localparam logic [7:0] REG_STATUS        = 8'h04;
    localparam logic [7:0] REG_IRQ_ENABLE    = 8'h08;
    localparam logic [7:0] REG_BLOCK_BASE_LO = 8'h10;
    localparam logic [7:0] REG_BLOCK_BASE_HI = 8'h14;
    localparam logic [7:0] REG_CHUNK_BASE_LO = 8'h18;
    localparam logic [7:0] REG_CHUNK_BASE_HI = 8'h1C;
    localparam logic [7:0] REG_HEAD_BASE_LO  = 8'h20;
    localparam logic [7:0] REG_HEAD_BASE_HI  = 8'h24;
    localparam logic [7:0] REG_POOL_BASE     = 8'h28;
    localparam logic [7:0] REG_POOL_LIMIT    = 8'h2C;
    localparam logic [7:0] REG_POOL_EXTEND   = 8'h30;
    localparam logic [7:0] REG_POOL_NEXT     = 8'h34;
    localparam logic [7:0] REG_BLOCK_COUNT   = 8'h38;
    localparam logic [7:0] REG_ERROR_ADDR_LO = 8'h3C;
    localparam logic [7:0] REG_ERROR_ADDR_HI = 8'h40;

    localparam int STATUS_FRAME_DONE   = 0;
    localparam int STATUS_POOL_EMPTY   = 1;
    localparam int STATUS_WRITE_ERROR  = 2;
    localparam int STATUS_FRAME_ACTIVE = 8;
    localparam int STATUS_INIT_BUSY    = 9;

    // Bench time and errors
    longint unsigned cycle = 0;
    int errors = 0;
    string test_name = "";

    function automatic void fail(string text);
        errors = errors + 1;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL: %0d errors, run stopped", errors);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        $display("[%0d] %s", cycle, text);
    endfunction

    // Accepting edges of latency probes, for the mask-write monitor
    longint probe_accepts [$];

    // Case file
    logic [63:0] case_words [0:CASE_WORDS-1];
    int tiles_per_slice = 0;
    int tile_rows = 0;
    int tile_count = 0;

    typedef struct {
        int transfers_at;
        int transfer_count;
        int blocks_at;
        int block_count;
        int lists_at;
        int list_tiles;
        int steps;
        int write_beats;
        int entries;
        int chunks;
    } frame_info_t;

    frame_info_t frames [$];

    function automatic bit load_case(string path, int configured_tiles);
        int at;
        int count;
        frame_info_t info;
        for (int i = 0; i < CASE_WORDS; i++)
            case_words[i] = '1;
        $readmemh(path, case_words);
        if (case_words[0] !== CASE_MAGIC) begin
            fail($sformatf("%s is not a case file of this bench", path));
            return 0;
        end
        tiles_per_slice = int'(case_words[1][63:32]);
        count = int'(case_words[1][31:0]);
        if (tiles_per_slice != configured_tiles) begin
            fail($sformatf("%s was generated for %0d tiles a slice, the design has %0d; rerun the case generator",
                           path, tiles_per_slice, configured_tiles));
            return 0;
        end
        tile_rows = tiles_per_slice / 16;
        tile_count = tile_rows * 64;
        frames.delete();
        at = 2;
        for (int frame = 0; frame < count; frame++) begin
            if (case_words[at][63:56] != 8'hF0) begin
                fail($sformatf("%s: frame %0d header missing at word %0d", path, frame, at));
                return 0;
            end
            info.transfer_count = int'(case_words[at][31:0]);
            info.block_count = int'(case_words[at + 1][63:32]);
            info.list_tiles = int'(case_words[at + 1][31:0]);
            info.steps = int'(case_words[at + 2][63:32]);
            info.write_beats = int'(case_words[at + 2][31:0]);
            info.entries = int'(case_words[at + 3][63:32]);
            info.chunks = int'(case_words[at + 3][31:0]);
            at = at + 4;
            info.transfers_at = at;
            at = at + 5 * info.transfer_count;
            info.blocks_at = at;
            at = at + info.block_count;
            info.lists_at = at;
            for (int tile = 0; tile < info.list_tiles; tile++) begin
                if (case_words[at][63:56] != 8'hE0) begin
                    fail($sformatf("%s: frame %0d list header missing at word %0d", path, frame, at));
                    return 0;
                end
                at = at + 1 + int'(case_words[at][15:0]);
            end
            frames.push_back(info);
        end
        if (case_words[at][63:56] != 8'hFF) begin
            fail($sformatf("%s: no end word after %0d frames", path, count));
            return 0;
        end
        return 1;
    endfunction

    function automatic logic [63:0] transfer_control(int frame, int index);
        return case_words[frames[frame].transfers_at + 5 * index];
    endfunction

    function automatic logic [255:0] transfer_data(int frame, int index);
        int at = frames[frame].transfers_at + 5 * index + 1;
        return {case_words[at + 3], case_words[at + 2], case_words[at + 1], case_words[at]};
    endfunction

    function automatic int block_records(int frame, int block);
        return int'(case_words[frames[frame].blocks_at + block][63:48]);
    endfunction

    function automatic int data_beats(int frame, int block);
        return (block_records(frame, block) + 1) / 2;
    endfunction

    function automatic int frame_data_beats(int frame);
        int total = 0;
        for (int block = 0; block < frames[frame].block_count; block++)
            total = total + data_beats(frame, block);
        return total;
    endfunction

    function automatic int frame_writes(int frame);
        return frames[frame].write_beats + tile_count;
    endfunction

    // Frame runs: one each time a case frame is sent to the design
    typedef enum int {RUN_SENDING, RUN_ENDING, RUN_COMPLETE, RUN_ABANDONED} run_state_t;

    typedef struct {
        int frame;
        logic [39:0] block_base;
        logic [39:0] chunk_base;
        logic [39:0] head_base;
        int pool_first;
        int pool_last;
        run_state_t state;
        longint first_accept;
        longint marker_accept;
        longint last_block_write;
        longint last_response;
        longint final_write;
        int writes;
        int responses;
    } run_t;

    run_t runs [$];

    function automatic int new_run(int frame, logic [39:0] block_base, logic [39:0] chunk_base,
                                   logic [39:0] head_base, int pool_base, int pool_limit);
        run_t run;
        run.frame = frame;
        run.block_base = block_base;
        run.chunk_base = chunk_base;
        run.head_base = head_base;
        run.pool_first = pool_base == 0 ? 1 : pool_base;
        run.pool_last = pool_limit;
        run.state = RUN_SENDING;
        run.first_accept = -1;
        run.marker_accept = -1;
        run.last_block_write = -1;
        run.last_response = -1;
        run.final_write = -1;
        run.writes = 0;
        run.responses = 0;
        runs.push_back(run);
        return runs.size() - 1;
    endfunction

    function automatic int throughput_tenths(int id);
        longint measured;
        int bound;
        int frame = runs[id].frame;
        bound = frames[frame].steps > frames[frame].write_beats ? frames[frame].steps : frames[frame].write_beats;
        measured = runs[id].last_block_write - runs[id].first_accept + 1;
        if (runs[id].first_accept < 0 || runs[id].last_block_write < 0 || measured <= 0)
            return 0;
        return int'((longint'(bound) * 1000 + measured / 2) / measured);
    endfunction

endpackage
