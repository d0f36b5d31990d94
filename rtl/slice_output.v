// Queue-word buffer and output register.
// Words from the walker enter a four-entry buffer, whose oldest word moves into
// the output register when that register is empty or its word is taken.

module slice_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        push_valid,
    input  wire [63:0] push_word,
    input  wire        push_flush,
    input  wire        push_buffer,
    input  wire        word_ready,
    output reg         word_valid,
    output reg  [63:0] word_data,
    output wire [2:0]  count,
    output wire [1:0]  walk_words,
    output wire        flush_words
);

    localparam DEPTH = 4;

    reg [1:0]         write_pointer;
    reg [1:0]         read_pointer;
    reg [DEPTH - 1:0] entry_valid;
    reg               output_flush;
    reg               output_buffer;

    wire [66 * DEPTH - 1:0] entries;
    wire [65:0] oldest = entries[66 * read_pointer +: 66];

    // The ready input is used here directly, because a word taken on this edge
    // must not be shown again. It reaches only the output register's enable,
    // the read pointer and the entry valid bits.
    wire any_buffered = |entry_valid;
    wire load = any_buffered & (~word_valid | word_ready);
    wire [DEPTH - 1:0] pushed = {{(DEPTH - 1){1'b0}}, push_valid} << write_pointer;
    wire [DEPTH - 1:0] loaded = {{(DEPTH - 1){1'b0}}, load} << read_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            entry_valid <= {DEPTH{1'b0}};
        end else begin
            word_valid <= any_buffered | (word_valid & ~word_ready);
            entry_valid <= (entry_valid & ~loaded) | pushed;
            if (push_valid)
                write_pointer <= write_pointer + 2'd1;
            if (load)
                read_pointer <= read_pointer + 2'd1;
        end
    end

    assign count = {2'd0, entry_valid[0]} + {2'd0, entry_valid[1]} + {2'd0, entry_valid[2]} + {2'd0, entry_valid[3]};

    // Buffer entries
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : word_slot
            wire slot_clock;
            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (push_valid & (write_pointer == slot)),
                .test_enable (test_mode),
                .gclk        (slot_clock)
            );

            reg [65:0] value;
            always @(posedge slot_clock)
                value <= {push_buffer, push_flush, push_word};

            assign entries[66 * slot +: 66] = value;
        end
    endgenerate

    // Output register
    wire output_clock;
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gclk        (output_clock)
    );

    always @(posedge output_clock) begin
        word_data <= oldest[63:0];
        output_flush <= oldest[64];
        output_buffer <= oldest[65];
    end

    // Words still inside, by kind
    reg [1:0] buffered_walk;
    reg       buffered_flush;
    integer index;
    always @* begin
        buffered_walk = 2'b00;
        buffered_flush = 1'b0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (entry_valid[index] & entries[66 * index + 64])
                buffered_flush = 1'b1;
            if (entry_valid[index] & ~entries[66 * index + 64])
                buffered_walk[entries[66 * index + 65]] = 1'b1;
        end
    end

    // The output register's kind and buffer have no reset, so they are decoded
    // under word_valid: a shift by the unknown buffer bit would leave walk_words,
    // and with it buffer_free, unknown after reset.
    wire output_walk = word_valid & ~output_flush;

    assign walk_words = buffered_walk | {output_walk & output_buffer, output_walk & ~output_buffer};
    assign flush_words = buffered_flush | (word_valid & output_flush);

endmodule
