// Next-tile finder of one head bank.
// It takes the lowest set bit of the bank's 256 touched bits into its candidate
// register and clears that bit on the same edge, so a candidate that the walker
// consumes is replaced in the next cycle. The search is two-level: the first
// non-empty group of 16, then the first bit inside each group.
module slice_finder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         active,
    input  wire [255:0] bits,
    input  wire         consume,
    output wire [255:0] clear,
    output reg          candidate_valid,
    output reg  [7:0]   candidate_address,
    output wire         empty
);

    function [3:0] encode16;
        input [15:0] onehot;
        begin
            encode16[3] = |(onehot & 16'hFF00);
            encode16[2] = |(onehot & 16'hF0F0);
            encode16[1] = |(onehot & 16'hCCCC);
            encode16[0] = |(onehot & 16'hAAAA);
        end
    endfunction

    // First bit of each group and first group, as x & -x
    wire [15:0] group_any;
    wire [15:0] group_first;
    wire [255:0] lane_first;
    wire [255:0] first;
    wire [63:0] lane_code;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : search
            wire [15:0] group_bits = bits[16 * group +: 16];
            assign group_any[group] = |group_bits;
            assign lane_first[16 * group +: 16] = group_bits & (~group_bits + 16'd1);
            assign first[16 * group +: 16] = lane_first[16 * group +: 16] & {16{group_first[group]}};
            assign lane_code[4 * group +: 4] = encode16(lane_first[16 * group +: 16]) & {4{group_first[group]}};
        end
    endgenerate

    assign group_first = group_any & (~group_any + 16'd1);

    wire found = |group_any;

    reg [3:0] low_code;
    integer code_group;
    always @* begin
        low_code = 4'd0;
        for (code_group = 0; code_group < 16; code_group = code_group + 1)
            low_code = low_code | lane_code[4 * code_group +: 4];
    end

    wire [7:0] found_address = {encode16(group_first), low_code};

    // Take a new candidate when the register is empty or being consumed
    wire take = active & (~candidate_valid | consume);

    assign clear = first & {256{take}};
    assign empty = ~candidate_valid & ~found;

    always @(posedge clk) begin
        if (!rst_n)
            candidate_valid <= 1'b0;
        else if (take)
            candidate_valid <= found;
    end

    wire address_clock;
    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gclk        (address_clock)
    );

    always @(posedge address_clock)
        candidate_address <= found_address;

endmodule
