// Block tag table: the block address behind each of the eight staging areas.
// Tags are allocated, closed and read out in order 0 to 7, so three pointers
// follow them. A tag is freed once its block's staging reads are all issued,
// its walk has ended in every slice and no queue word with that tag is left
// in the merge, the queue or the write master's format stage.
module tag_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        alloc,
    input  wire [39:9] alloc_addr,
    output wire [2:0]  alloc_tag,
    output wire        tag_available,

    input  wire        close,
    input  wire [2:0]  close_tag,
    input  wire [4:0]  close_records,
    input  wire        walk_done,
    input  wire [2:0]  walk_done_tag,
    input  wire        data_done,
    input  wire [2:0]  data_done_tag,

    input  wire        word_push,
    input  wire [2:0]  word_push_tag,
    input  wire        word_pop,
    input  wire [2:0]  word_pop_tag,
    input  wire [7:0]  held_tags,

    input  wire [2:0]  lookup_tag,
    output wire [39:9] lookup_addr,

    output wire        all_free,
    output wire        block_ready,
    output wire [2:0]  block_ready_tag,
    output wire [4:0]  block_ready_records,
    output wire [39:9] block_ready_addr
);

    reg [2:0]  alloc_pointer;
    reg [2:0]  read_pointer;
    reg [7:0]  allocated;
    reg [7:0]  closed;
    reg [7:0]  walked;
    reg [7:0]  read_out;
    reg        ready;

    wire [5 * 8 - 1:0] records;

    wire [31 * 8 - 1:0] addresses;
    wire [7:0] release_tag;

    // Per-tag state
    genvar tag;
    generate
        for (tag = 0; tag < 8; tag = tag + 1) begin : entry
            wire address_clock;
            clock_gate u_address_gate (
                .clk         (clk),
                .enable      (alloc & (alloc_pointer == tag)),
                .test_enable (test_mode),
                .gclk        (address_clock)
            );

            reg [39:9] address;
            always @(posedge address_clock)
                address <= alloc_addr;

            // Words of this tag in the queue and the format stage, as the
            // difference of two running counts, which keeps the late push
            // pulse off any carry chain
            reg [9:0] pushed;
            reg [9:0] popped;
            always @(posedge clk) begin
                if (!rst_n) begin
                    pushed <= 10'd0;
                    popped <= 10'd0;
                end else begin
                    if (word_push & (word_push_tag == tag))
                        pushed <= pushed + 10'd1;
                    if (word_pop & (word_pop_tag == tag))
                        popped <= popped + 10'd1;
                end
            end

            // Record count of the closed block, in a register of its own. A
            // part-select store at the tag's offset comes out of the synthesis
            // front end as a select with a negative base, which the simulator
            // reads wrongly for every tag but 0.
            reg [4:0] record_count;
            always @(posedge clk) begin
                if (close & (close_tag == tag))
                    record_count <= close_records;
            end

            assign addresses[31 * tag +: 31] = address;
            assign records[5 * tag +: 5] = record_count;
            assign release_tag[tag] = allocated[tag] & closed[tag] & walked[tag] & read_out[tag]
                                    & (pushed == popped) & ~held_tags[tag];
        end
    endgenerate

    // The event tags come from registers without reset, so each decode is gated
    // by its pulse and stays known after reset.
    wire [7:0] close_bit = {8{close}} & (8'd1 << close_tag);
    wire [7:0] walk_done_bit = {8{walk_done}} & (8'd1 << walk_done_tag);
    wire [7:0] data_done_bit = {8{data_done}} & (8'd1 << data_done_tag);

    // A tag released this cycle has been read out, so the release does not
    // change whether the block at the read pointer is ready. The data-done pulse
    // arrives late and only chooses between the present block and the next one,
    // which is never the one just read out.
    wire [2:0] read_pointer_plus = read_pointer + 3'd1;
    wire [7:0] closed_next = closed | close_bit;
    wire [7:0] read_out_next = read_out | data_done_bit;
    wire       ready_present = closed_next[read_pointer] & ~read_out[read_pointer];
    wire       ready_following = closed_next[read_pointer_plus] & ~read_out[read_pointer_plus];

    // Tag life cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_pointer <= 3'd0;
            read_pointer <= 3'd0;
            allocated <= 8'd0;
            closed <= 8'd0;
            walked <= 8'd0;
            read_out <= 8'd0;
            ready <= 1'b0;
        end else begin
            if (alloc)
                alloc_pointer <= alloc_pointer + 3'd1;
            if (data_done)
                read_pointer <= read_pointer + 3'd1;
            allocated <= (allocated & ~release_tag) | ({7'd0, alloc} << alloc_pointer);
            closed <= closed_next & ~release_tag;
            walked <= (walked & ~release_tag) | walk_done_bit;
            read_out <= read_out_next & ~release_tag;
            ready <= data_done ? ready_following : ready_present;
        end
    end

    assign alloc_tag = alloc_pointer;
    assign tag_available = ~allocated[alloc_pointer];
    assign lookup_addr = addresses[31 * lookup_tag +: 31];
    assign all_free = allocated == 8'd0;

    // Oldest closed block with staging reads still to issue
    assign block_ready = ready;
    assign block_ready_tag = read_pointer;
    assign block_ready_records = records[5 * read_pointer +: 5];
    assign block_ready_addr = addresses[31 * read_pointer +: 31];

endmodule
