// Frame control of the core: frame start and end, the frame copy of the
// configuration, slice state tracking and the sticky status bits.
// A frame starts when the core is idle, ENABLE is set and a transfer is offered; it
// ends after the frame-end marker once every tag is free, the slices have flushed
// their heads and every write has its response. The slices' buffer_free and busy are
// registered here and ignored for five cycles after each close or flush command.
module frame_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // configuration registers
    input  wire         enable,
    input  wire [39:9]  config_block_base,
    input  wire [39:6]  config_chunk_base,
    input  wire [39:6]  config_head_base,
    input  wire [21:0]  config_pool_base,
    input  wire [21:0]  config_pool_limit,

    // frame copy of the configuration
    output reg  [39:9]  block_base,
    output reg  [39:6]  chunk_base,
    output reg  [39:6]  head_base,
    output reg  [21:0]  pool_base,
    output reg  [21:0]  pool_limit,

    // prim_ link and link register
    input  wire         prim_valid,
    input  wire         link_valid,
    input  wire         link_marker,
    output wire         frame_running,
    output wire         frame_startable,

    // frame events
    output reg          frame_start,
    output reg          frame_end,
    output reg          flush_request,

    // slice state
    input  wire [7:0]   slice_buffer_free,
    input  wire [7:0]   slice_buffer_open,
    input  wire [3:0]   slice_busy,
    input  wire         close_next,
    input  wire [2:0]   close_next_tag,
    input  wire         close_next_buffer,
    output wire [1:0]   buffer_closed,
    output wire [7:0]   slice_ok,
    output wire [7:0]   slice_open,
    input  wire [1:0]   buffer_claim,
    output reg          walk_done,
    output reg  [2:0]   walk_done_tag,

    // drain conditions
    input  wire         all_free,
    input  wire         front_end_active,
    input  wire         queue_empty,
    input  wire         master_idle,

    // status
    input  wire         pool_empty_set,
    input  wire         write_error_set,
    input  wire [39:6]  error_addr_set,
    input  wire [1:0]   error_resp_set,
    input  wire [3:0]   status_clear,
    output reg          frame_done,
    output reg          pool_empty,
    output reg          write_error,
    output wire         frame_active,
    output wire         init_busy,
    output reg          init_done,
    output reg  [39:6]  error_addr,
    output reg  [1:0]   error_resp,
    output reg  [31:0]  block_count
);

    localparam STATE_INIT = 3'd0;
    localparam STATE_IDLE = 3'd1;
    localparam STATE_RUN = 3'd2;
    localparam STATE_DRAIN = 3'd3;
    localparam STATE_FLUSH = 3'd4;

    localparam SETTLE_CYCLES = 3'd5;

    // Slice state copies
    reg [7:0] free_copy;
    reg [7:0] open_copy;
    reg [3:0] busy_copy;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_copy <= 8'b0;
            open_copy <= 8'b0;
            busy_copy <= 4'b1111;
        end else begin
            free_copy <= slice_buffer_free;
            open_copy <= slice_buffer_open;
            busy_copy <= slice_busy;
        end
    end

    // Walk tracking, one closed block a buffer at most
    reg  [1:0] walk_pending;
    reg  [2:0] walk_tag0;
    reg  [2:0] walk_tag1;
    reg  [2:0] close_settle0;
    reg  [2:0] close_settle1;
    wire [1:0] closing;
    wire [1:0] settled;
    wire [1:0] walk_end;
    wire [1:0] walk_clear;

    assign closing[0] = close_next & !close_next_buffer;
    assign closing[1] = close_next & close_next_buffer;
    assign settled[0] = close_settle0 == 3'd0;
    assign settled[1] = close_settle1 == 3'd0;

    // Walk end in each slice, {s3, s2, s1, s0} of 2 bits each. Once a slice shows a
    // walked buffer free, the next block may update that slice although others
    // still walk, so the slice's end is kept until the buffer's next close.
    reg  [7:0] slice_walked;
    reg  [7:0] slice_read;
    wire [7:0] pending_bits;
    wire [7:0] settled_bits;
    wire [7:0] closing_bits;

    assign pending_bits = {4{walk_pending}};
    assign settled_bits = {4{settled}};
    assign closing_bits = {4{closing}};
    assign slice_ok = ~pending_bits | (settled_bits & (slice_walked | free_copy));

    // A slice whose walk has read the whole buffer takes the next block's updates
    // before the walk has ended, and keeps that state until the next close too.
    assign slice_open = ~pending_bits | (settled_bits & (slice_read | open_copy | slice_walked | free_copy));
    assign walk_end[0] = walk_pending[0] & slice_ok[0] & slice_ok[2] & slice_ok[4] & slice_ok[6];
    assign walk_end[1] = walk_pending[1] & slice_ok[1] & slice_ok[3] & slice_ok[5] & slice_ok[7];
    assign walk_clear[0] = walk_end[0];
    assign walk_clear[1] = walk_end[1] & !walk_end[0];

    // A buffer is in use from its block's first coverage step, which claims it, to
    // the block's close. Every condition here only becomes freer until the waiting
    // block claims the buffer, which lets the coverage engine predict its stalls.
    reg  [1:0] in_use;

    assign buffer_closed = ~in_use;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_use <= 2'b00;
            slice_walked <= 8'b0;
            slice_read <= 8'b0;
            walk_pending <= 2'b00;
            close_settle0 <= 3'd0;
            close_settle1 <= 3'd0;
        end else begin
            in_use <= buffer_claim | (in_use & ~closing);
            slice_walked <= ~closing_bits & (slice_walked | (pending_bits & settled_bits & free_copy));
            slice_read <= ~closing_bits & (slice_read | (pending_bits & settled_bits & open_copy));
            walk_pending <= closing | (walk_pending & ~walk_clear);
            if (closing[0]) begin
                close_settle0 <= SETTLE_CYCLES;
            end else if (!settled[0]) begin
                close_settle0 <= close_settle0 - 3'd1;
            end
            if (closing[1]) begin
                close_settle1 <= SETTLE_CYCLES;
            end else if (!settled[1]) begin
                close_settle1 <= close_settle1 - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (closing[0]) begin
            walk_tag0 <= close_next_tag;
        end
        if (closing[1]) begin
            walk_tag1 <= close_next_tag;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_done <= 1'b0;
        end else begin
            walk_done <= |walk_end;
        end
    end

    always @(posedge clk) begin
        walk_done_tag <= walk_end[0] ? walk_tag0 : walk_tag1;
    end

    // Busy tracking: reset counts as a flush, since the slices leave reset later
    reg  [2:0] flush_settle;
    wire       slices_idle;

    assign slices_idle = (flush_settle == 3'd0) & !(|busy_copy);

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_settle <= SETTLE_CYCLES;
        end else if (flush_request) begin
            flush_settle <= SETTLE_CYCLES;
        end else if (flush_settle != 3'd0) begin
            flush_settle <= flush_settle - 3'd1;
        end
    end

    // Frame state
    reg  [2:0] state;
    reg  [2:0] state_d;
    reg  [2:0] quiet_count;
    wire       frame_start_load;
    wire       core_idle;
    wire       marker_held;
    wire       drain_end;
    wire       quiet;
    wire       drained;
    wire       frame_finish;

    // The merge has no empty flag of its own. A word there reaches the queue within
    // a few cycles, so the frame ends only after eight quiet cycles in a row.
    assign quiet = slices_idle & queue_empty & master_idle;
    assign drained = quiet & (quiet_count == 3'd7);
    assign frame_finish = (state == STATE_FLUSH) & drained;

    // Only frame_start sees prim_valid. The state follows it into RUN one edge
    // later, and the start cycle counts as running and active meanwhile.
    assign core_idle = (state == STATE_IDLE) & !frame_start;
    assign frame_start_load = frame_startable & prim_valid;

    // The run ends on the marker in the link register, one edge after it was
    // accepted. The drain cannot end before then, since the marker counts as
    // front-end work.
    assign marker_held = link_valid & link_marker;
    assign drain_end = (state == STATE_DRAIN) & all_free & !front_end_active;

    always @(*) begin
        state_d = state;
        case (state)
            STATE_INIT: begin
                if (slices_idle) begin
                    state_d = STATE_IDLE;
                end
            end
            STATE_IDLE: begin
                if (frame_start) begin
                    state_d = STATE_RUN;
                end
            end
            STATE_RUN: begin
                if (marker_held) begin
                    state_d = STATE_DRAIN;
                end
            end
            STATE_DRAIN: begin
                if (drain_end) begin
                    state_d = STATE_FLUSH;
                end
            end
            STATE_FLUSH: begin
                if (drained) begin
                    state_d = STATE_IDLE;
                end
            end
            default: begin
                state_d = STATE_INIT;
            end
        endcase
    end

    assign frame_running = ((state == STATE_RUN) & !marker_held) | frame_start;
    assign frame_startable = core_idle & enable;
    assign frame_active = frame_start | (state == STATE_RUN) | (state == STATE_DRAIN) | (state == STATE_FLUSH);
    assign init_busy = state == STATE_INIT;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_INIT;
            quiet_count <= 3'd0;
            frame_start <= 1'b0;
            frame_end <= 1'b0;
            flush_request <= 1'b0;
        end else begin
            state <= state_d;
            if ((state == STATE_FLUSH) & quiet & !flush_request) begin
                quiet_count <= quiet_count + 3'd1;
            end else begin
                quiet_count <= 3'd0;
            end
            frame_start <= frame_start_load;
            frame_end <= frame_finish;
            flush_request <= drain_end;
        end
    end

    // Frame copy of the configuration. It follows the registers while the core is
    // idle and holds from the edge that decides a frame start, because a control
    // reset can clear the registers on the very next edge, where the allocator
    // and the gatherer take their start values.
    wire copy_clk;

    clock_gate u_gate_copy (
        .clk         (clk),
        .enable      (core_idle),
        .test_enable (test_mode),
        .gclk        (copy_clk)
    );

    always @(posedge copy_clk) begin
        block_base <= config_block_base;
        chunk_base <= config_chunk_base;
        head_base <= config_head_base;
        pool_base <= config_pool_base;
        pool_limit <= config_pool_limit;
    end

    // Block count of the running or last frame
    always @(posedge clk) begin
        if (!rst_n) begin
            block_count <= 32'd0;
        end else if (frame_start) begin
            block_count <= 32'd0;
        end else if (close_next) begin
            block_count <= block_count + 32'd1;
        end
    end

    // Sticky status, where a set wins over a clear. The clear is a control-domain
    // level of two clk cycles, so it acts in its first cycle only, and a set in
    // that cycle is not wiped in the next.
    reg  [3:0] clear_seen;
    wire [3:0] clear_first;
    wire       init_finish;

    assign clear_first = status_clear & ~clear_seen;
    assign init_finish = init_busy & slices_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_seen <= 4'b0000;
            frame_done <= 1'b0;
            pool_empty <= 1'b0;
            write_error <= 1'b0;
            init_done <= 1'b0;
        end else begin
            clear_seen <= status_clear;
            frame_done <= frame_finish | (frame_done & !clear_first[0]);
            pool_empty <= pool_empty_set | (pool_empty & !clear_first[1]);
            write_error <= write_error_set | (write_error & !clear_first[2]);
            init_done <= init_finish | (init_done & !clear_first[3]);
        end
    end

    // First failed write
    always @(posedge clk) begin
        if (!rst_n) begin
            error_addr <= 34'd0;
            error_resp <= 2'd0;
        end else if (write_error_set & !write_error) begin
            error_addr <= error_addr_set;
            error_resp <= error_resp_set;
        end
    end

endmodule
