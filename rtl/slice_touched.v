// Touched bitmaps of the two mask buffers.
// An update sets its tile's bit on the edge that loads the update register, and
// the lookup beside it tells whether the bit was still clear (first touch). The
// walker reads the walked buffer's bits through its finders and clears each bit
// as it takes the tile.

`include "binner_config.vh"

module slice_touched (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          set_valid,
    input  wire                          set_buffer,
    input  wire [9:0]                    set_index,
    output wire                          first_touch,
    input  wire                          walk_buffer,
    output wire [`TILES_PER_SLICE - 1:0] walk_bits,
    input  wire [`TILES_PER_SLICE - 1:0] clear_bits
);

    localparam TILES = `TILES_PER_SLICE;
    localparam [10:0] TILE_COUNT = TILES;

    reg [TILES - 1:0] touched0;
    reg [TILES - 1:0] touched1;

    // Lookup for the update register, over all 1024 index values
    wire in_range = {1'b0, set_index} < TILE_COUNT;
    wire [1023:0] lookup0;
    wire [1023:0] lookup1;

    generate
        if (TILES < 1024) begin : padded
            assign lookup0 = {{(1024 - TILES){1'b0}}, touched0};
            assign lookup1 = {{(1024 - TILES){1'b0}}, touched1};
        end else begin : full
            assign lookup0 = touched0;
            assign lookup1 = touched1;
        end
    endgenerate

    wire touched_bit = set_buffer ? lookup1[set_index] : lookup0[set_index];
    assign first_touch = ~touched_bit;

    // Set and clear
    wire [TILES - 1:0] index_onehot = {{(TILES - 1){1'b0}}, in_range} << set_index;
    wire [TILES - 1:0] set0 = index_onehot & {TILES{set_valid & ~set_buffer}};
    wire [TILES - 1:0] set1 = index_onehot & {TILES{set_valid & set_buffer}};
    wire [TILES - 1:0] clear0 = clear_bits & {TILES{~walk_buffer}};
    wire [TILES - 1:0] clear1 = clear_bits & {TILES{walk_buffer}};

    always @(posedge clk) begin
        if (!rst_n) begin
            touched0 <= {TILES{1'b0}};
            touched1 <= {TILES{1'b0}};
        end else begin
            touched0 <= (touched0 & ~clear0) | set0;
            touched1 <= (touched1 & ~clear1) | set1;
        end
    end

    assign walk_bits = walk_buffer ? touched1 : touched0;

endmodule
