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
    wire [3:0] slice_hit;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            wire [1:0] slice_number;
            wire [1:0] lane;

            assign slice_number = s;
            assign lane = slice_number - result_ty[1:0];
            assign slice_hit[s] = result_hit[lane];

            always @(posedge clk) begin
                if (!rst_n) begin
                    upd_valid[s] <= 1'b0;
                end else begin
                    upd_valid[s] <= result_valid & slice_hit[s];
                end
            end

            always @(posedge clk) begin
                upd_index[10 * s +: 10] <= {result_ty, result_q};
                upd_slot[4 * s +: 4] <= result_slot;
                upd_buffer[s] <= result_buffer;
            end
        end
    endgenerate

endmodule
