// Tile walker, head banks, head flush and head initialisation.
// Each head bank has its own finder over the walked buffer's touched bits. Every
// cycle one bank's candidate is issued (head and mask read pins), its head and
// mask arrive in the cycle after the read edge, and the queue word and the new
// head are formed there and written back, so a bank is busy for a read and a
// write while the other banks go on. A tile is issued only when the word buffer
// has room for its word, so nothing after the issue ever stalls. A tile that
// finds no reserve chunk at the word stage leaves its head as it was and waits
// in a retry queue, which is issued before any new candidate.

`include "binner_config.vh"

module slice_walker (
    input  wire                                      clk,
    input  wire                                      rst_n,
    input  wire                                      test_mode,
    input  wire                                      close_valid,
    input  wire                                      close_buffer,
    input  wire [2:0]                                close_tag,
    input  wire                                      flush_valid,
    output wire                                      walk_select,
    input  wire [`TILES_PER_SLICE - 1:0]             walk_bits,
    output wire [`TILES_PER_SLICE - 1:0]             clear_bits,
    output reg  [`TILES_PER_SLICE / 256 - 1:0]       mask_ren,
    output reg  [6:0]                                mask_raddr,
    input  wire [64 * `TILES_PER_SLICE / 256 - 1:0]  mask_rdata,
    input  wire [2:0]                                reserve_available,
    input  wire [2:0]                                reserve_expected,
    input  wire                                      reserve_present,
    input  wire [21:0]                               reserve_chunk,
    output wire                                      reserve_take,
    input  wire [2:0]                                output_count,
    output wire                                      push_valid,
    output wire [63:0]                               push_word,
    output wire                                      push_flush,
    output wire                                      push_buffer,
    output reg                                       init_active,
    output wire [1:0]                                buffer_busy,
    output wire [1:0]                                buffer_unread,
    output wire                                      flush_busy
);

    localparam TILES = `TILES_PER_SLICE;
    localparam BANKS = TILES / 256;
    localparam OUTPUT_DEPTH = 4;
    localparam [1:0] LAST_BANK = BANKS[1:0] - 2'd1;

    // Local index of a head bank's address
    // At 1024 tiles bank = (ty + ty / 4 + 3 q) mod 4. The ty / 4 term turns a
    // column, which steps ty by four in a slice, through every bank, and 3 q
    // turns the next quad of an anti-diagonal by two banks, so any eight
    // consecutive tiles of one take at most three reads of a bank. At 768
    // bank = (ty + 2 (q / 4)) mod 3 at address 16 (ty / 3) + q: ty alone steps
    // a diagonal or column through the three banks, and q / 4 changes at most
    // once in eight tiles of a diagonal.
    function [9:0] tile_index;
        input [1:0] bank;
        input [7:0] address;
        reg   [2:0] sum;
        reg   [1:0] row_in_group;
        reg   [5:0] row;
        begin
            if (BANKS == 4) begin
                tile_index = {address[7:2], address[1:0], address[3:2] + address[5:4] - bank};
            end else begin
                sum = {1'b0, bank} + {1'b0, address[3:2]};
                row_in_group = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
                row = {1'b0, address[7:4], 1'b0} + {2'b00, address[7:4]} + {4'd0, row_in_group};
                tile_index = {row, address[3:0]};
            end
        end
    endfunction

    // Walk and flush control
    reg       pending_valid;
    reg       pending_buffer;
    reg [2:0] pending_tag;
    reg       walk_active;
    reg       walk_buffer;
    reg [2:0] walk_tag;
    reg       flush_pending;
    reg       flush_active;
    reg [1:0] flush_bank;
    reg [7:0] flush_address;
    reg [7:0] init_address;

    reg       stage1_valid;
    reg       stage1_flush;
    reg [1:0] stage1_bank;
    reg [7:0] stage1_address;
    reg [9:0] stage1_index;
    reg       stage2_valid;
    reg       stage2_flush;
    reg [1:0] stage2_bank;
    reg [7:0] stage2_address;
    reg [9:0] stage2_index;

    wire [BANKS - 1:0] finder_empty;
    wire [BANKS - 1:0] candidate_valid;
    wire [8 * BANKS - 1:0] candidate_address;

    reg [2:0] retry_count;
    reg       starved;
    wire      retry;

    wire [1:0] walk_in_flight = {1'b0, stage1_valid & ~stage1_flush} + {1'b0, stage2_valid & ~stage2_flush};
    wire pipeline_empty = ~stage1_valid & ~stage2_valid;
    wire idle = ~walk_active & ~flush_active & ~init_active & pipeline_empty;

    // A close that finds the walker idle starts its walk at once, without the
    // pending register. Its first mask read then comes three cycles after the
    // port register captured the close, one after the last update's write.
    wire direct_start = close_valid & ~pending_valid & idle;
    wire walk_start = (pending_valid & idle) | direct_start;
    wire start_buffer = direct_start ? close_buffer : pending_buffer;
    wire walk_done = walk_active & (&finder_empty) & (retry_count == 3'd0) & (walk_in_flight == 2'd0);
    wire flush_start = flush_pending & ~pending_valid & ~close_valid & idle;
    wire flush_last = (flush_bank == LAST_BANK) & (flush_address == 8'd255);

    // Word credit: room in the word buffer for every tile in flight
    wire [2:0] words_in_flight = output_count + {2'd0, stage1_valid} + {2'd0, stage2_valid};
    wire word_credit = words_in_flight < OUTPUT_DEPTH;

    // Chunk credit counts chunks still on their way from the allocator, so that
    // a walk of new heads runs at one tile a cycle. After a retry only held
    // chunks count, until there is one for every tile in flight.
    wire held_credit = reserve_available > {1'b0, walk_in_flight};
    wire expected_credit = reserve_expected > {1'b0, walk_in_flight};
    wire chunk_credit = starved ? held_credit : expected_credit;

    wire issue_flush = flush_active & word_credit;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            walk_active <= 1'b0;
            starved <= 1'b0;
            flush_pending <= 1'b0;
            flush_active <= 1'b0;
            init_active <= 1'b1;
            init_address <= 8'd0;
        end else begin
            if (close_valid & ~direct_start)
                pending_valid <= 1'b1;
            else if (walk_start)
                pending_valid <= 1'b0;

            if (walk_start)
                walk_active <= 1'b1;
            else if (walk_done)
                walk_active <= 1'b0;

            if (flush_valid)
                flush_pending <= 1'b1;
            else if (flush_start)
                flush_pending <= 1'b0;

            if (flush_start)
                flush_active <= 1'b1;
            else if (issue_flush & flush_last)
                flush_active <= 1'b0;

            if (init_active)
                init_address <= init_address + 8'd1;
            if (init_active & (init_address == 8'd255))
                init_active <= 1'b0;

            if (retry)
                starved <= 1'b1;
            else if (held_credit)
                starved <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (close_valid) begin
            pending_buffer <= close_buffer;
            pending_tag <= close_tag;
        end
        if (walk_start) begin
            walk_buffer <= start_buffer;
            walk_tag <= direct_start ? close_tag : pending_tag;
        end
        if (flush_start) begin
            flush_bank <= 2'd0;
            flush_address <= 8'd0;
        end else if (issue_flush) begin
            flush_bank <= (flush_bank == LAST_BANK) ? 2'd0 : flush_bank + 2'd1;
            if (flush_bank == LAST_BANK)
                flush_address <= flush_address + 8'd1;
        end
    end

    // Finders, one a head bank
    // The finders take their first candidates in the cycle the walk starts,
    // from the starting buffer's bits, so that a direct start reads its first
    // mask three cycles after the close was captured.
    wire [BANKS - 1:0] consume;
    wire finder_active = walk_active | walk_start;

    assign walk_select = walk_start ? start_buffer : walk_buffer;

    genvar bank;
    genvar address;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : finder_bank
            wire [255:0] bank_bits;
            wire [255:0] bank_clear;
            for (address = 0; address < 256; address = address + 1) begin : route
                assign bank_bits[address] = walk_bits[tile_index(bank, address)];
                assign clear_bits[tile_index(bank, address)] = bank_clear[address];
            end

            slice_finder u_finder (
                .clk               (clk),
                .rst_n             (rst_n),
                .test_mode         (test_mode),
                .active            (finder_active),
                .bits              (bank_bits),
                .consume           (consume[bank]),
                .clear             (bank_clear),
                .candidate_valid   (candidate_valid[bank]),
                .candidate_address (candidate_address[8 * bank +: 8]),
                .empty             (finder_empty[bank])
            );
        end
    endgenerate

    // Issue, round robin over banks whose pins are free
    reg [1:0] last_bank;
    reg [1:0] choice;
    reg       issue_candidate;
    reg [2:0] rotated;
    reg [1:0] probe;
    integer step;

    // Retry queue
    reg [1:0]  retry_write;
    reg [1:0]  retry_read;
    wire [39:0] retry_entries;
    wire [9:0] retry_head = retry_entries[10 * retry_read +: 10];
    wire [1:0] retry_bank = retry_head[9:8];
    wire [7:0] retry_address = retry_head[7:0];
    wire       retry_waiting = retry_count != 3'd0;
    wire       issue_allowed = word_credit & chunk_credit & ~init_active;
    wire       issue_retry = retry_waiting & ~(stage2_valid & (stage2_bank == retry_bank)) & issue_allowed;

    wire [BANKS - 1:0] eligible;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : eligibility
            assign eligible[bank] = candidate_valid[bank] & ~(stage2_valid & (stage2_bank == bank))
                                  & ~retry_waiting & issue_allowed;
            assign consume[bank] = issue_candidate & (choice == bank);
        end
    endgenerate

    // Per-bank vectors padded to four banks, so that no select runs past the end
    wire [3:0]   eligible_padded;
    wire [31:0]  candidate_padded;
    wire [135:0] head_padded;
    wire [255:0] mask_padded;
    wire [34 * BANKS - 1:0] head_rdata;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : padding
            if (bank < BANKS) begin : present
                assign eligible_padded[bank] = eligible[bank];
                assign candidate_padded[8 * bank +: 8] = candidate_address[8 * bank +: 8];
                assign head_padded[34 * bank +: 34] = head_rdata[34 * bank +: 34];
                assign mask_padded[64 * bank +: 64] = mask_rdata[64 * bank +: 64];
            end else begin : absent
                assign eligible_padded[bank] = 1'b0;
                assign candidate_padded[8 * bank +: 8] = 8'd0;
                assign head_padded[34 * bank +: 34] = 34'd0;
                assign mask_padded[64 * bank +: 64] = 64'd0;
            end
        end
    endgenerate

    // The bank issued last goes again while it can, because a bank that is
    // written back next is blocked for two cycles, so two reads in a row keep a
    // bank that holds most of a walk's tiles at half rate rather than a third.
    always @* begin
        choice = last_bank;
        issue_candidate = eligible_padded[last_bank];
        for (step = 1; step <= BANKS; step = step + 1) begin
            rotated = {1'b0, last_bank} + step[2:0];
            probe = (rotated > {1'b0, LAST_BANK}) ? rotated[1:0] - BANKS[1:0] : rotated[1:0];
            if (!issue_candidate && eligible_padded[probe]) begin
                choice = probe;
                issue_candidate = 1'b1;
            end
        end
    end

    wire issue_walk = issue_candidate | issue_retry;
    wire [1:0] walk_bank = retry_waiting ? retry_bank : choice;
    wire [7:0] walk_address = retry_waiting ? retry_address : candidate_padded[8 * choice +: 8];
    wire [1:0] issue_bank = flush_active ? flush_bank : walk_bank;
    wire [7:0] issue_address = flush_active ? flush_address : walk_address;
    wire [9:0] issue_index = tile_index(issue_bank, issue_address);
    wire issue = issue_walk | issue_flush;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_bank <= 2'd0;
            retry_count <= 3'd0;
            retry_write <= 2'd0;
            retry_read <= 2'd0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            mask_ren <= {BANKS{1'b0}};
        end else begin
            if (issue_candidate)
                last_bank <= choice;
            retry_count <= retry_count + {2'd0, retry} - {2'd0, issue_retry};
            if (retry)
                retry_write <= retry_write + 2'd1;
            if (issue_retry)
                retry_read <= retry_read + 2'd1;
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
            mask_ren <= {BANKS{issue_walk}} & ({{(BANKS - 1){1'b0}}, 1'b1} << issue_index[9:8]);
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : retry_slot
            reg [9:0] value;
            always @(posedge clk)
                if (retry & (retry_write == slot))
                    value <= {stage2_bank, stage2_address};

            assign retry_entries[10 * slot +: 10] = value;
        end
    endgenerate

    wire stage1_clock;
    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (test_mode),
        .gclk        (stage1_clock)
    );

    always @(posedge stage1_clock) begin
        stage1_flush <= flush_active;
        stage1_bank <= issue_bank;
        stage1_address <= issue_address;
        stage1_index <= issue_index;
        mask_raddr <= {walk_buffer, issue_index[7:2]};
    end

    wire stage2_clock;
    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (test_mode),
        .gclk        (stage2_clock)
    );

    always @(posedge stage2_clock) begin
        stage2_flush <= stage1_flush;
        stage2_bank <= stage1_bank;
        stage2_address <= stage1_address;
        stage2_index <= stage1_index;
    end

    // Head and mask of the tile in stage 2, read on the last edge
    wire [25:0] head = head_padded[34 * stage2_bank +: 26];
    wire [63:0] mask_row = mask_padded[64 * stage2_index[9:8] +: 64];
    wire [15:0] mask = mask_row[16 * stage2_index[1:0] +: 16];

    wire        head_valid = head[25];
    wire [2:0]  head_fill = head[24:22];
    wire [21:0] head_chunk = head[21:0];
    wire        need_chunk = ~head_valid | (head_fill == 3'd7);
    wire [2:0]  next_fill = head_fill + 3'd1;

    wire [63:0] append_word = {2'b00, head_chunk, next_fill, 18'd0, mask, walk_tag};
    wire [63:0] chunk_word = {1'b1, reserve_chunk, head_chunk & {22{head_valid}}, mask, walk_tag};
    wire [63:0] head_word = {2'b01, stage2_index, 26'd0, head};
    wire [25:0] next_head = need_chunk ? {1'b1, 3'd1, reserve_chunk} : {1'b1, next_fill, head_chunk};

    // A tile that needs a chunk when none is there is retried
    wire chunk_wanted = stage2_valid & ~stage2_flush & need_chunk;
    assign retry = chunk_wanted & ~reserve_present;
    wire complete = stage2_valid & ~retry;

    assign push_valid = complete;
    assign push_flush = stage2_flush;
    assign push_buffer = walk_buffer;
    assign push_word = stage2_flush ? head_word : (need_chunk ? chunk_word : append_word);
    assign reserve_take = chunk_wanted & reserve_present;

    // Head pins: initialisation, then write-back, then read
    wire write_back = complete;
    reg [25:0] head_wdata;

    wire wdata_clock;
    clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (init_active | write_back),
        .test_enable (test_mode),
        .gclk        (wdata_clock)
    );

    always @(posedge wdata_clock)
        head_wdata <= (init_active | stage2_flush) ? 26'd0 : next_head;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : head_bank
            wire write_here = write_back & (stage2_bank == bank);
            wire read_here = issue & (issue_bank == bank);
            wire [7:0] walk_read = retry_waiting ? retry_address : candidate_address[8 * bank +: 8];
            wire [7:0] read_address = flush_active ? flush_address : walk_read;
            wire enable = init_active | write_here | read_here;
            reg       head_ce;
            reg       head_we;
            reg [7:0] head_address;

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_ce <= 1'b0;
                    head_we <= 1'b0;
                end else begin
                    head_ce <= enable;
                    head_we <= init_active | write_here;
                end
            end

            wire address_clock;
            clock_gate u_address_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_mode),
                .gclk        (address_clock)
            );

            always @(posedge address_clock) begin
                if (init_active)
                    head_address <= init_address;
                else if (write_here)
                    head_address <= stage2_address;
                else
                    head_address <= read_address;
            end

            head_ram u_head (
                .clk   (clk),
                .ce    (head_ce),
                .we    (head_we),
                .addr  (head_address),
                .wdata ({8'd0, head_wdata}),
                .rdata (head_rdata[34 * bank +: 34])
            );
        end
    endgenerate

    // Status for buffer_free and busy
    wire walk_in_stages = walk_in_flight != 2'd0;
    assign buffer_busy[0] = (pending_valid & ~pending_buffer) | ((walk_active | walk_in_stages) & ~walk_buffer);
    assign buffer_busy[1] = (pending_valid & pending_buffer) | ((walk_active | walk_in_stages) & walk_buffer);
    // A walk stops reading its buffer once no tile is left to issue, none waits for
    // a retry and none in the stages can still become one. Its tiles' bits are
    // clear and their masks read from then on, so the top may send the buffer's
    // next updates while the walk's last write-backs and words go on.
    wire walk_reading = walk_active & ~(&finder_empty & (retry_count == 3'd0)
                                        & ~(stage1_valid & ~stage1_flush)
                                        & ~(stage2_valid & ~stage2_flush & retry));
    assign buffer_unread[0] = (pending_valid & ~pending_buffer) | (walk_reading & ~walk_buffer);
    assign buffer_unread[1] = (pending_valid & pending_buffer) | (walk_reading & walk_buffer);
    assign flush_busy = flush_pending | flush_active | (stage1_valid & stage1_flush) | (stage2_valid & stage2_flush);

endmodule
