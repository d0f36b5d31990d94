// Chunk allocator for the four slices' reserves.
// Each slice's request pulses add to its pending count, and one pending
// request a cycle is granted, round-robin from the slice after the last one
// served, while the next chunk is within the live limit. A request that
// waits on an exhausted pool raises pool_empty_set in every such cycle.
module chunk_allocator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_start,
    input  wire        frame_end,
    input  wire [21:0] pool_base,
    input  wire [21:0] pool_limit,
    input  wire        extend_valid,
    input  wire [21:0] extend_value,
    input  wire [3:0]  chunk_req,
    output reg  [3:0]  chunk_gnt,
    output reg  [87:0] chunk_gnt_index,
    output reg         pool_empty_set,
    output reg  [21:0] pool_next,
    output reg  [21:0] live_limit
);

    reg        active;
    reg        pool_has_chunk;
    reg        pool_spent;
    reg [3:0]  request;
    reg [11:0] pending;
    reg [1:0]  last_served;

    // Slices with requests waiting. A request in its register is served in the
    // same cycle, which keeps a slice's chunk round trip at four cycles.
    wire [3:0] waiting;
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : waiting_slice
            assign waiting[slice] = (pending[3 * slice +: 3] != 3'd0) | request[slice];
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

    wire serving = active & ~frame_start & (waiting != 4'd0);
    wire grant_now = serving & pool_has_chunk;
    wire [3:0] grant_slice = grant_now ? (4'd1 << chosen) : 4'd0;

    wire [21:0] first_chunk = (pool_base == 22'd0) ? 22'd1 : pool_base;

    // Pool pointer and limit. Whether the next chunk is within the limit is
    // kept in a register, found for the pointer after this cycle's grant; a
    // raised limit shows one cycle late, which only delays a grant.
    // The pointer wraps to 0 on the grant of the last index, so pool_spent
    // keeps the pool empty from then until the next frame start.
    wire last_index = pool_next == 22'h3FFFFF;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            pool_has_chunk <= 1'b0;
            pool_spent <= 1'b0;
            pool_next <= 22'd0;
            live_limit <= 22'd0;
            last_served <= 2'd3;
        end else if (frame_start) begin
            active <= 1'b1;
            pool_has_chunk <= first_chunk <= pool_limit;
            pool_spent <= 1'b0;
            pool_next <= first_chunk;
            live_limit <= pool_limit;
        end else if (frame_end) begin
            active <= 1'b0;
        end else begin
            if (grant_now)
                pool_has_chunk <= pool_next < live_limit;
            else
                pool_has_chunk <= ~pool_spent & (pool_next <= live_limit);
            if (grant_now) begin
                pool_next <= pool_next + 22'd1;
                pool_spent <= last_index;
                last_served <= chosen;
            end
            if (active & extend_valid & (extend_value > live_limit))
                live_limit <= extend_value;
        end
    end

    // Requests and pending counts
    integer index;
    always @(posedge clk) begin
        if (!rst_n || frame_end) begin
            request <= 4'd0;
            pending <= 12'd0;
        end else begin
            request <= chunk_req;
            for (index = 0; index < 4; index = index + 1)
                pending[3 * index +: 3] <= pending[3 * index +: 3] + {2'd0, request[index]} - {2'd0, grant_slice[index]};
        end
    end

    // Grant outputs
    always @(posedge clk) begin
        if (!rst_n) begin
            chunk_gnt <= 4'd0;
            pool_empty_set <= 1'b0;
        end else begin
            chunk_gnt <= grant_slice;
            pool_empty_set <= serving & ~pool_has_chunk;
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (grant_slice[index])
                chunk_gnt_index[22 * index +: 22] <= pool_next;
        end
    end

endmodule
