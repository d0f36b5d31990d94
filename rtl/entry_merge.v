// Merge of the four slices' queue words into the entry queue.
// Each slice's word is registered at the port and then waits in a three-entry
// buffer, whose ready register counts the words that may still arrive, so a
// slice can send one word every cycle. One word a cycle goes to the queue,
// round-robin, and head words get the global tile number on the way.
module entry_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [3:0]   word_valid,
    input  wire [255:0] word_data,
    output reg  [3:0]   word_ready,
    output reg          push_valid,
    output reg  [63:0]  push_data,
    input  wire         push_ready,
    output wire         word_push,
    output wire [2:0]   word_push_tag,
    output reg  [7:0]   held_tags
);

    localparam DEPTH = 3;

    // Tagged words (append, new chunk) and head words
    function is_tagged;
        input [63:62] kind;
        is_tagged = kind[63] | ~kind[62];
    endfunction

    reg  [3:0]   arrived;
    reg  [255:0] arrived_word;
    reg  [1:0]   last_served;

    wire load = ~push_valid | push_ready;
    wire [3:0]   waiting;
    wire [255:0] oldest;
    wire [3:0]   take;
    wire [DEPTH * 4 - 1:0] entry_valid;
    wire [64 * DEPTH * 4 - 1:0] entry_word;

    // Port registers
    always @(posedge clk) begin
        if (!rst_n)
            arrived <= 4'd0;
        else
            arrived <= word_valid & word_ready;
    end

    always @(posedge clk)
        arrived_word <= word_data;

    // Slice buffers
    genvar slice;
    genvar slot;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : slice_buffer
            reg [DEPTH - 1:0] valid;
            reg [DEPTH - 1:0] write_slot;
            reg [DEPTH - 1:0] read_slot;

            wire [1:0] stored = {1'b0, valid[0]} + {1'b0, valid[1]} + {1'b0, valid[2]};
            wire [2:0] committed = {1'b0, stored} - {2'd0, take[slice]}
                                 + {2'd0, arrived[slice]} + {2'd0, word_ready[slice]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= {DEPTH{1'b0}};
                    write_slot <= 3'b001;
                    read_slot <= 3'b001;
                    word_ready[slice] <= 1'b0;
                end else begin
                    valid <= (valid & ~(read_slot & {DEPTH{take[slice]}}))
                           | (write_slot & {DEPTH{arrived[slice]}});
                    if (arrived[slice])
                        write_slot <= {write_slot[DEPTH - 2:0], write_slot[DEPTH - 1]};
                    if (take[slice])
                        read_slot <= {read_slot[DEPTH - 2:0], read_slot[DEPTH - 1]};
                    word_ready[slice] <= committed < DEPTH;
                end
            end

            reg [63:0] head;
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
                wire entry_clock;
                clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (arrived[slice] & write_slot[slot]),
                    .test_enable (test_mode),
                    .gclk        (entry_clock)
                );

                reg [63:0] value;
                always @(posedge entry_clock)
                    value <= arrived_word[64 * slice +: 64];

                assign entry_valid[DEPTH * slice + slot] = valid[slot];
                assign entry_word[64 * (DEPTH * slice + slot) +: 64] = value;
            end

            integer index;
            always @(*) begin
                head = 64'd0;
                for (index = 0; index < DEPTH; index = index + 1) begin
                    if (read_slot[index])
                        head = head | entry_word[64 * (DEPTH * slice + index) +: 64];
                end
            end

            assign waiting[slice] = valid != {DEPTH{1'b0}};
            assign oldest[64 * slice +: 64] = head;
        end
    endgenerate

    // Round-robin choice, starting after the last slice served
    wire [1:0] first_slice = last_served + 2'd1;
    reg  [3:0] rotated;
    always @(*) begin
        case (first_slice)
            2'd0:    rotated = waiting;
            2'd1:    rotated = {waiting[0], waiting[3:1]};
            2'd2:    rotated = {waiting[1:0], waiting[3:2]};
            default: rotated = {waiting[2:0], waiting[3]};
        endcase
    end

    reg  [1:0] offset;
    always @(*) begin
        if (rotated[0])
            offset = 2'd0;
        else if (rotated[1])
            offset = 2'd1;
        else if (rotated[2])
            offset = 2'd2;
        else
            offset = 2'd3;
    end

    wire [1:0] chosen = first_slice + offset;
    wire       sending = load & (waiting != 4'd0);
    assign take = sending ? (4'd1 << chosen) : 4'd0;

    // Head words: local index to global tile number
    wire [63:0] chosen_word = oldest[64 * chosen +: 64];
    wire [5:0]  tile_row = chosen_word[61:56];
    wire [3:0]  tile_quad = chosen_word[55:52];
    wire [1:0]  tile_lane = chosen - tile_row[1:0];
    wire [63:0] head_word = {chosen_word[63:62], tile_row, tile_quad, tile_lane, 24'd0, chosen_word[25:0]};
    wire [63:0] sent_word = is_tagged(chosen_word[63:62]) ? chosen_word : head_word;

    // Queue push register
    always @(posedge clk) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
            last_served <= 2'd3;
        end else begin
            if (load)
                push_valid <= sending;
            if (sending)
                last_served <= chosen;
        end
    end

    wire push_clock;
    clock_gate u_push_gate (
        .clk         (clk),
        .enable      (sending),
        .test_enable (test_mode),
        .gclk        (push_clock)
    );

    always @(posedge push_clock)
        push_data <= sent_word;

    assign word_push = push_valid & push_ready & is_tagged(push_data[63:62]);
    assign word_push_tag = push_data[2:0];

    // Tags of the words held here
    integer word_index;
    always @(*) begin
        held_tags = 8'd0;
        for (word_index = 0; word_index < 4; word_index = word_index + 1) begin
            if (arrived[word_index] & is_tagged(arrived_word[64 * word_index + 62 +: 2]))
                held_tags = held_tags | (8'd1 << arrived_word[64 * word_index +: 3]);
        end
        for (word_index = 0; word_index < DEPTH * 4; word_index = word_index + 1) begin
            if (entry_valid[word_index] & is_tagged(entry_word[64 * word_index + 62 +: 2]))
                held_tags = held_tags | (8'd1 << entry_word[64 * word_index +: 3]);
        end
        if (push_valid & is_tagged(push_data[63:62]))
            held_tags = held_tags | (8'd1 << push_data[2:0]);
    end

endmodule
