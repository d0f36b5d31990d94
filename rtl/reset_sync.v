// Reset synchronizer: assertion and release both pass three plain flops
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;
    reg stage3;

    // No reset pins: the raw reset is sampled like data, so every register
    // behind this one sees assertion and release on the same clock edge.
    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign rst_n_out = stage3;

endmodule
