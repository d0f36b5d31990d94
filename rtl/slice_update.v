// Update register and mask write pin registers.
// The update register takes the port register's update with its first-touch flag,
// and the next edge loads the mask bank's write pins: a first touch writes the
// whole 16-bit field with only the slot bit set, a later one writes the slot bit.

`include "binner_config.vh"

module slice_update (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          test_mode,
    input  wire                          port_valid,
    input  wire                          port_buffer,
    input  wire [9:0]                    port_index,
    input  wire [3:0]                    port_slot,
    input  wire                          first_touch,
    output reg  [`TILES_PER_SLICE / 256 - 1:0] mask_wen,
    output reg  [6:0]                    mask_waddr,
    output reg  [63:0]                   mask_wdata,
    output reg  [63:0]                   mask_wmask
);

    localparam BANKS = `TILES_PER_SLICE / 256;

    // Update register
    reg       update_valid;
    reg       update_buffer;
    reg [9:0] update_index;
    reg [3:0] update_slot;
    reg       update_first;

    always @(posedge clk) begin
        if (!rst_n)
            update_valid <= 1'b0;
        else
            update_valid <= port_valid;
    end

    wire update_clock;
    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (port_valid),
        .test_enable (test_mode),
        .gclk        (update_clock)
    );

    always @(posedge update_clock) begin
        update_buffer <= port_buffer;
        update_index <= port_index;
        update_slot <= port_slot;
        update_first <= first_touch;
    end

    // Mask write pins
    wire [63:0] slot_bit = 64'd1 << {update_index[1:0], update_slot};
    wire [63:0] field_bits = 64'hFFFF << {update_index[1:0], 4'd0};

    always @(posedge clk) begin
        if (!rst_n)
            mask_wen <= {BANKS{1'b0}};
        else
            mask_wen <= {BANKS{update_valid}} & ({{(BANKS - 1){1'b0}}, 1'b1} << update_index[9:8]);
    end

    wire pin_clock;
    clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (test_mode),
        .gclk        (pin_clock)
    );

    always @(posedge pin_clock) begin
        mask_waddr <= {update_buffer, update_index[7:2]};
        mask_wdata <= slot_bit;
        mask_wmask <= update_first ? field_bits : slot_bit;
    end

endmodule
