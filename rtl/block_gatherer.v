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
    input  wire [1:0]   buffer_ok,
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
    reg  [2:0] open_tag;
    reg        open_buffer;
    reg        next_buffer;

    wire open_empty;
    wire record;
    wire marker;
    wire block_start;

    assign open_empty = open_count == 4'd0;
    assign record = accept & !prim_end;
    assign marker = accept & prim_end;
    assign block_start = record & open_empty;

    assign assign_slot = prim_end ? open_count - 4'd1 : open_count;
    assign assign_tag = open_empty ? alloc_tag : open_tag;
    assign assign_buffer = open_empty ? next_buffer : open_buffer;
    assign assign_last = prim_end ? !open_empty : open_count == 4'd15;

    wire [3:0] open_count_d;
    wire       next_buffer_d;

    assign open_count_d = marker ? 4'd0 : record ? open_count + 4'd1 : open_count;

    // the frame's first block takes buffer 0, so the frame-end marker resets it
    assign next_buffer_d = marker ? 1'b0 : block_start ? !next_buffer : next_buffer;

    // A record that opens a block needs a free tag and its buffer free in every slice.
    // Both only become freer without a block start, so the present values may decide
    // for the next cycle, with no record accepted now or with one.
    wire start_ok;

    assign start_ok = tag_available & buffer_ok[next_buffer];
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

    always @(posedge clk) begin
        if (block_start) begin
            open_tag <= alloc_tag;
            open_buffer <= next_buffer;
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
    reg        write_both;
    reg  [5:0] write_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_load <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            pair_load <= record & !open_count[0];
            write_valid <= accept & open_count[0];
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            write_both <= !prim_end;
            write_addr <= {open_tag, open_count[3:1]};
        end
    end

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
