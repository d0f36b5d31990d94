// Host bridge side of the register port: AXI4-Lite reads and writes on ctrl_clk
module axil_host (
    input  logic        ctrl_clk,
    input  logic        ctrl_rst_n,
    output logic        awvalid,
    input  logic        awready,
    output logic [7:0]  awaddr,
    output logic        wvalid,
    input  logic        wready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    input  logic        bvalid,
    output logic        bready,
    input  logic [1:0]  bresp,
    output logic        arvalid,
    input  logic        arready,
    output logic [7:0]  araddr,
    input  logic        rvalid,
    output logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        irq
);
    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    // The binner's outputs as they stood before each rising edge
    logic        awready_seen = 0;
    logic        wready_seen = 0;
    logic        bvalid_seen = 0;
    logic [1:0]  bresp_seen = '0;
    logic        arready_seen = 0;
    logic        rvalid_seen = 0;
    logic [31:0] rdata_seen = '0;
    logic [1:0]  rresp_seen = '0;
    logic        irq_seen = 0;

    always @(negedge ctrl_clk) begin
        awready_seen <= awready;
        wready_seen <= wready;
        bvalid_seen <= bvalid;
        bresp_seen <= bresp;
        arready_seen <= arready;
        rvalid_seen <= rvalid;
        rdata_seen <= rdata;
        rresp_seen <= rresp;
        irq_seen <= irq;
    end

    localparam int ACCESS_LIMIT = 400;

    // Settings the tests change
    bit random_timing = 0;
    bit hold_response = 0;

    // Waits before a write's address and data, and before its response is taken, in ctrl_clk
    // cycles, when not negative
    int address_wait_set = -1;
    int data_wait_set = -1;
    int response_wait_set = -1;

    bit write_busy = 0;
    bit read_busy = 0;
    longint writes_done = 0;
    longint reads_done = 0;

    logic [15:0] reset_history = '1;
    bit judging = 0;

    initial begin
        awvalid = 1'b0;
        awaddr = '0;
        wvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        bready = 1'b0;
        arvalid = 1'b0;
        araddr = '0;
        rready = 1'b0;
    end

    function automatic int pick_delay();
        return random_timing ? ($urandom_range(3) == 0 ? int'($urandom_range(6)) : int'($urandom_range(1))) : 0;
    endfunction

    // A write, with address and data in either order; ok is 0 when a control reset cut it
    task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit ok);
        int address_wait;
        int data_wait;
        int response_wait;
        bit address_done = 0;
        bit data_done = 0;
        int count = 0;
        while (write_busy)
            @(posedge ctrl_clk);
        write_busy = 1;
        ok = 1;
        address_wait = address_wait_set >= 0 ? address_wait_set : pick_delay();
        data_wait = data_wait_set >= 0 ? data_wait_set : pick_delay();
        response_wait = response_wait_set >= 0 ? response_wait_set : pick_delay();
        awaddr <= address;
        wdata <= data;
        wstrb <= strobe;
        while (!(address_done && data_done)) begin
            awvalid <= !address_done && address_wait == 0;
            wvalid <= !data_done && data_wait == 0;
            @(posedge ctrl_clk);
            if (!ctrl_rst_n) begin
                ok = 0;
                break;
            end
            if (awvalid && awready_seen)
                address_done = 1;
            if (wvalid && wready_seen)
                data_done = 1;
            if (address_wait > 0)
                address_wait--;
            if (data_wait > 0)
                data_wait--;
            if (++count > ACCESS_LIMIT) begin
                fail($sformatf("register write to %h not accepted", address));
                ok = 0;
                break;
            end
        end
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        if (ok) begin
            while (1) begin
                bready <= response_wait == 0 && !hold_response;
                @(posedge ctrl_clk);
                if (!ctrl_rst_n) begin
                    ok = 0;
                    break;
                end
                if (bvalid_seen && bready) begin
                    if (bresp_seen != 2'b00)
                        fail($sformatf("register write to %h answered with BRESP %0d", address, bresp_seen));
                    break;
                end
                if (response_wait > 0)
                    response_wait--;
                if (++count > ACCESS_LIMIT) begin
                    fail($sformatf("register write to %h never answered", address));
                    ok = 0;
                    break;
                end
            end
            bready <= 1'b0;
        end
        if (ok)
            writes_done++;
        write_busy = 0;
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data, output bit ok);
        int address_wait;
        int response_wait;
        int count = 0;
        while (read_busy)
            @(posedge ctrl_clk);
        read_busy = 1;
        ok = 1;
        data = '0;
        address_wait = pick_delay();
        response_wait = pick_delay();
        araddr <= address;
        while (1) begin
            arvalid <= address_wait == 0;
            @(posedge ctrl_clk);
            if (!ctrl_rst_n) begin
                ok = 0;
                break;
            end
            if (arvalid && arready_seen)
                break;
            if (address_wait > 0)
                address_wait--;
            if (++count > ACCESS_LIMIT) begin
                fail($sformatf("register read of %h not accepted", address));
                ok = 0;
                break;
            end
        end
        arvalid <= 1'b0;
        if (ok) begin
            while (1) begin
                rready <= response_wait == 0 && !hold_response;
                @(posedge ctrl_clk);
                if (!ctrl_rst_n) begin
                    ok = 0;
                    break;
                end
                if (rvalid_seen && rready) begin
                    data = rdata_seen;
                    if (rresp_seen != 2'b00)
                        fail($sformatf("register read of %h answered with RRESP %0d", address, rresp_seen));
                    break;
                end
                if (response_wait > 0)
                    response_wait--;
                if (++count > ACCESS_LIMIT) begin
                    fail($sformatf("register read of %h never answered", address));
                    ok = 0;
                    break;
                end
            end
            rready <= 1'b0;
        end
        if (ok)
            reads_done++;
        read_busy = 0;
    endtask

    // Port checks, with the handshakes counted from the ports alone. They run at the falling
    // edge, where the host's own outputs and the binner's are both settled for the next edge.
    logic        last_bvalid = 0;
    logic        last_bready = 0;
    logic        last_rvalid = 0;
    logic        last_rready = 0;
    logic [31:0] last_rdata = '0;
    longint      address_taken = 0;
    longint      data_taken = 0;
    longint      responses_taken = 0;
    longint      reads_taken = 0;
    longint      read_data_taken = 0;

    always @(negedge ctrl_clk) begin
        longint writes_owed;
        reset_history <= {reset_history[14:0], ctrl_rst_n};
        if (!judging && reset_history[7:0] == 8'h00)
            judging <= 1;
        writes_owed = (address_taken < data_taken ? address_taken : data_taken) - responses_taken;

        if (judging) begin
            if ($isunknown({awready, wready, bvalid, arready, rvalid, irq}))
                fail("AXI4-Lite ready, valid or irq unknown after reset");
            // The readies and irq are 0 from the fifth edge of the reset, the valids from
            // its first edge, which the bench's reset monitor holds
            if (!reset_history[3] && !reset_history[4] && (awready || wready || arready || irq))
                fail("AXI4-Lite ready or irq high while the control domain is in reset");
            if (ctrl_rst_n && reset_history[3:0] == 4'hF) begin
                if (bvalid && writes_owed <= 0)
                    fail("s_axil_bvalid with no write owed a response");
                if (rvalid && reads_taken <= read_data_taken)
                    fail("s_axil_rvalid with no read owed data");
                if (last_bvalid && !last_bready && !bvalid)
                    fail("s_axil_bvalid dropped before s_axil_bready");
                if (last_rvalid && !last_rready && (!rvalid || rdata !== last_rdata))
                    fail("s_axil_rvalid dropped or s_axil_rdata changed before s_axil_rready");
            end
        end

        if (!ctrl_rst_n) begin
            awvalid <= 1'b0;
            wvalid <= 1'b0;
            bready <= 1'b0;
            arvalid <= 1'b0;
            rready <= 1'b0;
            address_taken = 0;
            data_taken = 0;
            responses_taken = 0;
            reads_taken = 0;
            read_data_taken = 0;
        end else begin
            if (awvalid && awready)
                address_taken++;
            if (wvalid && wready)
                data_taken++;
            if (bvalid && bready)
                responses_taken++;
            if (arvalid && arready)
                reads_taken++;
            if (rvalid && rready)
                read_data_taken++;
        end
        last_bvalid <= bvalid;
        last_bready <= bready;
        last_rvalid <= rvalid;
        last_rready <= rready;
        last_rdata <= rdata;
    end

endmodule
