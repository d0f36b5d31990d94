// Crossbar to the four slices: a rotate of the four lane hits by ty mod 4
module crossbar (
    input  wire        clk,
    input  wire        rst_n,

    // coverage result (cycle 0)
    input  wire        result_valid,
    input  wire [5:0]  result_ty,
    input  wire [3:0]  result_q,
    input  wire [3:0]  result_hit,
    input  wire [3:0]  result_slot,
    input  wire        result_buffer,

    // one update a slice (cycle 1), packed {s3, s2, s1, s0}
    output reg  [3:0]  upd_valid,
    output reg  [39:0] upd_index,
    output reg  [15:0] upd_slot,
    output reg  [3:0]  upd_buffer
);

    // slice s takes lane (s - ty) mod 4
    reg [3:0] slice_hit;

    always @(*) begin
        case (result_ty[1:0])
            2'd0: slice_hit = result_hit;
            2'd1: slice_hit = {result_hit[2:0], result_hit[3]};
            2'd2: slice_hit = {result_hit[1:0], result_hit[3:2]};
            default: slice_hit = {result_hit[0], result_hit[3:1]};
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            upd_valid <= 4'b0;
        end else begin
            upd_valid <= {4{result_valid}} & slice_hit;
        end
    end

    // One register set a slice, placed near that slice's ports
    always @(posedge clk) begin
        upd_index <= {4{result_ty, result_q}};
        upd_slot <= {4{result_slot}};
        upd_buffer <= {4{result_buffer}};
    end

endmodule
