// Reserve of granted chunks for new-chunk words.
// From START the slice asks for chunks one pulse at a time until held and
// requested chunks make four, and every chunk the walker takes asks for one
// more on the same edge. A grant in the port register can be taken at once, so
// a chunk goes round in four cycles. FLUSH drops the held chunks and the count
// of requests, and grants are ignored until the next START.
module slice_reserve (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start,
    input  wire        flush,
    input  wire        grant,
    input  wire [21:0] grant_index,
    input  wire        take,
    output reg         chunk_req,
    output wire [2:0]  available,
    output wire [2:0]  expected,
    output wire        present,
    output wire [21:0] chunk
);

    localparam DEPTH = 4;

    reg        active;
    reg [2:0]  count;
    reg [2:0]  requested;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    wire [22 * DEPTH - 1:0] entries;

    wire accept = grant & active & (requested != 3'd0);
    wire held = count != 3'd0;

    assign available = count + {2'd0, accept};
    assign expected = count + requested;
    assign present = held | accept;

    // take comes late from the head read, so it only selects between next
    // states formed without it. A take always leaves room for a request.
    wire request_kept = active & (expected < DEPTH);
    wire request = take ? active : request_kept;
    wire [2:0] requested_taken = requested + {2'd0, active} - {2'd0, accept};
    wire [2:0] requested_kept = requested + {2'd0, request_kept} - {2'd0, accept};
    wire [2:0] count_kept = count + {2'd0, accept};
    wire [2:0] count_taken = count_kept - 3'd1;
    wire [1:0] read_next = read_pointer + 2'd1;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            active <= 1'b0;
            chunk_req <= 1'b0;
            requested <= 3'd0;
            count <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            if (start)
                active <= 1'b1;
            chunk_req <= request;
            requested <= take ? requested_taken : requested_kept;
            count <= take ? count_taken : count_kept;
            if (accept)
                write_pointer <= write_pointer + 2'd1;
            if (take)
                read_pointer <= read_next;
        end
    end

    // Chunk entries
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : reserve_slot
            wire slot_clock;
            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (accept & (write_pointer == slot)),
                .test_enable (test_mode),
                .gclk        (slot_clock)
            );

            reg [21:0] value;
            always @(posedge slot_clock)
                value <= grant_index;

            assign entries[22 * slot +: 22] = value;
        end
    endgenerate

    assign chunk = held ? entries[22 * read_pointer +: 22] : grant_index;

endmodule
