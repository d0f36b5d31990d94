// AXI4-Lite register block on the control clock.
// A write needs its address and its data, which may come in either order; it
// takes effect in the cycle after the later of the two and its response
// follows, so one write and one read are in flight at a time. Status, pool
// pointers and error capture are read straight from the core, whose clock is
// synchronous to this one.
module reg_block (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    input  wire [7:0]  s_axil_araddr,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         irq,

    input  wire        frame_done,
    input  wire        pool_empty,
    input  wire        write_error,
    input  wire        frame_active,
    input  wire        init_busy,
    input  wire        init_done,
    input  wire [21:0] live_limit,
    input  wire [21:0] pool_next,
    input  wire [31:0] block_count,
    input  wire [39:6] error_addr,
    input  wire [1:0]  error_resp,

    output reg         enable,
    output reg  [39:9] block_base,
    output reg  [39:6] chunk_base,
    output reg  [39:6] head_base,
    output reg  [21:0] pool_base,
    output reg  [21:0] pool_limit,
    output reg  [3:0]  status_clear,
    output reg         extend_valid,
    output reg  [21:0] extend_value
);

    // Register offsets, as word addresses
    localparam [5:0] CONTROL       = 6'h00;
    localparam [5:0] STATUS        = 6'h01;
    localparam [5:0] IRQ_ENABLE    = 6'h02;
    localparam [5:0] BLOCK_BASE_LO = 6'h04;
    localparam [5:0] BLOCK_BASE_HI = 6'h05;
    localparam [5:0] CHUNK_BASE_LO = 6'h06;
    localparam [5:0] CHUNK_BASE_HI = 6'h07;
    localparam [5:0] HEAD_BASE_LO  = 6'h08;
    localparam [5:0] HEAD_BASE_HI  = 6'h09;
    localparam [5:0] POOL_BASE     = 6'h0A;
    localparam [5:0] POOL_LIMIT    = 6'h0B;
    localparam [5:0] POOL_EXTEND   = 6'h0C;
    localparam [5:0] POOL_NEXT     = 6'h0D;
    localparam [5:0] BLOCK_COUNT   = 6'h0E;
    localparam [5:0] ERROR_ADDR_LO = 6'h0F;
    localparam [5:0] ERROR_ADDR_HI = 6'h10;

    reg  [3:0]  irq_enable;

    reg         write_address_held;
    reg  [5:0]  write_address;
    reg         write_data_held;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;
    reg         read_address_held;
    reg  [5:0]  read_address;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // Register images
    function [31:0] image;
        input [5:0] address;
        begin
            case (address)
                CONTROL:       image = {31'd0, enable};
                STATUS:        image = {22'd0, init_busy, frame_active, 4'd0, init_done, write_error, pool_empty, frame_done};
                IRQ_ENABLE:    image = {28'd0, irq_enable};
                BLOCK_BASE_LO: image = {block_base[31:9], 9'd0};
                BLOCK_BASE_HI: image = {24'd0, block_base[39:32]};
                CHUNK_BASE_LO: image = {chunk_base[31:6], 6'd0};
                CHUNK_BASE_HI: image = {24'd0, chunk_base[39:32]};
                HEAD_BASE_LO:  image = {head_base[31:6], 6'd0};
                HEAD_BASE_HI:  image = {24'd0, head_base[39:32]};
                POOL_BASE:     image = {10'd0, pool_base};
                POOL_LIMIT:    image = {10'd0, pool_limit};
                POOL_EXTEND:   image = {10'd0, live_limit};
                POOL_NEXT:     image = {10'd0, pool_next};
                BLOCK_COUNT:   image = block_count;
                ERROR_ADDR_LO: image = {error_addr[31:6], 6'd0};
                ERROR_ADDR_HI: image = {22'd0, error_resp, error_addr[39:32]};
                default:       image = 32'd0;
            endcase
        end
    endfunction

    // Write handshakes
    wire write_address_taken = s_axil_awvalid & s_axil_awready;
    wire write_data_taken = s_axil_wvalid & s_axil_wready;
    wire write_now = write_address_held & write_data_held;
    wire response_taken = s_axil_bvalid & s_axil_bready;

    wire write_address_held_next = ~write_now & (write_address_held | write_address_taken);
    wire write_data_held_next = ~write_now & (write_data_held | write_data_taken);
    wire response_next = write_now | (s_axil_bvalid & ~response_taken);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            write_address_held <= write_address_held_next;
            write_data_held <= write_data_held_next;
            s_axil_awready <= ~write_address_held_next & ~response_next;
            s_axil_wready <= ~write_data_held_next & ~response_next;
            s_axil_bvalid <= response_next;
        end
    end

    always @(posedge clk) begin
        if (write_address_taken)
            write_address <= s_axil_awaddr[7:2];
        if (write_data_taken) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // Byte-merged write value
    wire [31:0] byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    wire [31:0] old_value = image(write_address);
    wire [31:0] new_value = (old_value & ~byte_mask) | (write_data & byte_mask);

    // Configuration registers
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            irq_enable <= 4'd0;
            block_base <= 31'd0;
            chunk_base <= 34'd0;
            head_base <= 34'd0;
            pool_base <= 22'd0;
            pool_limit <= 22'd0;
            status_clear <= 4'd0;
            extend_valid <= 1'b0;
            extend_value <= 22'd0;
        end else begin
            status_clear <= 4'd0;
            extend_valid <= 1'b0;
            if (write_now) begin
                case (write_address)
                    CONTROL:       enable <= new_value[0];
                    STATUS:        status_clear <= write_data[3:0] & byte_mask[3:0];
                    IRQ_ENABLE:    irq_enable <= new_value[3:0];
                    BLOCK_BASE_LO: block_base[31:9] <= new_value[31:9];
                    BLOCK_BASE_HI: block_base[39:32] <= new_value[7:0];
                    CHUNK_BASE_LO: chunk_base[31:6] <= new_value[31:6];
                    CHUNK_BASE_HI: chunk_base[39:32] <= new_value[7:0];
                    HEAD_BASE_LO:  head_base[31:6] <= new_value[31:6];
                    HEAD_BASE_HI:  head_base[39:32] <= new_value[7:0];
                    POOL_BASE:     pool_base <= new_value[21:0];
                    POOL_LIMIT:    pool_limit <= new_value[21:0];
                    POOL_EXTEND: begin
                        extend_valid <= 1'b1;
                        extend_value <= new_value[21:0];
                    end
                    default: ;
                endcase
            end
        end
    end

    // Read handshakes
    wire read_address_taken = s_axil_arvalid & s_axil_arready;
    wire read_data_taken = s_axil_rvalid & s_axil_rready;
    wire read_data_next = read_address_held | (s_axil_rvalid & ~read_data_taken);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_address_held <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            read_address_held <= read_address_taken;
            s_axil_arready <= ~read_address_taken & ~read_data_next;
            s_axil_rvalid <= read_data_next;
        end
    end

    always @(posedge clk) begin
        if (read_address_taken)
            read_address <= s_axil_araddr[7:2];
        if (read_address_held)
            s_axil_rdata <= image(read_address);
    end

    // Interrupt
    always @(posedge clk) begin
        if (!rst_n)
            irq <= 1'b0;
        else
            irq <= |({init_done, write_error, pool_empty, frame_done} & irq_enable);
    end

endmodule
