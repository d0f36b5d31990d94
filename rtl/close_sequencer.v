// Close sequencer and slice command registers. A block's close is loaded into the
// command register two cycles after the coverage result of its last step, so each
// slice port register sees it one cycle after the block's last update. START and
// FLUSH from the frame control use the same registers; they never meet a close.
// The tag table takes the close a cycle earlier, so that the block's staging reads
// start as soon as possible.
module close_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // coverage result (cycle 0)
    input  wire        result_last,
    input  wire [3:0]  result_slot,
    input  wire [2:0]  result_tag,
    input  wire        result_buffer,

    // frame commands
    input  wire        start_request,
    input  wire        flush_request,

    // close loaded at the next edge (cycle 1)
    output reg         close_next,
    output reg  [2:0]  close_next_tag,
    output reg         close_next_buffer,

    // slice commands (cycle 2), packed {s3, s2, s1, s0}
    output reg  [3:0]  cmd_valid,
    output reg  [7:0]  cmd_op,
    output reg  [3:0]  cmd_buffer,
    output reg  [11:0] cmd_tag,

    // tag table (cycle 1)
    output wire        close,
    output wire [2:0]  close_tag,
    output wire [4:0]  close_records
);

    localparam OP_START = 2'd0;
    localparam OP_CLOSE = 2'd1;
    localparam OP_FLUSH = 2'd2;

    // Cycle 1
    reg [4:0] close_next_records;

    always @(posedge clk) begin
        if (!rst_n) begin
            close_next <= 1'b0;
        end else begin
            close_next <= result_last;
        end
    end

    always @(posedge clk) begin
        close_next_tag <= result_tag;
        close_next_buffer <= result_buffer;
        close_next_records <= {1'b0, result_slot} + 5'd1;
    end

    // Cycle 2
    wire       command;
    wire [1:0] op;

    assign command = close_next | flush_request | start_request;
    assign op = close_next ? OP_CLOSE : flush_request ? OP_FLUSH : OP_START;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 4'b0;
        end else begin
            cmd_valid <= {4{command}};
        end
    end

    always @(posedge clk) begin
        cmd_op <= {4{op}};
        cmd_buffer <= {4{close_next_buffer}};
        cmd_tag <= {4{close_next_tag}};
    end

    assign close = close_next;
    assign close_tag = close_next_tag;
    assign close_records = close_next_records;

endmodule
