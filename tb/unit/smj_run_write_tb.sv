// ----------------------------------------------------------------------------
// smj_run_write_tb.sv  Packing, addresses and commits of the run writer
// ----------------------------------------------------------------------------
module smj_run_write_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         rst_n;
    logic         port_rst_n;
    logic         job_start;
    logic [31:5]  run_base;
    logic [3:0]   run_valid;
    logic [255:0] run_data;
    logic [3:0]   run_last;
    wire  [3:0]   run_credit;
    logic [3:0]   slot_push;
    logic [31:0]  slot_number;
    logic [3:0]   slot_side;
    wire  [3:0]   slot_full;
    wire          rw_valid;
    logic         rw_ready;
    wire  [31:0]  rw_addr;
    wire  [255:0] rw_data;
    wire          rw_last;
    wire          commit_valid;
    logic         commit_ready;
    wire  [1:0]   commit_lane;
    wire  [7:0]   commit_slot;
    wire  [8:0]   commit_count;
    wire          commit_side;
    wire  [31:0]  commit_min_key;
    wire  [31:0]  commit_max_key;
    wire          idle;

    always #5 clk = ~clk;

    smj_run_write dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .port_rst_n     (port_rst_n),
        .scan_en        (1'b0),
        .job_start      (job_start),
        .run_base       (run_base),
        .run_valid      (run_valid),
        .run_data       (run_data),
        .run_last       (run_last),
        .run_credit     (run_credit),
        .slot_push      (slot_push),
        .slot_number    (slot_number),
        .slot_side      (slot_side),
        .slot_full      (slot_full),
        .rw_valid       (rw_valid),
        .rw_ready       (rw_ready),
        .rw_addr        (rw_addr),
        .rw_data        (rw_data),
        .rw_last        (rw_last),
        .commit_valid   (commit_valid),
        .commit_ready   (commit_ready),
        .commit_lane    (commit_lane),
        .commit_slot    (commit_slot),
        .commit_count   (commit_count),
        .commit_side    (commit_side),
        .commit_min_key (commit_min_key),
        .commit_max_key (commit_max_key),
        .idle           (idle)
    );

    int errors = 0;
    int cycle  = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    typedef struct {
        int          lane;
        int          slot;
        logic        side;
        int          count;
        logic [63:0] tuple [256];
        int          next_beat;
    } run_t;

    typedef struct {
        int          lane;
        int          slot;
        logic        side;
        int          count;
        logic [31:0] min_key;
        logic [31:0] max_key;
    } commit_t;

    typedef struct {
        logic [63:0] data;
        logic        last;
    } item_t;

    run_t    runs_by_slot [int];
    run_t    planned [4][$];
    item_t   to_send [4][$];
    commit_t expected_commits [$];
    int      next_slot = 0;
    int      runs_pushed = 0;
    int      runs_committed = 0;
    int      beats_written = 0;
    int      first_beat = 0;
    int      last_beat = 0;
    logic [31:5] job_base;

    function automatic int pick_length();
        int choice = $urandom_range(9);
        case (choice)
            0: return 1;
            1: return 2 + $urandom_range(3);
            2: return 256;
            3: return 255;
            4: return 4 * (1 + $urandom_range(10));
            default: return 1 + $urandom_range(255);
        endcase
    endfunction

    function automatic void plan_run(int lane, int length);
        run_t run;
        logic [31:0] key;
        run.lane      = lane;
        run.side      = 1'($urandom);
        run.count     = length;
        run.next_beat = 0;
        key = $urandom_range(1000);
        for (int t = 0; t < length; t++) begin
            key = key + $urandom_range(3);
            run.tuple[t] = {key, 32'($urandom)};
        end
        planned[lane].push_back(run);
    endfunction

    // ------------------------------------------------------------------------
    // Lane models
    // ------------------------------------------------------------------------
    int send_percent = 100;
    int push_ahead   = 3;
    int in_flight [4];
    logic [3:0] credit_q;
    int credits [4];

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!rst_n) begin
                credit_q[k]  <= 1'b0;
                credits[k]   = 8;
                run_valid[k] <= 1'b0;
                slot_push[k] <= 1'b0;
                in_flight[k] = 0;
            end else begin
                int  available;
                logic send;

                // slot push ahead of the run
                slot_push[k] <= 1'b0;
                if (planned[k].size() > 0 && !slot_full[k] && in_flight[k] < push_ahead) begin
                    run_t run;
                    run = planned[k].pop_front();
                    run.slot = next_slot % 256;
                    next_slot++;
                    if (runs_by_slot.exists(run.slot)) fail($sformatf("test reuses slot %0d", run.slot));
                    runs_by_slot[run.slot] = run;
                    slot_push[k]             <= 1'b1;
                    slot_number[8*k +: 8]    <= run.slot[7:0];
                    slot_side[k]             <= run.side;
                    for (int t = 0; t < run.count; t++) to_send[k].push_back('{run.tuple[t], t == run.count - 1});
                    in_flight[k]++;
                    runs_pushed++;
                end

                // run_ port with credits
                credit_q[k] <= run_credit[k];
                available = credits[k] + credit_q[k];
                send = (to_send[k].size() > 0) && (available > 0) && ($urandom_range(99) < send_percent);
                run_valid[k] <= send;
                if (send) begin
                    item_t item;
                    item = to_send[k].pop_front();
                    run_data[64*k +: 64] <= item.data;
                    run_last[k]          <= item.last;
                end
                credits[k] = available - send;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fabric and scheduler models
    // ------------------------------------------------------------------------
    int ready_percent  = 100;
    int commit_percent = 100;
    logic         held_valid = 1'b0;
    logic [255:0] held_data;
    logic [31:0]  held_addr;
    logic         held_last;

    always @(posedge clk) begin
        if (rst_n && port_rst_n) begin
            // a beat that was not taken must not change
            if (held_valid && (!rw_valid || rw_data !== held_data || rw_addr !== held_addr || rw_last !== held_last))
                fail("rw_ beat changed before it was taken");
            held_valid <= rw_valid && !rw_ready;
            held_data  <= rw_data;
            held_addr  <= rw_addr;
            held_last  <= rw_last;

            if (rw_valid && rw_ready) begin
                int offset;
                int slot;
                int beat;
                offset = int'(rw_addr - {job_base, 5'd0});
                slot   = offset / 2048;
                beat   = (offset % 2048) / 32;
                if (rw_addr[4:0] != 0) fail("rw_addr not beat aligned");
                if (beats_written == 0) first_beat = cycle;
                last_beat = cycle;
                beats_written++;
                if (!runs_by_slot.exists(slot)) begin
                    fail($sformatf("beat for slot %0d, which has no run in flight", slot));
                end else begin
                    run_t run;
                    int   beats;
                    run   = runs_by_slot[slot];
                    beats = (run.count + 3) / 4;
                    if (beat != run.next_beat) fail($sformatf("slot %0d beat %0d, expected %0d", slot, beat, run.next_beat));
                    for (int t = 0; t < 4; t++) begin
                        if (4 * beat + t < run.count && rw_data[64*t +: 64] !== run.tuple[4*beat+t])
                            fail($sformatf("slot %0d beat %0d tuple %0d wrong", slot, beat, t));
                    end
                    if (rw_last !== (beat == beats - 1)) fail($sformatf("slot %0d beat %0d rw_last %0d", slot, beat, rw_last));
                    runs_by_slot[slot].next_beat = beat + 1;
                    if (rw_last) begin
                        expected_commits.push_back('{run.lane, slot, run.side, run.count,
                                                     run.tuple[0][63:32], run.tuple[run.count-1][63:32]});
                        runs_by_slot.delete(slot);
                    end
                end
            end

            if (commit_valid && commit_ready) begin
                if (expected_commits.size() == 0) begin
                    fail("commit before the last beat was taken");
                end else begin
                    commit_t want;
                    want = expected_commits.pop_front();
                    if (commit_lane != want.lane || commit_slot != want.slot || commit_side != want.side
                        || commit_count != want.count || commit_min_key != want.min_key
                        || commit_max_key != want.max_key)
                        fail($sformatf("commit lane %0d slot %0d side %0d count %0d min %h max %h, expected %0d %0d %0d %0d %h %h",
                                       commit_lane, commit_slot, commit_side, commit_count, commit_min_key,
                                       commit_max_key, want.lane, want.slot, want.side, want.count,
                                       want.min_key, want.max_key));
                    in_flight[want.lane]--;
                    runs_committed++;
                end
            end
        end else begin
            held_valid <= 1'b0;
        end
    end

    always @(negedge clk) begin
        rw_ready     <= ($urandom_range(99) < ready_percent);
        commit_ready <= ($urandom_range(99) < commit_percent);
    end

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------
    task automatic run_job(input string name, input int runs_per_lane, input bit full_length);
        int wait_cycles = 0;
        int target;
        @(negedge clk);
        run_base  = 27'($urandom);
        job_base  = run_base;
        job_start = 1'b1;
        @(negedge clk);
        job_start = 1'b0;
        run_base  = 27'($urandom);
        beats_written = 0;
        target = runs_committed + 4 * runs_per_lane;
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < runs_per_lane; r++) plan_run(k, full_length ? 256 : pick_length());
        end
        while ((runs_committed < target || !idle) && wait_cycles < 200000) begin
            @(negedge clk);
            wait_cycles++;
        end
        if (runs_committed != target) fail($sformatf("%s: %0d runs committed of %0d", name, runs_committed, target));
        if (!idle) fail($sformatf("%s: not idle at the end", name));
        $display("job %-22s runs %4d  beats %6d  cycles %6d", name, 4 * runs_per_lane, beats_written,
                 last_beat - first_beat + 1);
    endtask

    initial begin
        rst_n        = 1'b0;
        port_rst_n   = 1'b0;
        job_start    = 1'b0;
        run_base     = '0;
        slot_number  = '0;
        slot_side    = '0;
        run_data     = '0;
        run_last     = '0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        port_rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // four lanes at one tuple per cycle need one beat per cycle
        push_ahead = 3;
        run_job("full rate", 8, 1);
        $display("RATE run write %.3f beats per cycle (%0d beats in %0d cycles)",
                 real'(beats_written) / real'(last_beat - first_beat + 1), beats_written,
                 last_beat - first_beat + 1);
        if (real'(beats_written) / real'(last_beat - first_beat + 1) < 0.98)
            fail("run write did not sustain one beat per cycle");

        for (int j = 0; j < 10; j++) begin
            send_percent   = (j % 3 == 0) ? 100 : 30 + 10 * j;
            ready_percent  = (j % 2 == 0) ? 100 : 25 + 10 * j;
            commit_percent = (j % 4 == 1) ? 5 : 80;
            push_ahead     = 1 + j % 6;
            run_job($sformatf("random %0d", j), 12, 0);
        end

        // port reset falls one cycle ahead of the logic reset
        ready_percent  = 0;
        send_percent   = 100;
        commit_percent = 100;
        plan_run(0, 40);
        repeat (30) @(negedge clk);
        if (!rw_valid) fail("no beat offered while rw_ready is low");
        port_rst_n = 1'b0;
        @(negedge clk);
        if (rw_valid) fail("rw_valid high after port_rst_n fell");
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        for (int k = 0; k < 4; k++) begin
            planned[k].delete();
            to_send[k].delete();
        end
        runs_by_slot.delete();
        expected_commits.delete();
        rst_n = 1'b1;
        @(negedge clk);
        if (rw_valid) fail("rw_valid high before port_rst_n rose");
        port_rst_n = 1'b1;
        ready_percent = 70;
        run_job("after reset", 6, 0);

        if (errors == 0) begin
            $display("BENCH PASS smj_run_write (%0d runs committed)", runs_committed);
        end else begin
            $display("BENCH FAIL smj_run_write (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("BENCH FAIL smj_run_write (timeout)");
        $finish;
    end

endmodule
