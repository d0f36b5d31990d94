// Coverage engine: tests a primitive's three edges against four tiles a cycle.
// Setup 1 forms the products of A and B with the first tile's position, setup 2
// the edge values at its corner, and the step register then walks the bounding
// box one quad row a cycle, adding 128 A per quad and 32 B per row. A record with
// several steps holds the step register and stalls the stages above it, and so
// does a record whose tiles lie in a slice that still reads the block's mask
// buffer for a walk. The result register never stalls.
`include "binner_config.vh"

module coverage_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // link register
    input  wire         link_valid,
    input  wire         link_marker,
    input  wire         link_last,
    input  wire [3:0]   link_slot,
    input  wire [2:0]   link_tag,
    input  wire         link_buffer,
    input  wire [23:0]  link_box,
    input  wire [191:0] link_edges,
    output wire         link_take,
    output wire         pipe_ready_next,
    output wire         pipe_active,

    // mask buffer state: previous block closed, free in each slice {s3, s2, s1, s0}
    // of 2 bits each, and the buffer a block's first step takes
    input  wire [1:0]   buffer_closed,
    input  wire [7:0]   slice_ok,
    input  wire [7:0]   slice_open,
    output wire [1:0]   buffer_claim,

    // coverage result (cycle 0)
    output reg          result_valid,
    output reg          result_last,
    output reg  [5:0]   result_ty,
    output reg  [3:0]   result_q,
    output reg  [3:0]   result_hit,
    output reg  [3:0]   result_slot,
    output reg  [2:0]   result_tag,
    output reg          result_buffer
);

    localparam integer ROWS = `TILES_PER_SLICE / 16;

    // Stage handshake
    reg  s1_valid;
    reg  s2_valid;
    reg  st_valid;
    reg  st_check;
    wire st_hold;
    wire st_final_step;
    wire st_last;
    wire st_take;
    wire s2_advance;
    wire s1_advance;
    wire s1_load;
    wire s2_load;
    wire st_load;
    wire st_run;

    assign st_take = !st_valid | st_last;
    assign s2_advance = !s2_valid | st_take;
    assign s1_advance = !s1_valid | s2_advance;
    assign link_take = link_valid & s1_advance;
    assign s1_load = link_take;
    assign s2_load = s1_valid & s2_advance;
    assign st_load = s2_valid & st_take;
    assign st_run = st_load | (st_valid & !st_hold);

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            st_valid <= 1'b0;
        end else begin
            if (s1_advance) begin
                s1_valid <= link_valid;
            end
            if (s2_advance) begin
                s2_valid <= s1_valid;
            end
            if (st_take) begin
                st_valid <= s2_valid;
            end
        end
    end

    assign pipe_active = s1_valid | s2_valid | st_valid | result_valid | result_last;

    // Stage clocks
    wire s1_clk;
    wire s2_clk;
    wire st_static_clk;
    wire st_walk_clk;

    clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (s1_load),
        .test_enable (test_mode),
        .gclk        (s1_clk)
    );

    clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (s2_load),
        .test_enable (test_mode),
        .gclk        (s2_clk)
    );

    clock_gate u_gate_st_static (
        .clk         (clk),
        .enable      (st_load),
        .test_enable (test_mode),
        .gclk        (st_static_clk)
    );

    clock_gate u_gate_st_walk (
        .clk         (clk),
        .enable      (st_run),
        .test_enable (test_mode),
        .gclk        (st_walk_clk)
    );

    // Box fields
    wire [5:0] tx_min;
    wire [5:0] tx_max;
    wire [5:0] ty_min;
    wire [5:0] ty_max;

    assign tx_min = link_box[5:0];
    assign tx_max = link_box[11:6];
    assign ty_min = link_box[17:12];
    assign ty_max = link_box[23:18];

    // Slices the box can touch. Tile (tx, ty) lies in slice (tx + ty) mod 4, so a
    // box covers a run of (width + height - 1) slices from (tx_min + ty_min) mod 4.
    wire [6:0] box_span;
    wire [1:0] box_base;
    wire [3:0] box_run;
    wire [3:0] box_slices;

    assign box_span = {1'b0, tx_max - tx_min} + {1'b0, ty_max - ty_min};
    assign box_base = tx_min[1:0] + ty_min[1:0];
    assign box_run = (box_span > 7'd2) ? 4'b1111 : (box_span == 7'd2) ? 4'b0111 : (box_span == 7'd1) ? 4'b0011 : 4'b0001;
    assign box_slices = (box_base == 2'd0) ? box_run
                      : (box_base == 2'd1) ? {box_run[2:0], box_run[3]}
                      : (box_base == 2'd2) ? {box_run[1:0], box_run[3:2]}
                      : {box_run[0], box_run[3:1]};

    // Setup 1: box decode and products
    reg         s1_marker;
    reg         s1_last;
    reg  [3:0]  s1_slot;
    reg  [2:0]  s1_tag;
    reg         s1_buffer;
    reg         s1_empty;
    reg  [3:0]  s1_slices;
    reg  [3:0]  s1_q_min;
    reg  [3:0]  s1_q_max;
    reg  [5:0]  s1_ty_min;
    reg  [5:0]  s1_ty_max;
    reg  [1:0]  s1_lane_min;
    reg  [1:0]  s1_lane_max;
    reg  [62:0] s1_product_a;
    reg  [68:0] s1_product_b;
    reg  [2:0]  s1_a_positive;
    reg  [2:0]  s1_b_positive;
    reg  [95:0] s1_c;
    reg  [47:0] s1_a;
    reg  [47:0] s1_b;

    wire [62:0] product_a;
    wire [68:0] product_b;
    wire [2:0]  a_positive;
    wire [2:0]  b_positive;

    // The corner of the first tile is x0 = 128 q_min (+31 when A > 0) and
    // y0 = 32 ty_min (+31 when B > 0). Setup 1 forms A q_min and B ty_min, and
    // setup 2 adds the shifted products, the 31 A and 31 B terms and C.
    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_setup1
            wire signed [15:0] a;
            wire signed [15:0] b;
            wire signed [20:0] a_quad;
            wire signed [22:0] b_row;

            assign a = link_edges[64 * e +: 16];
            assign b = link_edges[64 * e + 16 +: 16];
            assign a_positive[e] = !a[15] & (|a[14:0]);
            assign b_positive[e] = !b[15] & (|b[14:0]);
            assign a_quad = a * $signed({1'b0, tx_min[5:2]});
            assign b_row = b * $signed({1'b0, ty_min});

            assign product_a[21 * e +: 21] = a_quad;
            assign product_b[23 * e +: 23] = b_row;
        end
    endgenerate

    always @(posedge s1_clk) begin
        s1_marker <= link_marker;
        s1_last <= link_last;
        s1_slot <= link_slot;
        s1_tag <= link_tag;
        s1_buffer <= link_buffer;
        s1_empty <= link_marker | (tx_min > tx_max) | (ty_min > ty_max);
        s1_slices <= box_slices;
        s1_q_min <= tx_min[5:2];
        s1_q_max <= tx_max[5:2];
        s1_ty_min <= ty_min;
        s1_ty_max <= ty_max;
        s1_lane_min <= tx_min[1:0];
        s1_lane_max <= tx_max[1:0];
        s1_product_a <= product_a;
        s1_product_b <= product_b;
        s1_a_positive <= a_positive;
        s1_b_positive <= b_positive;
        s1_c <= {link_edges[191:160], link_edges[127:96], link_edges[63:32]};
        s1_a <= {link_edges[143:128], link_edges[79:64], link_edges[15:0]};
        s1_b <= {link_edges[159:144], link_edges[95:80], link_edges[31:16]};
    end

    // Setup 2: edge values at the first tile corners, lane increment for 96 A
    reg         s2_marker;
    reg         s2_last;
    reg  [3:0]  s2_slot;
    reg  [2:0]  s2_tag;
    reg         s2_buffer;
    reg         s2_empty;
    reg  [3:0]  s2_slices;
    reg         s2_single_quad;
    reg         s2_single_row;
    reg  [3:0]  s2_q_min;
    reg  [3:0]  s2_q_max;
    reg  [5:0]  s2_ty_min;
    reg  [5:0]  s2_ty_max;
    reg  [1:0]  s2_lane_min;
    reg  [1:0]  s2_lane_max;
    reg  [107:0] s2_value;
    reg  [68:0]  s2_a96;
    reg  [47:0]  s2_a;
    reg  [47:0]  s2_b;

    wire [107:0] start_value;
    wire [68:0]  a96;

    generate
        for (e = 0; e < 3; e = e + 1) begin : g_setup2
            wire [35:0] ax;
            wire [35:0] by;
            wire [35:0] a_wide;
            wire [35:0] b_wide;
            wire [35:0] a_corner;
            wire [35:0] b_corner;
            wire [35:0] c;
            wire [22:0] a32;
            wire [22:0] a64;

            assign ax = {{8{s1_product_a[21 * e + 20]}}, s1_product_a[21 * e +: 21], 7'b0};
            assign by = {{8{s1_product_b[23 * e + 22]}}, s1_product_b[23 * e +: 23], 5'b0};
            assign a_wide = {{20{s1_a[16 * e + 15]}}, s1_a[16 * e +: 16]};
            assign b_wide = {{20{s1_b[16 * e + 15]}}, s1_b[16 * e +: 16]};
            assign a_corner = s1_a_positive[e] ? (a_wide << 5) - a_wide : 36'd0;
            assign b_corner = s1_b_positive[e] ? (b_wide << 5) - b_wide : 36'd0;
            assign c = {{4{s1_c[32 * e + 31]}}, s1_c[32 * e +: 32]};
            assign a32 = {{2{s1_a[16 * e + 15]}}, s1_a[16 * e +: 16], 5'b0};
            assign a64 = {s1_a[16 * e + 15], s1_a[16 * e +: 16], 6'b0};

            assign start_value[36 * e +: 36] = ax + by + a_corner + b_corner + c;
            assign a96[23 * e +: 23] = a32 + a64;
        end
    endgenerate

    always @(posedge s2_clk) begin
        s2_marker <= s1_marker;
        s2_last <= s1_last;
        s2_slot <= s1_slot;
        s2_tag <= s1_tag;
        s2_buffer <= s1_buffer;
        s2_empty <= s1_empty;
        s2_slices <= s1_slices & {4{!s1_empty}};
        s2_single_quad <= s1_q_min == s1_q_max;
        s2_single_row <= s1_ty_min == s1_ty_max;
        s2_q_min <= s1_q_min;
        s2_q_max <= s1_q_max;
        s2_ty_min <= s1_ty_min;
        s2_ty_max <= s1_ty_max;
        s2_lane_min <= s1_lane_min;
        s2_lane_max <= s1_lane_max;
        s2_value <= start_value;
        s2_a96 <= a96;
        s2_a <= s1_a;
        s2_b <= s1_b;
    end

    // Step register, record constants
    wire        s2_opens;

    assign s2_opens = !s2_marker & (s2_slot == 4'd0);

    reg         st_marker;
    reg         st_block_last;
    reg  [3:0]  st_slot;
    reg  [2:0]  st_tag;
    reg         st_buffer;
    reg         st_empty;
    reg         st_opens;
    reg  [3:0]  st_slices;
    reg         st_single_quad;
    reg  [3:0]  st_q_min;
    reg  [3:0]  st_q_max;
    reg  [5:0]  st_ty_max;
    reg  [3:0]  st_lane_first;
    reg  [3:0]  st_lane_final;
    reg  [68:0] st_a96;
    reg  [47:0] st_a;
    reg  [47:0] st_b;

    wire [3:0] lane_first;
    wire [3:0] lane_final;

    assign lane_first = 4'b1111 << s2_lane_min;
    assign lane_final = 4'b1111 >> ~s2_lane_max;

    always @(posedge st_static_clk) begin
        st_marker <= s2_marker;
        st_block_last <= s2_last;
        st_slot <= s2_slot;
        st_tag <= s2_tag;
        st_buffer <= s2_buffer;
        st_empty <= s2_empty;
        st_opens <= s2_opens;
        st_slices <= s2_slices;
        st_single_quad <= s2_single_quad;
        st_q_min <= s2_q_min;
        st_q_max <= s2_q_max;
        st_ty_max <= s2_ty_max;
        st_lane_first <= lane_first;
        st_lane_final <= lane_final;
        st_a96 <= s2_a96;
        st_a <= s2_a;
        st_b <= s2_b;
    end

    // Step register, walk state
    reg  [3:0]   st_q;
    reg  [5:0]   st_ty;
    reg          st_first_quad;
    reg          st_final_quad;
    reg          st_final_row;
    reg  [107:0] st_value;
    reg  [107:0] st_row_value;

    // one adder an edge: the next quad adds 128 A, the next row adds 32 B to the row start
    wire [107:0] step_value;

    generate
        for (e = 0; e < 3; e = e + 1) begin : g_walk
            wire [35:0] a128;
            wire [35:0] b32;
            wire [35:0] base;
            wire [35:0] increment;

            assign a128 = {{13{st_a[16 * e + 15]}}, st_a[16 * e +: 16], 7'b0};
            assign b32 = {{15{st_b[16 * e + 15]}}, st_b[16 * e +: 16], 5'b0};
            assign base = st_final_quad ? st_row_value[36 * e +: 36] : st_value[36 * e +: 36];
            assign increment = st_final_quad ? b32 : a128;

            assign step_value[36 * e +: 36] = base + increment;
        end
    endgenerate

    assign st_final_step = st_empty | (st_final_quad & st_final_row);
    assign st_last = st_final_step & !st_hold;

    // Buffer check. A record waits in the step register before its first step
    // until every slice its box can touch has read the whole buffer for the walk
    // of its previous block, so no update reaches a tile that walk has to read.
    // The first record of a block (slot 0) also waits until that previous block
    // has closed, and claims the buffer. The last record waits for the walk to end
    // in all four slices, so that the block's close never meets the previous walk.
    function record_ok;
        input       opens;
        input [3:0] slices;
        input       last;
        input       closed;
        input [3:0] ok;
        input [3:0] open;
        begin
            record_ok = (!opens | closed) & !(|(slices & ~open)) & (!last | (&ok));
        end
    endfunction

    wire [3:0] buffer0_ok;
    wire [3:0] buffer1_ok;
    wire [3:0] buffer0_open;
    wire [3:0] buffer1_open;

    assign buffer0_ok = {slice_ok[6], slice_ok[4], slice_ok[2], slice_ok[0]};
    assign buffer1_ok = {slice_ok[7], slice_ok[5], slice_ok[3], slice_ok[1]};
    assign buffer0_open = {slice_open[6], slice_open[4], slice_open[2], slice_open[0]};
    assign buffer1_open = {slice_open[7], slice_open[5], slice_open[3], slice_open[1]};
    assign st_hold = st_check & !record_ok(st_opens, st_slices, st_block_last, buffer_closed[st_buffer],
                                           st_buffer ? buffer1_ok : buffer0_ok,
                                           st_buffer ? buffer1_open : buffer0_open);
    assign buffer_claim = {2{st_check & st_opens & !st_hold}} & {st_buffer, !st_buffer};

    always @(posedge clk) begin
        if (!rst_n) begin
            st_check <= 1'b0;
        end else begin
            st_check <= st_load | st_hold;
        end
    end

    wire [3:0] q_next;
    wire [5:0] ty_next;

    assign q_next = st_q + 4'd1;
    assign ty_next = st_ty + 6'd1;

    // next walk state
    reg  [3:0]   q_d;
    reg  [5:0]   ty_d;
    reg          first_quad_d;
    reg          final_quad_d;
    reg          final_row_d;
    reg  [107:0] value_d;
    reg  [107:0] row_value_d;

    always @(*) begin
        if (st_load) begin
            q_d = s2_q_min;
            ty_d = s2_ty_min;
            first_quad_d = 1'b1;
            final_quad_d = s2_single_quad;
            final_row_d = s2_single_row;
            value_d = s2_value;
            row_value_d = s2_value;
        end else if (st_final_quad) begin
            q_d = st_q_min;
            ty_d = ty_next;
            first_quad_d = 1'b1;
            final_quad_d = st_single_quad;
            final_row_d = ty_next == st_ty_max;
            value_d = step_value;
            row_value_d = step_value;
        end else begin
            q_d = q_next;
            ty_d = st_ty;
            first_quad_d = 1'b0;
            final_quad_d = q_next == st_q_max;
            final_row_d = st_final_row;
            value_d = step_value;
            row_value_d = st_row_value;
        end
    end

    always @(posedge st_walk_clk) begin
        st_q <= q_d;
        st_ty <= ty_d;
        st_first_quad <= first_quad_d;
        st_final_quad <= final_quad_d;
        st_final_row <= final_row_d;
        st_value <= value_d;
        st_row_value <= row_value_d;
    end

    // Ready prediction for the link register: the next cycle has room if a stage
    // below the link will be empty or the step register will take its last step.
    // A record that may go now may still go in the next cycle, so only a record
    // held by the buffer check now counts as held then.
    wire s1_valid_d;
    wire s2_valid_d;
    wire st_valid_d;
    wire empty_d;
    wire final_d;
    wire s2_record_ok;
    wire held_d;
    wire st_hold_d;

    assign s1_valid_d = s1_advance ? link_valid : s1_valid;
    assign s2_valid_d = s2_advance ? s1_valid : s2_valid;
    assign st_valid_d = st_take ? s2_valid : st_valid;
    assign empty_d = st_load ? s2_empty : st_empty;
    assign final_d = st_hold ? st_final_quad & st_final_row : final_quad_d & final_row_d;
    assign s2_record_ok = record_ok(s2_opens, s2_slices, s2_last, buffer_closed[s2_buffer],
                                    s2_buffer ? buffer1_ok : buffer0_ok,
                                    s2_buffer ? buffer1_open : buffer0_open);
    assign held_d = st_load ? !s2_record_ok : st_hold;
    assign st_hold_d = st_valid_d & ((!empty_d & !final_d) | held_d);
    assign pipe_ready_next = !s1_valid_d | !s2_valid_d | !st_hold_d;

    // Lane tests: the largest edge value over a tile is at its chosen corner
    wire [3:0] edge_pass [0:2];

    generate
        for (e = 0; e < 3; e = e + 1) begin : g_lane_test
            wire [35:0] value;
            wire [35:0] a32;
            wire [35:0] a64;
            wire [35:0] a96_lane;
            wire signed [35:0] lane0;
            wire signed [35:0] lane1;
            wire signed [35:0] lane2;
            wire signed [35:0] lane3;

            assign value = st_value[36 * e +: 36];
            assign a32 = {{15{st_a[16 * e + 15]}}, st_a[16 * e +: 16], 5'b0};
            assign a64 = {{14{st_a[16 * e + 15]}}, st_a[16 * e +: 16], 6'b0};
            assign a96_lane = {{13{st_a96[23 * e + 22]}}, st_a96[23 * e +: 23]};
            assign lane0 = value;
            assign lane1 = value + a32;
            assign lane2 = value + a64;
            assign lane3 = value + a96_lane;

            assign edge_pass[e] = {lane3 >= 36'sd0, lane2 >= 36'sd0, lane1 >= 36'sd0, lane0 >= 36'sd0};
        end
    endgenerate

    wire       row_in_target;
    wire [3:0] lane_in_box;
    wire [3:0] hit;

    assign row_in_target = {26'b0, st_ty} < ROWS;
    assign lane_in_box = (st_first_quad ? st_lane_first : 4'b1111) & (st_final_quad ? st_lane_final : 4'b1111);
    assign hit = lane_in_box & edge_pass[0] & edge_pass[1] & edge_pass[2] & {4{!st_empty & row_in_target}};

    // Coverage result register
    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_last <= 1'b0;
        end else begin
            result_valid <= st_valid & !st_marker & !st_hold;
            result_last <= st_valid & st_last & st_block_last;
        end
    end

    always @(posedge clk) begin
        result_ty <= st_ty;
        result_q <= st_q;
        result_hit <= hit;
        result_slot <= st_slot;
        result_tag <= st_tag;
        result_buffer <= st_buffer;
    end

endmodule
