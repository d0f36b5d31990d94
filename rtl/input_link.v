// Input link register of the prim_ link, with prim_ready driven from a register.
// prim_ready for the next cycle is decided one edge ahead: the frame must still be
// accepting, a record must not need a block start that cannot happen, and the link
// register must be empty then or be taken by setup 1 in that cycle. Each case is
// prepared from registers alone, so prim_valid and prim_end only choose among them.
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
    input  wire         frame_running,
    input  wire         frame_startable,
    input  wire         gather_ready_none,
    input  wire         gather_ready_record,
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

    wire link_clk;
    wire room_none;
    wire ready_stay;
    wire ready_start;
    wire ready_record;
    wire ready_offer_record;
    wire ready_offer_marker;
    wire prim_ready_d;

    assign accept = prim_valid & prim_ready;

    // next-cycle ready with no transfer, a frame start, or a record accepted now
    assign room_none = !link_valid | link_take | pipe_ready_next;
    assign ready_stay = frame_running & gather_ready_none & room_none;
    assign ready_start = frame_startable & gather_ready_none & room_none;
    assign ready_record = frame_running & gather_ready_record & pipe_ready_next;
    assign ready_offer_record = prim_ready ? ready_record : ready_stay | ready_start;
    assign ready_offer_marker = !prim_ready & (ready_stay | ready_start);
    assign prim_ready_d = !prim_valid ? ready_stay : prim_end ? ready_offer_marker : ready_offer_record;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            prim_ready <= 1'b0;
        end else begin
            link_valid <= accept | (link_valid & !link_take);
            prim_ready <= prim_ready_d;
        end
    end

    // The link register loads in every cycle with prim_ready set, whether or not a
    // transfer is offered, so its clock gate sees no port. prim_ready is only set
    // for a cycle in which the register is empty or taken by setup 1, so nothing
    // waiting is overwritten, and link_valid alone says whether the load counts.
    clock_gate u_gate_link (
        .clk         (clk),
        .enable      (prim_ready),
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
