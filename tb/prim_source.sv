// Clip-and-cull side of the primitive link: sends case frames and watches prim_ready
module prim_source (
    input  logic         clk,
    input  logic         rst_n,
    output logic         prim_valid,
    output logic         prim_end,
    output logic [255:0] prim_data,
    input  logic         prim_ready
);
    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    // prim_ready as it stood before each rising edge
    logic prim_ready_seen = 0;

    always @(negedge clk)
        prim_ready_seen <= prim_ready;

    localparam int INIT_CYCLES = 256;

    // Settings the tests change
    int extra_gap_max = 0;
    int extra_gap_percent = 0;
    bit hold_first_offer = 0;
    bit idle_noise = 0;

    // The first transfer of a run waits here while hold_first_offer is set
    bit holding_offer = 0;

    // Markers accepted while the record before them still had coverage steps to go
    longint record_accept = -1;
    int record_steps = 0;
    int markers_behind_steps = 0;
    longint longest_marker_wait = 0;

    longint accepted = 0;
    longint last_accept = -1;
    int offering_run = -1;

    logic [15:0] reset_history = '1;
    bit judging = 0;
    int since_release = 0;

    initial begin
        prim_valid = 1'b0;
        prim_end = 1'b0;
        prim_data = '0;
    end

    // Coverage steps of a record: aligned rows of four tiles in its box
    function automatic int steps_of(logic [255:0] record);
        int tx_min = int'(record[5:0]);
        int tx_max = int'(record[11:6]);
        int ty_min = int'(record[17:12]);
        int ty_max = int'(record[23:18]);
        if (tx_min > tx_max || ty_min > ty_max)
            return 1;
        return (tx_max / 4 - tx_min / 4 + 1) * (ty_max - ty_min + 1);
    endfunction

    // Random payload on the idle link, which the binner must ignore
    function automatic void drive_idle();
        prim_end <= 1'($urandom_range(1));
        prim_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic void accept(int id, int index, logic [63:0] control);
        longint now = longint'(cycle);
        accepted++;
        last_accept = now;
        if (control[0] && record_accept >= 0 && now < record_accept + record_steps) begin
            markers_behind_steps++;
            if (record_accept + record_steps - now > longest_marker_wait)
                longest_marker_wait = record_accept + record_steps - now;
        end
        if (!control[0]) begin
            record_accept = now;
            record_steps = steps_of(transfer_data(runs[id].frame, index));
        end
        if (runs[id].first_accept < 0) begin
            for (int earlier = 0; earlier < id; earlier++)
                if (runs[earlier].state == RUN_SENDING || runs[earlier].state == RUN_ENDING)
                    fail($sformatf("first transfer of frame run %0d accepted while run %0d has not ended", id, earlier));
            runs[id].first_accept = now;
        end
        if (control[1])
            probe_accepts.push_back(now);
        if (control[0]) begin
            runs[id].marker_accept = now;
            runs[id].state = RUN_ENDING;
        end
    endfunction

    // Offer every transfer of a run in order; a core reset abandons the rest
    task automatic send_run(input int id, output bit aborted);
        int frame = runs[id].frame;
        aborted = 0;
        offering_run = id;
        for (int index = 0; index < frames[frame].transfer_count && !aborted; index++) begin
            logic [63:0] control = transfer_control(frame, index);
            int gap = int'(control[63:32]);
            if (extra_gap_max > 0 && $urandom_range(99) < extra_gap_percent)
                gap = gap + 1 + $urandom_range(extra_gap_max - 1);
            for (int wait_cycle = 0; wait_cycle < gap; wait_cycle++) begin
                @(posedge clk);
                if (!rst_n) begin
                    aborted = 1;
                    break;
                end
                if (idle_noise)
                    drive_idle();
            end
            while (index == 0 && hold_first_offer && !aborted) begin
                holding_offer = 1;
                @(posedge clk);
                if (!rst_n)
                    aborted = 1;
                else if (idle_noise)
                    drive_idle();
            end
            holding_offer = 0;
            if (aborted)
                break;
            prim_valid <= 1'b1;
            prim_end <= control[0];
            prim_data <= transfer_data(frame, index);
            forever begin
                @(posedge clk);
                if (!rst_n) begin
                    aborted = 1;
                    break;
                end
                if (prim_valid && prim_ready_seen) begin
                    accept(id, index, control);
                    break;
                end
            end
            prim_valid <= 1'b0;
            prim_end <= 1'b0;
            if (idle_noise && !aborted)
                drive_idle();
        end
        offering_run = -1;
    endtask

    // Frames queued by the tests are sent in order by one process
    int send_queue [$];
    bit sent [int];
    bit aborted_runs [int];

    initial begin
        forever begin
            int id;
            bit aborted;
            while (send_queue.size() == 0) begin
                @(posedge clk);
                if (idle_noise && rst_n)
                    drive_idle();
            end
            id = send_queue[0];
            send_run(id, aborted);
            aborted_runs[id] = aborted;
            sent[id] = 1;
            void'(send_queue.pop_front());
        end
    end

    function automatic void queue_run(int id);
        send_queue.push_back(id);
    endfunction

    function automatic bit run_sent(int id);
        return sent.exists(id);
    endfunction

    function automatic bit run_aborted(int id);
        return aborted_runs.exists(id) && aborted_runs[id];
    endfunction

    // Link checks
    always @(posedge clk) begin
        reset_history <= {reset_history[14:0], rst_n};
        if (!judging && reset_history[7:0] == 8'h00)
            judging <= 1;
        if (!rst_n)
            since_release <= 0;
        else if (since_release < INIT_CYCLES + 8)
            since_release <= since_release + 1;

        if (!rst_n && offering_run < 0) begin
            prim_valid <= 1'b0;
            prim_end <= 1'b0;
        end

        if (judging) begin
            if ($isunknown(prim_ready_seen))
                fail("prim_ready unknown after reset");
            if (!reset_history[3] && !reset_history[4] && prim_ready_seen)
                fail("prim_ready high while the core is in reset");
            if (rst_n && reset_history[0] && since_release < INIT_CYCLES && prim_ready_seen)
                fail($sformatf("prim_ready high %0d cycles after core reset, before the head initialisation can have ended",
                               since_release));
        end
    end

endmodule
