// Case files, frame runs and the error count shared by the bench's modules
package bench_pkg;

    localparam int CASE_WORDS = 1 << 18;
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
    localparam int STATUS_INIT_DONE    = 3;
    localparam int STATUS_FRAME_ACTIVE = 8;
    localparam int STATUS_INIT_BUSY    = 9;

    // Bench time and errors
    longint unsigned cycle = 0;
    int errors = 0;
    string test_name = "";

    // A check can run on after $finish within the same time step, so errors past the limit
    // and notes are not printed, and the stop stays the run's last line
    function automatic void fail(string text);
        errors = errors + 1;
        if (errors > MAX_ERRORS)
            return;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        if (errors == MAX_ERRORS) begin
            $display("BENCH FAIL: %0d errors, run stopped", errors);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        if (errors < MAX_ERRORS)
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

    // The 95% goal is judged on the cycles themselves, since a frame at 94.95% prints 95.0
    function automatic bit throughput_below_goal(int id);
        longint measured = runs[id].last_block_write - runs[id].first_accept + 1;
        longint bound;
        int frame = runs[id].frame;
        bound = frames[frame].steps > frames[frame].write_beats ? frames[frame].steps : frames[frame].write_beats;
        if (runs[id].first_accept < 0 || runs[id].last_block_write < 0 || measured <= 0)
            return 1;
        return 100 * bound < 95 * measured;
    endfunction

    function automatic string throughput_shortfall(int id);
        longint measured = runs[id].last_block_write - runs[id].first_accept + 1;
        longint bound;
        int frame = runs[id].frame;
        bound = frames[frame].steps > frames[frame].write_beats ? frames[frame].steps : frames[frame].write_beats;
        return $sformatf("%0d cycles for a bound of %0d, at most %0d for 95%%", measured, bound, 100 * bound / 95);
    endfunction

    // Status rule of the reference model: register values at the bench's checkpoints, irq for
    // each STATUS[3:0] and IRQ_ENABLE[3:0], and INIT_DONE after a clear that meets the end of
    // head initialisation. Checkpoints are listed in the generator's order.
    localparam longint unsigned STATUS_MAGIC = 64'h4A46545300000001;
    localparam int STATUS_WORDS = 256;

    typedef enum int {
        CHECK_IN_INIT,
        CHECK_INITIALISED,
        CHECK_FRAME_RUNNING,
        CHECK_FRAME_DONE,
        CHECK_OTHERS_CLEARED,
        CHECK_INIT_DONE_CLEARED,
        CHECK_CONTROL_RESET,
        CHECK_CLEARED_IN_RESET,
        CHECK_IRQ_ENABLE_ONES,
        CHECKPOINTS
    } checkpoint_t;

    logic [63:0] status_words [0:STATUS_WORDS-1];
    logic [31:0] checkpoint_value [CHECKPOINTS];
    logic [15:0] irq_rule [16];
    bit meeting_rule [int];

    function automatic bit load_status_rule(string path);
        int points;
        int offsets;
        int at;
        for (int i = 0; i < STATUS_WORDS; i++)
            status_words[i] = '1;
        $readmemh(path, status_words);
        if (status_words[0] !== STATUS_MAGIC) begin
            fail($sformatf("%s is not a status rule of this bench; rerun the case generator", path));
            return 0;
        end
        points = int'(status_words[1][63:32]);
        offsets = int'(status_words[1][31:0]);
        if (points != CHECKPOINTS) begin
            fail($sformatf("%s has %0d checkpoints, the bench lists %0d", path, points, CHECKPOINTS));
            return 0;
        end
        at = 2;
        for (int point = 0; point < points; point++) begin
            if (status_words[at][63:56] != 8'hC0 || int'(status_words[at][55:48]) != point) begin
                fail($sformatf("%s: checkpoint %0d missing at word %0d", path, point, at));
                return 0;
            end
            checkpoint_value[point] = status_words[at][31:0];
            at++;
        end
        for (int enable = 0; enable < 16; enable++) begin
            if (status_words[at][63:56] != 8'hA0 || int'(status_words[at][55:48]) != enable) begin
                fail($sformatf("%s: irq rule for IRQ_ENABLE %h missing at word %0d", path, enable, at));
                return 0;
            end
            irq_rule[enable] = status_words[at][15:0];
            at++;
        end
        meeting_rule.delete();
        for (int offset = 0; offset < offsets; offset++) begin
            if (status_words[at][63:56] != 8'hB0) begin
                fail($sformatf("%s: meeting rule missing at word %0d", path, at));
                return 0;
            end
            meeting_rule[int'($signed(status_words[at][47:32]))] = status_words[at][0];
            at++;
        end
        if (status_words[at] !== 64'hFF00_0000_0000_0000) begin
            fail($sformatf("%s: no end word after the meeting rule", path));
            return 0;
        end
        return 1;
    endfunction

    function automatic logic [31:0] expected(checkpoint_t point);
        return checkpoint_value[point];
    endfunction

    function automatic bit irq_expected(logic [31:0] status, logic [31:0] enable);
        return irq_rule[enable[3:0]][status[3:0]];
    endfunction

endpackage
