// Reserve of granted chunks for new-chunk words.
// From START the slice asks for chunks one pulse at a time until held and
// requested chunks make four, and every chunk taken by the walker asks for one
// more on the same edge. FLUSH drops the held chunks and the count of requests, and grants are
// ignored until the next START.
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
    wire [3:0] kept = {1'b0, count} + {1'b0, requested} - {3'd0, take};
    wire request = active & (kept < DEPTH);

    // A grant in the port register counts as held, since its tile reaches
    // the word stage after the chunk is written.
    assign available = count + {2'd0, accept};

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
            requested <= requested + {2'd0, request} - {2'd0, accept};
            count <= count + {2'd0, accept} - {2'd0, take};
            if (accept)
                write_pointer <= write_pointer + 2'd1;
            if (take)
                read_pointer <= read_pointer + 2'd1;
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

    assign chunk = entries[22 * read_pointer +: 22];

endmodule
