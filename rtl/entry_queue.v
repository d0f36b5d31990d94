// Entry queue of 512 words in two single-port banks, even words in u_queue0
// and odd words in u_queue1. Pushed words wait in a write buffer and are read
// ahead into a prefetch buffer, so that a bank wanted by both sides serves the
// read and the write goes one cycle later, after which the two pointers stay on
// different banks and one push and one pop go through every cycle. A word pushed
// while nothing waits in the banks or on the way to the prefetch buffer goes
// straight into the prefetch buffer.
module entry_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        push_valid,
    input  wire [63:0] push_data,
    output wire        push_ready,
    output wire        pop_valid,
    output wire [63:0] pop_data,
    input  wire        pop_ready,
    output wire        empty,
    output reg  [9:0]  count
);

    localparam BUFFER_DEPTH = 4;

    wire push_taken = push_valid & push_ready;
    wire pop_taken = pop_valid & pop_ready;

    // Write buffer
    reg  [1:0] write_buffer_in;
    reg  [1:0] write_buffer_out;
    reg  [2:0] write_buffer_count;
    wire [64 * BUFFER_DEPTH - 1:0] write_buffer;

    // Bank pointers, one word a step, bank = bit 0
    reg  [9:0] write_pointer;
    reg  [9:0] read_pointer;
    wire [9:0] stored = write_pointer - read_pointer;

    // Reads in flight and prefetch buffer
    reg        read_issued;
    reg        read_issued_bank;
    reg        read_landing;
    reg        read_landing_bank;
    reg  [1:0] prefetch_in;
    reg  [1:0] prefetch_out;
    reg  [2:0] prefetch_count;
    wire [64 * BUFFER_DEPTH - 1:0] prefetch;

    // Bank choice
    wire [2:0] prefetch_slots = prefetch_count + {2'd0, read_issued} + {2'd0, read_landing};
    wire bypass = push_taken & (write_buffer_count == 3'd0) & (stored == 10'd0) & ~read_issued & ~read_landing
                & (prefetch_count != BUFFER_DEPTH);
    wire buffer_push = push_taken & ~bypass;
    wire prefetch_load = read_landing | bypass;
    wire write_wanted = (write_buffer_count != 3'd0) & ~stored[9];
    wire read_wanted = (stored != 10'd0) & ((prefetch_slots < 3'd4) | pop_taken);
    wire same_bank = write_pointer[0] == read_pointer[0];
    wire write_buffer_full = write_buffer_count == BUFFER_DEPTH;
    wire write_now = write_wanted & ~(read_wanted & same_bank & ~write_buffer_full);
    wire read_now = read_wanted & ~(write_now & same_bank);

    assign push_ready = ~write_buffer_full;

    wire [9:0] count_plus = count + 10'd1;
    wire [9:0] count_minus = count - 10'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_buffer_in <= 2'd0;
            write_buffer_out <= 2'd0;
            write_buffer_count <= 3'd0;
            write_pointer <= 10'd0;
            read_pointer <= 10'd0;
            read_issued <= 1'b0;
            read_landing <= 1'b0;
            prefetch_in <= 2'd0;
            prefetch_out <= 2'd0;
            prefetch_count <= 3'd0;
            count <= 10'd0;
        end else begin
            if (buffer_push)
                write_buffer_in <= write_buffer_in + 2'd1;
            if (write_now) begin
                write_buffer_out <= write_buffer_out + 2'd1;
                write_pointer <= write_pointer + 10'd1;
            end
            write_buffer_count <= write_buffer_count + {2'd0, buffer_push} - {2'd0, write_now};
            if (read_now)
                read_pointer <= read_pointer + 10'd1;
            read_issued <= read_now;
            read_landing <= read_issued;
            if (prefetch_load)
                prefetch_in <= prefetch_in + 2'd1;
            if (pop_taken)
                prefetch_out <= prefetch_out + 2'd1;
            prefetch_count <= prefetch_count + {2'd0, prefetch_load} - {2'd0, pop_taken};
            if (push_taken & ~pop_taken)
                count <= count_plus;
            else if (pop_taken & ~push_taken)
                count <= count_minus;
        end
    end

    always @(posedge clk) begin
        read_issued_bank <= read_pointer[0];
        read_landing_bank <= read_issued_bank;
    end

    wire [63:0]  write_word = write_buffer[64 * write_buffer_out +: 64];
    wire [127:0] bank_read_data;
    wire [63:0]  landed_word = read_landing_bank ? bank_read_data[127:64] : bank_read_data[63:0];

    // Buffer entries
    genvar slot;
    generate
        for (slot = 0; slot < BUFFER_DEPTH; slot = slot + 1) begin : buffer_slot
            wire write_buffer_clock;
            clock_gate u_write_buffer_gate (
                .clk         (clk),
                .enable      (buffer_push & (write_buffer_in == slot)),
                .test_enable (test_mode),
                .gclk        (write_buffer_clock)
            );

            reg [63:0] write_entry;
            always @(posedge write_buffer_clock)
                write_entry <= push_data;

            wire prefetch_clock;
            clock_gate u_prefetch_gate (
                .clk         (clk),
                .enable      (prefetch_load & (prefetch_in == slot)),
                .test_enable (test_mode),
                .gclk        (prefetch_clock)
            );

            reg [63:0] prefetch_entry;
            always @(posedge prefetch_clock)
                prefetch_entry <= bypass ? push_data : landed_word;

            assign write_buffer[64 * slot +: 64] = write_entry;
            assign prefetch[64 * slot +: 64] = prefetch_entry;
        end
    endgenerate

    // Bank pin registers
    reg  [1:0]   pin_enable;
    reg  [1:0]   pin_write;
    reg  [15:0]  pin_address;
    wire [127:0] pin_data;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : bank_port
            wire write_here = write_now & (write_pointer[0] == bank);
            wire read_here = read_now & (read_pointer[0] == bank);

            always @(posedge clk) begin
                if (!rst_n) begin
                    pin_enable[bank] <= 1'b0;
                    pin_write[bank] <= 1'b0;
                end else begin
                    pin_enable[bank] <= write_here | read_here;
                    pin_write[bank] <= write_here;
                end
            end

            always @(posedge clk) begin
                if (write_here)
                    pin_address[8 * bank +: 8] <= write_pointer[8:1];
                else
                    pin_address[8 * bank +: 8] <= read_pointer[8:1];
            end

            wire data_clock;
            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (write_here),
                .test_enable (test_mode),
                .gclk        (data_clock)
            );

            reg [63:0] data;
            always @(posedge data_clock)
                data <= write_word;

            assign pin_data[64 * bank +: 64] = data;
        end
    endgenerate

    // Banks
    queue_ram u_queue0 (
        .clk   (clk),
        .ce    (pin_enable[0]),
        .we    (pin_write[0]),
        .addr  (pin_address[7:0]),
        .wdata (pin_data[63:0]),
        .rdata (bank_read_data[63:0])
    );

    queue_ram u_queue1 (
        .clk   (clk),
        .ce    (pin_enable[1]),
        .we    (pin_write[1]),
        .addr  (pin_address[15:8]),
        .wdata (pin_data[127:64]),
        .rdata (bank_read_data[127:64])
    );

    assign pop_valid = prefetch_count != 3'd0;
    assign pop_data = prefetch[64 * prefetch_out +: 64];
    assign empty = count == 10'd0;

endmodule
