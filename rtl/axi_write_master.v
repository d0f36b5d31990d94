// AXI4 write master: every block beat and every queue word is one single-beat write.
// Block beats are read from the staging macros, one read request a cycle while a
// landing slot is free, and each read goes straight to the W register when it lands
// or waits in a three-entry beat buffer. Queue words are formatted into writes in two
// stages and fill the cycles between block beats. AW and W of a write are loaded
// together and handshaken apart, and the next write loads once both are taken.
// The AW and W registers have no clock gate and hold while their channel waits on
// the live ready, so the fabric's late inputs reach no clock-gate enable.
module axi_write_master (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    output reg          m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output reg          m_axi_wvalid,
    input  wire         m_axi_wready,
    output reg  [511:0] m_axi_wdata,
    output wire [63:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    input  wire         m_axi_bvalid,
    output reg          m_axi_bready,
    input  wire [1:0]   m_axi_bresp,

    input  wire         block_ready,
    input  wire [2:0]   block_ready_tag,
    input  wire [4:0]   block_ready_records,
    input  wire [39:9]  block_ready_addr,

    output reg          stage_read,
    output wire [5:0]   stage_read_addr,
    input  wire         stage_read_grant,
    input  wire [511:0] stage_data,

    output wire [2:0]   lookup_tag,
    input  wire [39:9]  lookup_addr,
    output wire         data_done,
    output wire [2:0]   data_done_tag,

    input  wire         pop_valid,
    input  wire [63:0]  pop_data,
    output wire         pop_ready,
    output reg          word_pop,
    output reg  [2:0]   word_pop_tag,

    input  wire [39:6]  chunk_base,
    input  wire [39:6]  head_base,

    output reg  [4:0]   outstanding,
    output wire         idle,
    output reg          write_error_set,
    output reg  [39:6]  error_addr_set,
    output reg  [1:0]   error_resp_set
);

    // Single beats of 64 bytes, incrementing, always last
    assign m_axi_awlen = 8'd0;
    assign m_axi_awsize = 3'd6;
    assign m_axi_awburst = 2'd1;
    assign m_axi_wlast = 1'b1;

    reg  [39:6] write_address;
    reg  [7:0]  write_lanes;

    assign m_axi_awaddr = {write_address, 6'd0};
    assign m_axi_wstrb = {{8{write_lanes[7]}}, {8{write_lanes[6]}}, {8{write_lanes[5]}}, {8{write_lanes[4]}},
                          {8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};

    // ------------------------------------------------------------------
    // Output handshakes

    reg        landing;
    // The buffer counts and pointers take the last cycle's pushes and pops
    // from flags, so that only these flags wait on the fabric's ready inputs.
    reg        beat_pushed;
    reg        beat_popped;
    reg        word_sent;
    reg  [1:0] beat_count;
    reg  [1:0] word_count;
    wire [1:0] beat_count_now = beat_count + {1'b0, beat_pushed} - {1'b0, beat_popped};
    wire [1:0] word_count_now = word_count - {1'b0, word_sent};

    wire beat_waiting = beat_count_now != 2'd0;
    wire word_waiting = word_count_now != 2'd0;
    wire have_write = beat_waiting | landing | word_waiting;
    // The response is registered before use, because the fabric's inputs
    // arrive late in the cycle and bready never falls outside reset.
    reg        response;
    reg  [1:0] response_code;
    // A loaded write is counted one cycle later, so the count sees no ready
    // input. The limit adds the write loaded last cycle and takes off the
    // registered response and the response taken at this edge, so that a
    // response frees its slot for the write loaded at its own edge.
    reg        loaded;
    wire [4:0] owed_count = outstanding + {4'd0, loaded} - {4'd0, response};
    wire below_limit = (owed_count != 5'd16) | (m_axi_bvalid & m_axi_bready);
    wire [4:0] outstanding_loaded = response ? outstanding : outstanding + 5'd1;
    wire [4:0] outstanding_held = response ? outstanding - 5'd1 : outstanding;

    // The readies enter only through the two holds, which select the AW and W
    // registers and set the one-bit flags here, and the response only through
    // the limit into the load decision. Keep every other register and every
    // clock-gate enable off them, because they arrive 490 ps into the cycle.
    wire address_hold = m_axi_awvalid & ~m_axi_awready;
    wire data_hold = m_axi_wvalid & ~m_axi_wready;
    wire can_load = have_write & below_limit;
    wire load = can_load & ~address_hold & ~data_hold;

    // Source of the next write: buffered beat, landing beat, queue word
    wire send_beat = load & beat_waiting;
    wire send_landing = load & ~beat_waiting & landing;
    wire send_word = load & ~beat_waiting & ~landing;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
            m_axi_wvalid <= 1'b0;
            m_axi_bready <= 1'b0;
            response <= 1'b0;
            loaded <= 1'b0;
            outstanding <= 5'd0;
        end else begin
            response <= m_axi_bvalid & m_axi_bready;
            m_axi_awvalid <= load | address_hold;
            m_axi_wvalid <= load | data_hold;
            m_axi_bready <= 1'b1;
            loaded <= load;
            outstanding <= loaded ? outstanding_loaded : outstanding_held;
        end
    end

    // ------------------------------------------------------------------
    // Block beats: staging read requests

    reg         block_active;
    reg  [2:0]  block_tag;
    reg  [2:0]  beat_index;
    reg  [2:0]  last_beat;
    reg         odd_records;
    reg  [39:9] block_address;

    wire granted = stage_read & stage_read_grant;
    wire final_grant = granted & (beat_index == last_beat);
    wire block_start = ~block_active & block_ready;

    // Landing slots: the request, the beat in flight and the beat buffer. A
    // beat that leaves in this cycle frees its slot only in the next, so the
    // request does not wait on the fabric's ready inputs. Three buffer entries
    // let a read go every cycle while the beats before it still land.
    wire       beat_pop = send_beat;
    wire       beat_push = landing & ~send_landing;
    wire       slot_free = ({1'b0, beat_count_now} + {2'd0, landing} + {2'd0, granted}) < 3'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            block_active <= 1'b0;
            stage_read <= 1'b0;
        end else begin
            if (block_start)
                block_active <= 1'b1;
            else if (final_grant)
                block_active <= 1'b0;
            if (block_start)
                stage_read <= slot_free;
            else
                stage_read <= block_active & ~final_grant & (slot_free | (stage_read & ~granted));
        end
    end

    always @(posedge clk) begin
        if (block_start) begin
            block_tag <= block_ready_tag;
            beat_index <= 3'd0;
            last_beat <= block_ready_records[3:1] - {2'd0, ~block_ready_records[0]};
            odd_records <= block_ready_records[0];
            block_address <= block_ready_addr;
        end else if (granted) begin
            beat_index <= beat_index + 3'd1;
        end
    end

    assign stage_read_addr = {block_tag, beat_index};
    assign data_done = final_grant;
    assign data_done_tag = block_tag;

    // Beat in flight: the macros give its data in the cycle after the grant. Its
    // address is taken with every request, granted or not, which keeps the late
    // grant off the register enables.
    reg  [39:6] landing_address;
    reg         landing_half;

    always @(posedge clk) begin
        if (!rst_n)
            landing <= 1'b0;
        else
            landing <= granted;
    end

    always @(posedge clk) begin
        if (stage_read) begin
            landing_address <= {block_address, beat_index};
            landing_half <= odd_records & (beat_index == last_beat);
        end
    end

    // Beat buffer
    reg  [1:0]   beat_in;
    reg  [1:0]   beat_out;
    wire [1:0]   beat_in_now = !beat_pushed ? beat_in : (beat_in == 2'd2) ? 2'd0 : beat_in + 2'd1;
    wire [1:0]   beat_out_now = !beat_popped ? beat_out : (beat_out == 2'd2) ? 2'd0 : beat_out + 2'd1;
    wire [511:0] beat_data [0:2];
    wire [34:0]  beat_tag [0:2];

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_in <= 2'd0;
            beat_out <= 2'd0;
            beat_count <= 2'd0;
            beat_pushed <= 1'b0;
            beat_popped <= 1'b0;
        end else begin
            beat_in <= beat_in_now;
            beat_out <= beat_out_now;
            beat_count <= beat_count_now;
            beat_pushed <= beat_push;
            beat_popped <= beat_pop;
        end
    end

    // Every landing beat is written into the free slot at beat_in_now, and
    // only beat_pushed says whether it stays there or went to the W register,
    // so the slot gates see no ready input.
    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : beat_slot
            wire slot_clock;
            clock_gate u_beat_gate (
                .clk         (clk),
                .enable      (landing & (beat_in_now == slot)),
                .test_enable (test_mode),
                .gclk        (slot_clock)
            );

            reg [511:0] data;
            reg [34:0]  info;
            always @(posedge slot_clock) begin
                data <= stage_data;
                info <= {landing_half, landing_address};
            end

            assign beat_data[slot] = data;
            assign beat_tag[slot] = info;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Queue words: stage 1 holds the word, stage 2 the formatted write

    reg         word_held;
    reg  [63:0] word;

    wire word_advance = word_held & (word_count_now != 2'd2);
    assign pop_ready = ~word_held | word_advance;
    wire word_taken = pop_valid & pop_ready;

    always @(posedge clk) begin
        if (!rst_n)
            word_held <= 1'b0;
        else if (pop_ready)
            word_held <= pop_valid;
    end

    wire word_clock;
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_taken),
        .test_enable (test_mode),
        .gclk        (word_clock)
    );

    always @(posedge word_clock)
        word <= pop_data;

    assign lookup_tag = word[2:0];

    // Word fields
    wire        is_new_chunk = word[63];
    wire        is_head = ~word[63] & word[62];
    wire [21:0] chunk = is_new_chunk ? word[62:41] : word[61:40];
    wire [2:0]  entry_slot = word[39:37];
    wire [21:0] previous_chunk = word[40:19];
    wire [11:0] tile = word[61:50];
    wire [63:0] entry = {8'd0, lookup_addr, 9'd0, word[18:3]};

    wire [39:6] base = is_head ? head_base : chunk_base;
    wire [33:0] offset = is_head ? {25'd0, tile[11:3]} : {12'd0, chunk};
    wire [39:6] word_address = base + offset;
    wire [2:0]  lane = is_head ? tile[2:0] : entry_slot;
    wire [7:0]  word_lanes = is_new_chunk ? 8'b0000_0011 : (8'd1 << lane);
    wire [63:0] low_lane = is_new_chunk ? {42'd0, previous_chunk} : (is_head ? {38'd0, word[25:0]} : entry);
    wire [63:0] high_lane = is_new_chunk ? entry : low_lane;

    always @(posedge clk) begin
        if (!rst_n)
            word_pop <= 1'b0;
        else
            word_pop <= word_advance & ~is_head;
    end

    always @(posedge clk) begin
        if (word_advance)
            word_pop_tag <= word[2:0];
    end

    // Formatted words

    reg          formatted_in;
    reg          formatted_out;
    wire         formatted_out_now = formatted_out ^ word_sent;
    wire [169:0] formatted [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            formatted_in <= 1'b0;
            formatted_out <= 1'b0;
            word_count <= 2'd0;
            word_sent <= 1'b0;
        end else begin
            if (word_advance)
                formatted_in <= ~formatted_in;
            formatted_out <= formatted_out_now;
            word_count <= word_count_now + {1'b0, word_advance};
            word_sent <= send_word;
        end
    end

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : word_slot
            wire slot_clock;
            clock_gate u_formatted_gate (
                .clk         (clk),
                .enable      (word_advance & (formatted_in == slot)),
                .test_enable (test_mode),
                .gclk        (slot_clock)
            );

            reg [169:0] value;
            always @(posedge slot_clock)
                value <= {word_lanes, word_address, high_lane, low_lane};

            assign formatted[slot] = value;
        end
    endgenerate

    // ------------------------------------------------------------------
    // AW and W registers

    wire [511:0] buffered_beat = beat_out_now[1] ? beat_data[2] : beat_out_now[0] ? beat_data[1] : beat_data[0];
    wire [34:0]  buffered_tag = beat_out_now[1] ? beat_tag[2] : beat_out_now[0] ? beat_tag[1] : beat_tag[0];
    wire [169:0] next_word = formatted[formatted_out_now];

    reg  [511:0] next_data;
    reg  [39:6]  next_address;
    reg  [7:0]   next_lanes;
    always @(*) begin
        if (beat_waiting) begin
            next_data = buffered_beat;
            next_address = buffered_tag[33:0];
            next_lanes = buffered_tag[34] ? 8'h0F : 8'hFF;
        end else if (landing) begin
            next_data = stage_data;
            next_address = landing_address;
            next_lanes = landing_half ? 8'h0F : 8'hFF;
        end else begin
            next_data = {4{next_word[127:0]}};
            next_address = next_word[161:128];
            next_lanes = next_word[169:162];
        end
    end

    // Ungated, with the holds as selects. A free channel takes the next
    // write's value at every edge, and the value taken at the load edge is the
    // write presented.
    always @(posedge clk) begin
        if (!address_hold)
            write_address <= next_address;
        if (!data_hold) begin
            m_axi_wdata <= next_data;
            write_lanes <= next_lanes;
        end
    end

    // ------------------------------------------------------------------
    // Addresses of writes owed a response, for the error capture. An address
    // is stored from the AW register in the cycle after its load, well before
    // the registered response to it can arrive.

    reg  [3:0] owed_in;
    reg  [3:0] owed_out;
    wire [33:0] owed [0:15];

    always @(posedge clk) begin
        if (!rst_n) begin
            owed_in <= 4'd0;
            owed_out <= 4'd0;
        end else begin
            if (loaded)
                owed_in <= owed_in + 4'd1;
            if (response)
                owed_out <= owed_out + 4'd1;
        end
    end

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : owed_slot
            wire slot_clock;
            clock_gate u_owed_gate (
                .clk         (clk),
                .enable      (loaded & (owed_in == slot)),
                .test_enable (test_mode),
                .gclk        (slot_clock)
            );

            reg [39:6] address;
            always @(posedge slot_clock)
                address <= write_address;

            assign owed[slot] = address;
        end
    endgenerate

    always @(posedge clk)
        response_code <= m_axi_bresp;

    wire failed = response & (response_code != 2'b00);

    always @(posedge clk) begin
        if (!rst_n)
            write_error_set <= 1'b0;
        else
            write_error_set <= failed;
    end

    always @(posedge clk) begin
        if (failed) begin
            error_addr_set <= owed[owed_out];
            error_resp_set <= response_code;
        end
    end

    assign idle = ~block_active & ~landing & ~beat_waiting & ~word_held & ~word_waiting
                & ~m_axi_awvalid & ~m_axi_wvalid & (outstanding == 5'd0);

endmodule
