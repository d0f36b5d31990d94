// Block gatherer: gives each accepted record its slot, tag and mask buffer, and
// writes the records into the two staging macros in pairs. Slot 2k waits in the pair
// register until slot 2k+1 arrives (or the block closes), and then both macros are
// written at address tag * 8 + k. Staging reads of the write master take every cycle
// without a pair write.
module block_gatherer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // frame
    input  wire         frame_start,
    input  wire [39:9]  block_base,

    // link
    input  wire         accept,
    input  wire         prim_end,
    input  wire         link_marker,
    input  wire [3:0]   link_slot,
    input  wire [2:0]   link_tag,
    input  wire         link_buffer,
    input  wire [255:0] link_data,
    output wire [3:0]   assign_slot,
    output wire [2:0]   assign_tag,
    output wire         assign_buffer,
    output wire         assign_last,
    output wire         gather_ready_none,
    output wire         gather_ready_record,

    // block start conditions
    input  wire         tag_available,
    input  wire [2:0]   alloc_tag,
    output reg          alloc,
    output reg  [39:9]  alloc_addr,

    // staging macros
    output wire         stage_ce0,
    output wire         stage_ce1,
    output wire         stage_we,
    output wire [5:0]   stage_addr,
    output wire [255:0] stage_wdata0,
    output wire [255:0] stage_wdata1,

    // staging reads of the write master
    input  wire         stage_read,
    input  wire [5:0]   stage_read_addr,
    output wire         stage_read_grant
);

    // Open block
    reg  [3:0] open_count;
    reg        next_buffer;

    wire open_empty;
    wire record;
    wire block_start;

    assign open_empty = open_count == 4'd0;
    assign record = accept & !prim_end;
    assign block_start = record & open_empty;

    // While a block is open, the link register's tag and buffer hold the block's own.
    // The register loads nothing else, and these assignments repeat them, so no
    // register behind the port loads on a block start.
    assign assign_slot = prim_end ? open_count - 4'd1 : open_count;
    assign assign_tag = open_empty ? alloc_tag : link_tag;
    assign assign_buffer = open_empty ? next_buffer : link_buffer;
    assign assign_last = prim_end ? !open_empty : open_count == 4'd15;

    // Next state for a record, from registers alone. The frame's first block takes
    // buffer 0, so the frame-end marker resets the buffer with the count.
    wire [3:0] count_record;
    wire       buffer_record;
    wire [3:0] open_count_d;
    wire       next_buffer_d;

    assign count_record = open_count + 4'd1;
    assign buffer_record = next_buffer ^ open_empty;
    assign open_count_d = !accept ? open_count : prim_end ? 4'd0 : count_record;
    assign next_buffer_d = !accept ? next_buffer : prim_end ? 1'b0 : buffer_record;

    // A record that opens a block needs a free tag. Tags only become freer without a
    // block start, so the present value may decide for the next cycle, with no record
    // accepted now or with one. The block's mask buffer is waited for at the step
    // register instead, so the records behind the first one still come in.
    wire start_ok;

    assign start_ok = tag_available;
    assign gather_ready_none = !open_empty | start_ok;
    assign gather_ready_record = (open_count != 4'd15) | start_ok;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_count <= 4'd0;
            next_buffer <= 1'b0;
            alloc <= 1'b0;
        end else begin
            open_count <= open_count_d;
            next_buffer <= next_buffer_d;
            alloc <= block_start;
        end
    end

    // Block address: BLOCK_BASE + 512 n
    always @(posedge clk) begin
        if (frame_start) begin
            alloc_addr <= block_base;
        end else if (alloc) begin
            alloc_addr <= alloc_addr + 31'd1;
        end
    end

    // Pair writes
    reg        pair_load;
    reg        write_valid;
    wire       write_both;
    wire [5:0] write_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_load <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            pair_load <= record & !open_count[0];
            write_valid <= accept & open_count[0];
        end
    end

    // The write comes one edge after its odd record or the marker, with that
    // transfer still in the link register, and its slot gives the pair's address.
    assign write_both = !link_marker;
    assign write_addr = {link_tag, link_slot[3:1]};

    // The pair register takes the even record from the link register one edge after
    // it was accepted, so the staging data never comes from the prim_ input directly.
    wire         pair_clk;
    reg  [255:0] pair_data;

    clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (pair_load),
        .test_enable (test_mode),
        .gclk        (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_data <= link_data;
    end

    // Staging macro pins
    assign stage_ce0 = write_valid | stage_read;
    assign stage_ce1 = write_valid ? write_both : stage_read;
    assign stage_we = write_valid;
    assign stage_addr = write_valid ? write_addr : stage_read_addr;
    assign stage_wdata0 = pair_data;
    assign stage_wdata1 = link_data;
    assign stage_read_grant = !write_valid;

endmodule
