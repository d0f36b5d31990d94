// Binning slice: the masks, touched bitmaps, list heads and tile walker of one
// quarter of the tiles. Updates from the crossbar set mask bits of the open
// block's buffer without reading the macros. A close walks the closed buffer's
// touched tiles and emits one queue word a tile, and a flush streams every head
// and marks the lists empty. Every input passes a port register, except
// word_ready and the test inputs, and every output comes from a register.

`include "binner_config.vh"

module bin_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        upd_valid,
    input  wire        upd_buffer,
    input  wire [9:0]  upd_index,
    input  wire [3:0]  upd_slot,
    input  wire        cmd_valid,
    input  wire [1:0]  cmd_op,
    input  wire        cmd_buffer,
    input  wire [2:0]  cmd_tag,
    output reg  [3:0]  buffer_free,
    output reg         busy,
    output wire        chunk_req,
    input  wire        chunk_gnt,
    input  wire [21:0] chunk_gnt_index,
    output wire        word_valid,
    output wire [63:0] word_data,
    input  wire        word_ready,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [2:0]  scan_in,
    output wire [2:0]  scan_out
);

    localparam TILES = `TILES_PER_SLICE;
    localparam BANKS = TILES / 256;

    localparam OP_START = 2'd0;
    localparam OP_CLOSE = 2'd1;
    localparam OP_FLUSH = 2'd2;

    // Port registers
    reg        reset_port_n;
    reg        port_upd_valid;
    reg        port_upd_buffer;
    reg [9:0]  port_upd_index;
    reg [3:0]  port_upd_slot;
    reg        port_cmd_valid;
    reg [1:0]  port_cmd_op;
    reg        port_cmd_buffer;
    reg [2:0]  port_cmd_tag;
    reg        port_chunk_gnt;
    reg [21:0] port_chunk_gnt_index;

    always @(posedge clk)
        reset_port_n <= rst_n;

    wire reset_n = reset_port_n;

    always @(posedge clk) begin
        if (!reset_n) begin
            port_upd_valid <= 1'b0;
            port_cmd_valid <= 1'b0;
            port_chunk_gnt <= 1'b0;
        end else begin
            port_upd_valid <= upd_valid;
            port_cmd_valid <= cmd_valid;
            port_chunk_gnt <= chunk_gnt;
        end
    end

    always @(posedge clk) begin
        port_upd_buffer <= upd_buffer;
        port_upd_index <= upd_index;
        port_upd_slot <= upd_slot;
        port_cmd_op <= cmd_op;
        port_cmd_buffer <= cmd_buffer;
        port_cmd_tag <= cmd_tag;
        port_chunk_gnt_index <= chunk_gnt_index;
    end

    wire start = port_cmd_valid & (port_cmd_op == OP_START);
    wire close = port_cmd_valid & (port_cmd_op == OP_CLOSE);
    wire flush = port_cmd_valid & (port_cmd_op == OP_FLUSH);

    // Touched bitmaps
    wire             first_touch;
    wire             walk_buffer;
    wire [TILES - 1:0] walk_bits;
    wire [TILES - 1:0] clear_bits;

    slice_touched u_touched (
        .clk         (clk),
        .rst_n       (reset_n),
        .set_valid   (port_upd_valid),
        .set_buffer  (port_upd_buffer),
        .set_index   (port_upd_index),
        .first_touch (first_touch),
        .walk_buffer (walk_buffer),
        .walk_bits   (walk_bits),
        .clear_bits  (clear_bits)
    );

    // Update path to the mask write pins
    wire [BANKS - 1:0] mask_wen;
    wire [6:0]         mask_waddr;
    wire [63:0]        mask_wdata;
    wire [63:0]        mask_wmask;

    slice_update u_update (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_mode   (test_mode),
        .port_valid  (port_upd_valid),
        .port_buffer (port_upd_buffer),
        .port_index  (port_upd_index),
        .port_slot   (port_upd_slot),
        .first_touch (first_touch),
        .mask_wen    (mask_wen),
        .mask_waddr  (mask_waddr),
        .mask_wdata  (mask_wdata),
        .mask_wmask  (mask_wmask)
    );

    // Mask banks
    wire [BANKS - 1:0]      mask_ren;
    wire [6:0]              mask_raddr;
    wire [64 * BANKS - 1:0] mask_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : mask_bank
            mask_ram u_mask (
                .clk   (clk),
                .wen   (mask_wen[bank]),
                .waddr (mask_waddr),
                .wdata (mask_wdata),
                .wmask (mask_wmask),
                .ren   (mask_ren[bank]),
                .raddr (mask_raddr),
                .rdata (mask_rdata[64 * bank +: 64])
            );
        end
    endgenerate

    // Reserve chunks
    wire [2:0]  reserve_available;
    wire [2:0]  reserve_expected;
    wire        reserve_present;
    wire [21:0] reserve_chunk;
    wire        reserve_take;

    slice_reserve u_reserve (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_mode   (test_mode),
        .start       (start),
        .flush       (flush),
        .grant       (port_chunk_gnt),
        .grant_index (port_chunk_gnt_index),
        .take        (reserve_take),
        .chunk_req   (chunk_req),
        .available   (reserve_available),
        .expected    (reserve_expected),
        .present     (reserve_present),
        .chunk       (reserve_chunk)
    );

    // Walker and head banks
    wire [2:0]  output_count;
    wire        push_valid;
    wire [63:0] push_word;
    wire        push_flush;
    wire        push_buffer;
    wire        init_active;
    wire [1:0]  walker_busy;
    wire [1:0]  walker_unread;
    wire        walker_flush_busy;

    slice_walker u_walker (
        .clk               (clk),
        .rst_n             (reset_n),
        .test_mode         (test_mode),
        .close_valid       (close),
        .close_buffer      (port_cmd_buffer),
        .close_tag         (port_cmd_tag),
        .flush_valid       (flush),
        .walk_select       (walk_buffer),
        .walk_bits         (walk_bits),
        .clear_bits        (clear_bits),
        .mask_ren          (mask_ren),
        .mask_raddr        (mask_raddr),
        .mask_rdata        (mask_rdata),
        .reserve_available (reserve_available),
        .reserve_expected  (reserve_expected),
        .reserve_present   (reserve_present),
        .reserve_chunk     (reserve_chunk),
        .reserve_take      (reserve_take),
        .output_count      (output_count),
        .push_valid        (push_valid),
        .push_word         (push_word),
        .push_flush        (push_flush),
        .push_buffer       (push_buffer),
        .init_active       (init_active),
        .buffer_busy       (walker_busy),
        .buffer_unread     (walker_unread),
        .flush_busy        (walker_flush_busy)
    );

    // Queue-word output
    wire [1:0] output_walk_words;
    wire       output_flush_words;

    slice_output u_output (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_mode   (test_mode),
        .push_valid  (push_valid),
        .push_word   (push_word),
        .push_flush  (push_flush),
        .push_buffer (push_buffer),
        .word_ready  (word_ready),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .count       (output_count),
        .walk_words  (output_walk_words),
        .flush_words (output_flush_words)
    );

    // Buffer and busy status
    // Bits 3:2 open a buffer to the next block's updates once its walk has read
    // every tile, and bits 1:0 free it for the next close and its tag once the
    // walk has ended and its words have left. Neither looks at the touched bits,
    // because the next block's updates may reach them before the words leave.
    wire [1:0] port_close_buffer = {2{close}} & {port_cmd_buffer, ~port_cmd_buffer};

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_free <= 4'b1111;
            busy <= 1'b1;
        end else begin
            buffer_free[3:2] <= ~(walker_unread | port_close_buffer);
            buffer_free[1:0] <= ~(walker_busy | output_walk_words | port_close_buffer);
            busy <= init_active | walker_flush_busy | output_flush_words | flush;
        end
    end

    // Scan chains are stitched in the layout
    assign scan_out = 3'b000;

endmodule
