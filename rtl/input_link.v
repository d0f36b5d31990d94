// Input link register of the prim_ link, with prim_ready driven from a register.
// prim_ready for the next cycle is decided one edge ahead: the frame must still be
// accepting, a record must not need a block start that cannot happen, and the link
// register must be empty then or be taken by setup 1 in that cycle.
module input_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // prim_ link
    input  wire         prim_valid,
    input  wire         prim_end,
    input  wire [255:0] prim_data,
    output reg          prim_ready,
    output wire         accept,

    // slot, tag and buffer from the gatherer
    input  wire [3:0]   assign_slot,
    input  wire [2:0]   assign_tag,
    input  wire         assign_buffer,
    input  wire         assign_last,

    // ready conditions for the next cycle
    input  wire         accepting_next,
    input  wire         gather_ready_next,
    input  wire         pipe_ready_next,

    // link register
    input  wire         link_take,
    output reg          link_valid,
    output reg          link_marker,
    output reg          link_last,
    output reg  [3:0]   link_slot,
    output reg  [2:0]   link_tag,
    output reg          link_buffer,
    output reg  [255:0] link_data
);

    wire link_valid_d;
    wire link_clk;

    assign accept = prim_valid & prim_ready;
    assign link_valid_d = accept | (link_valid & !link_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            prim_ready <= 1'b0;
        end else begin
            link_valid <= link_valid_d;
            prim_ready <= accepting_next & gather_ready_next & (!link_valid_d | pipe_ready_next);
        end
    end

    clock_gate u_gate_link (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_mode),
        .gclk        (link_clk)
    );

    always @(posedge link_clk) begin
        link_marker <= prim_end;
        link_last <= assign_last;
        link_slot <= assign_slot;
        link_tag <= assign_tag;
        link_buffer <= assign_buffer;
        link_data <= prim_data;
    end

endmodule
