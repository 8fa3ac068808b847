// ----------------------------------------------------------------------------
// smj_sched_tb.sv  Self-checking testbench of the run-pair scheduler
// ----------------------------------------------------------------------------
module smj_sched_tb;

    // ========================================================================
    // Clock and device under test
    // ========================================================================
    logic clk;

    initial begin
        clk = 1'b0;
        forever begin
            #5 clk = ~clk;
        end
    end

    logic        rst_n          = 1'b0;
    logic        scan_en        = 1'b0;
    logic        job_start      = 1'b0;
    logic        commit_valid   = 1'b0;
    logic        commit_ready;
    logic [1:0]  commit_lane    = 2'd0;
    logic [7:0]  commit_slot    = 8'd0;
    logic [8:0]  commit_count   = 9'd0;
    logic        commit_side    = 1'b0;
    logic [31:0] commit_min_key = 32'd0;
    logic [31:0] commit_max_key = 32'd0;
    logic [3:0]  req_valid      = 4'b0000;
    logic [3:0]  req_bank       = 4'b0000;
    logic [3:0]  gnt_valid;
    logic [3:0]  gnt_none;
    logic [3:0]  gnt_commit;
    logic        fetch_valid;
    logic [1:0]  fetch_lane;
    logic [7:0]  fetch_slot;
    logic [8:0]  fetch_count;
    logic        idle;
    logic [8:0]  runs_committed;

    smj_sched u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .job_start      (job_start),
        .commit_valid   (commit_valid),
        .commit_ready   (commit_ready),
        .commit_lane    (commit_lane),
        .commit_slot    (commit_slot),
        .commit_count   (commit_count),
        .commit_side    (commit_side),
        .commit_min_key (commit_min_key),
        .commit_max_key (commit_max_key),
        .req_valid      (req_valid),
        .req_bank       (req_bank),
        .gnt_valid      (gnt_valid),
        .gnt_none       (gnt_none),
        .gnt_commit     (gnt_commit),
        .fetch_valid    (fetch_valid),
        .fetch_lane     (fetch_lane),
        .fetch_slot     (fetch_slot),
        .fetch_count    (fetch_count),
        .idle           (idle),
        .runs_committed (runs_committed)
    );

    // ========================================================================
    // Reference model
    // ========================================================================
    // int indices into arrays of 256 runs
    /* verilator lint_off UNUSEDSIGNAL */
    int          cycle;
    int          errors;

    int          run_total;
    logic [1:0]  run_lane   [256];
    logic        run_side   [256];
    logic [31:0] run_min    [256];
    logic [31:0] run_max    [256];
    logic [8:0]  run_count  [256];
    logic        run_bank   [256];
    logic        run_seen   [256];
    int          slot_run   [256];
    logic [7:0]  job_slots  [256];
    bit          granted    [256][256];

    logic        lane_next_bank [4];
    int          lane_runs      [4][$];
    bit          lane_waiting   [4];
    int          lane_run       [4];
    int          lane_req_cycle [4];
    int          lane_delay     [4];
    int          last_grant;

    // result of the last grant per lane, for the directed cases
    int          last_pair      [4];
    int          last_latency   [4];

    int          commit_expect_lane;
    int          commit_expect_run;
    int          commits_taken;

    // coverage
    int          total_grants;
    int          total_nones;
    int          total_skips;
    int          four_request_cycles;
    int          held_commit_cycles;
    int          longest_wait;

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $display("BENCH FAIL (%0d errors)", errors);
            $fatal(1);
        end
    endfunction

    function automatic bit overlaps(int i, int j);
        return run_min[i] <= run_max[j] && run_min[j] <= run_max[i];
    endfunction

    function automatic bit is_candidate(int i, int j);
        return i < j && run_side[i] != run_side[j];
    endfunction

    function automatic void new_job();
        run_total = 0;
        foreach (slot_run[s]) begin
            slot_run[s] = -1;
            job_slots[s] = 8'(s);
        end
        job_slots.shuffle();
        foreach (granted[j, i]) begin
            granted[j][i] = 1'b0;
        end
        foreach (run_seen[r]) begin
            run_seen[r] = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Checks of the outputs after each clock
    // ------------------------------------------------------------------------
    function automatic void check_outputs();
        logic [3:0] commit_expect;
        logic [3:0] granted_lanes;

        commit_expect = (commit_expect_lane >= 0) ? (4'b0001 << commit_expect_lane) : 4'b0000;
        if (gnt_commit !== commit_expect) begin
            fail($sformatf("gnt_commit %b, expected %b", gnt_commit, commit_expect));
        end
        if (commit_expect_lane >= 0) begin
            run_seen[commit_expect_run] = 1'b1;
        end
        commit_expect_lane = -1;

        if ($countones(gnt_valid) > 1) begin
            fail($sformatf("several grants at once: %b", gnt_valid));
        end
        if ((gnt_none & ~gnt_valid) != 4'b0000) begin
            fail("gnt_none without gnt_valid");
        end
        granted_lanes = gnt_valid & ~gnt_none;
        if (fetch_valid != (granted_lanes != 4'b0000)) begin
            fail($sformatf("fetch_valid %b with pair grants %b", fetch_valid, granted_lanes));
        end

        for (int k = 0; k < 4; k++) begin
            if (gnt_valid[k]) begin
                int j;
                int i;

                j = lane_run[k];
                if (!lane_waiting[k]) begin
                    fail($sformatf("grant to lane %0d without a request", k));
                    continue;
                end
                lane_waiting[k] = 1'b0;
                last_latency[k] = cycle - lane_req_cycle[k];
                last_grant      = cycle;
                if (last_latency[k] > longest_wait) begin
                    longest_wait = last_latency[k];
                end

                if (gnt_none[k]) begin
                    total_nones++;
                    last_pair[k]  = -1;
                    lane_delay[k] = $urandom_range(0, 3);
                    if (lane_runs[k].size() != 0 && lane_runs[k][0] == j) begin
                        void'(lane_runs[k].pop_front());
                    end
                    for (int c = 0; c < j; c++) begin
                        if (is_candidate(c, j) && overlaps(c, j) && !granted[j][c]) begin
                            fail($sformatf("none for run %0d while pair (%0d,%0d) is open", j, j, c));
                        end
                    end
                end else begin
                    total_grants++;
                    lane_delay[k] = $urandom_range(0, 12);
                    i = slot_run[fetch_slot];
                    last_pair[k] = i;
                    if (fetch_lane != 2'(k)) begin
                        fail($sformatf("fetch to lane %0d, grant to lane %0d", fetch_lane, k));
                    end
                    if (i < 0) begin
                        fail($sformatf("fetch of slot %0d, which holds no run", fetch_slot));
                    end else if (!is_candidate(i, j)) begin
                        fail($sformatf("pair (%0d,%0d) is no candidate", j, i));
                    end else if (!overlaps(i, j)) begin
                        fail($sformatf("pair (%0d,%0d) granted without overlap", j, i));
                    end else if (granted[j][i]) begin
                        fail($sformatf("pair (%0d,%0d) granted twice", j, i));
                    end else if (fetch_count != run_count[i]) begin
                        fail($sformatf("fetch count %0d for run %0d, expected %0d", fetch_count, i, run_count[i]));
                    end
                    if (i >= 0) begin
                        granted[j][i] = 1'b1;
                    end
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Handshakes, monitor and clock
    // ------------------------------------------------------------------------
    function automatic void start_job();
        job_start = 1'b1;
        new_job();
    endfunction

    function automatic void accept_commit();
        int id;

        id = run_total;
        run_total++;
        run_lane[id]  = commit_lane;
        run_side[id]  = commit_side;
        run_min[id]   = commit_min_key;
        run_max[id]   = commit_max_key;
        run_count[id] = commit_count;
        run_bank[id]  = lane_next_bank[commit_lane];
        lane_next_bank[commit_lane] = ~lane_next_bank[commit_lane];
        slot_run[commit_slot] = id;
        lane_runs[commit_lane].push_back(id);
        commit_expect_lane = int'(commit_lane);
        commit_expect_run  = id;
    endfunction

    // The monitor runs at each rising edge and sees the values from before
    // it, as the registers of the scheduler do.
    initial forever begin
        @(posedge clk);
        cycle++;
        if (rst_n) begin
            check_outputs();
            for (int k = 0; k < 4; k++) begin
                if (req_valid[k]) begin
                    lane_req_cycle[k] = cycle;
                end
            end
            if (req_valid == 4'b1111) begin
                four_request_cycles++;
            end
            if (commit_valid && !commit_ready && !idle) begin
                held_commit_cycles++;
            end
            if (commit_valid && commit_ready) begin
                accept_commit();
                commits_taken++;
            end
        end
    end

    // inputs change at the falling edge
    task automatic tick();
        int taken;

        taken = commits_taken;
        @(negedge clk);
        req_valid = 4'b0000;
        job_start = 1'b0;
        if (commits_taken != taken) begin
            commit_valid = 1'b0;
        end
    endtask

    task automatic ticks(int count);
        repeat (count) begin
            tick();
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus tasks
    // ------------------------------------------------------------------------
    function automatic void drive_commit(int lane, bit side, logic [31:0] min_key, logic [31:0] max_key);
        commit_valid   = 1'b1;
        commit_lane    = 2'(lane);
        commit_side    = side;
        commit_min_key = min_key;
        commit_max_key = max_key;
        commit_count   = 9'($urandom_range(1, 256));
        commit_slot    = job_slots[run_total];
    endfunction

    function automatic void drive_request(int lane, int run);
        if (run_lane[run] != 2'(lane)) begin
            fail($sformatf("testbench asks lane %0d for run %0d of lane %0d", lane, run, run_lane[run]));
        end
        req_valid[lane]    = 1'b1;
        req_bank[lane]     = run_bank[run];
        lane_waiting[lane] = 1'b1;
        lane_run[lane]     = run;
    endfunction

    task automatic commit_run(int lane, bit side, logic [31:0] min_key, logic [31:0] max_key);
        drive_commit(lane, side, min_key, max_key);
        while (commit_valid) begin
            tick();
        end
    endtask

    task automatic wait_grant(int lane);
        int limit;

        limit = 0;
        while (lane_waiting[lane]) begin
            tick();
            limit++;
            if (limit > 2000) begin
                fail($sformatf("lane %0d waits for its grant", lane));
                $display("BENCH FAIL");
                $fatal(1);
            end
        end
    endtask

    task automatic expect_pair(int lane, int pair, int latency, string name);
        if (last_pair[lane] != pair) begin
            fail($sformatf("%s: lane %0d got pair with %0d, expected %0d", name, lane, last_pair[lane], pair));
        end
        if (latency >= 0 && last_latency[lane] != latency) begin
            fail($sformatf("%s: grant %0d cycles after the request, expected %0d", name, last_latency[lane], latency));
        end
    endtask

    task automatic drain();
        int limit;

        limit = 0;
        while (!idle || commit_valid) begin
            tick();
            limit++;
            if (limit > 2000) begin
                fail("scheduler does not become idle");
                break;
            end
        end
        ticks(3);
    endtask

    // ------------------------------------------------------------------------
    // Key ranges, some overlapping and many not
    // ------------------------------------------------------------------------
    function automatic void random_range(output logic [31:0] min_key, output logic [31:0] max_key);
        int unsigned mode;
        longint      low;
        longint      high;

        mode = $urandom_range(0, 99);
        if (mode < 55) begin
            low  = 64'($urandom_range(0, 400000));
            high = low + 64'($urandom_range(0, 12000));
        end else if (mode < 65) begin
            low  = 64'hFFFE_0000 + 64'($urandom_range(0, 120000));
            high = low + 64'($urandom_range(0, 20000));
        end else if (mode < 72) begin
            low  = 64'($urandom_range(0, 400000));
            high = low + 64'($urandom);
        end else if (mode < 80) begin
            low  = 64'($urandom_range(0, 400000));
            high = low;
        end else if (mode < 92 && run_total > 0) begin
            int other;
            other = $urandom_range(0, run_total - 1);
            if ($urandom_range(0, 1) == 0) begin
                low  = 64'(run_max[other]);
                high = low + 64'($urandom_range(0, 5000));
            end else begin
                high = 64'(run_min[other]);
                low  = (high > 5000) ? high - 64'($urandom_range(0, 5000)) : 0;
            end
        end else if (mode < 96) begin
            low  = 0;
            high = 64'($urandom_range(0, 300000));
        end else begin
            low  = 64'hFFFF_FFFF - 64'($urandom_range(0, 300000));
            high = 64'hFFFF_FFFF;
        end
        if (high > 64'hFFFF_FFFF) begin
            high = 64'hFFFF_FFFF;
        end
        min_key = low[31:0];
        max_key = high[31:0];
    endfunction

    // ------------------------------------------------------------------------
    // End of job: every pair decided exactly once, bitmap rows complete
    // ------------------------------------------------------------------------
    function automatic bit bitmap_bit(int row, int column);
        logic [63:0] word;

        case (column / 64)
            0:       word = u_dut.u_bitmap0.u_mem.mem[row];
            1:       word = u_dut.u_bitmap1.u_mem.mem[row];
            2:       word = u_dut.u_bitmap2.u_mem.mem[row];
            default: word = u_dut.u_bitmap3.u_mem.mem[row];
        endcase
        return word[column % 64];
    endfunction

    function automatic void check_job(int job);
        int pairs;
        int joined;

        pairs  = 0;
        joined = 0;
        for (int j = 0; j < run_total; j++) begin
            for (int i = 0; i < j; i++) begin
                if (is_candidate(i, j)) begin
                    pairs++;
                    if (overlaps(i, j)) begin
                        joined++;
                        if (!granted[j][i]) begin
                            fail($sformatf("job %0d: overlapping pair (%0d,%0d) never granted", job, j, i));
                        end
                    end else if (granted[j][i]) begin
                        fail($sformatf("job %0d: pair (%0d,%0d) granted without overlap", job, j, i));
                    end
                    if (!bitmap_bit(j, i)) begin
                        fail($sformatf("job %0d: bitmap bit (%0d,%0d) still open", job, j, i));
                    end
                end else if (granted[j][i]) begin
                    fail($sformatf("job %0d: pair (%0d,%0d) is no candidate but was granted", job, j, i));
                end
            end
        end
        total_skips += pairs - joined;
        if (runs_committed != 9'(run_total)) begin
            fail($sformatf("job %0d: runs_committed %0d, expected %0d", job, runs_committed, run_total));
        end
        $display("job %0d: %0d runs, %0d candidate pairs, %0d joined, %0d skipped", job, run_total, pairs, joined, pairs - joined);
    endfunction

    // ------------------------------------------------------------------------
    // Random lanes: each holds two runs at most and drains them in order
    // ------------------------------------------------------------------------
    task automatic random_job(int job, int runs, bit aligned, int commit_percent, bit start_with_commit);
        start_job();
        if (start_with_commit) begin
            logic [31:0] min_key;
            logic [31:0] max_key;
            random_range(min_key, max_key);
            drive_commit($urandom_range(0, 3), 1'($urandom_range(0, 1)), min_key, max_key);
        end
        tick();

        last_grant = cycle;
        while (run_total < runs || commit_valid || lane_runs[0].size() != 0 || lane_runs[1].size() != 0
               || lane_runs[2].size() != 0 || lane_runs[3].size() != 0) begin
            // write adapter
            if (!commit_valid && run_total < runs && $urandom_range(0, 99) < commit_percent) begin
                int lane;
                lane = $urandom_range(0, 3);
                if (lane_runs[lane].size() < 2) begin
                    logic [31:0] min_key;
                    logic [31:0] max_key;
                    random_range(min_key, max_key);
                    drive_commit(lane, 1'($urandom_range(0, 1)), min_key, max_key);
                end
            end

            // lanes
            for (int k = 0; k < 4; k++) begin
                if (lane_delay[k] > 0) begin
                    lane_delay[k]--;
                end else if (!lane_waiting[k] && lane_runs[k].size() != 0 && run_seen[lane_runs[k][0]]
                             && (!aligned || cycle % 24 == 0)) begin
                    drive_request(k, lane_runs[k][0]);
                end
            end

            tick();
            if (cycle - last_grant > 3000) begin
                fail($sformatf("job %0d makes no progress", job));
                $display("BENCH FAIL");
                $fatal(1);
            end
        end

        drain();
        if (runs == 256 && commit_ready) begin
            fail("commit_ready stays high after 256 runs");
        end
        check_job(job);
    endtask

    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Test sequence
    // ========================================================================
    // runs, requests aligned to every 24th cycle, commit rate
    int job_runs           [4] = '{256, 120, 200, 180};
    bit job_aligned        [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
    int job_commit_percent [4] = '{30, 60, 8, 90};

    initial begin
        int seed;
        int loop_edges;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        cycle              = 0;
        errors             = 0;
        commit_expect_lane = -1;
        lane_next_bank     = '{default: 1'b0};
        lane_waiting       = '{default: 1'b0};
        lane_delay         = '{default: 0};
        new_job();

        ticks(4);
        rst_n = 1'b1;
        ticks(2);
        if (!idle || !commit_ready || runs_committed != 9'd0) begin
            fail("not idle after reset");
        end

        // --------------------------------------------------------------------
        // Loop timing, uncontended
        // --------------------------------------------------------------------
        start_job();
        tick();
        commit_run(0, 1'b0, 32'd100, 32'd200);
        commit_run(1, 1'b1, 32'd150, 32'd250);
        ticks(3);

        drive_request(1, 1);
        wait_grant(1);
        expect_pair(1, 0, 4, "overlapping first candidate");
        // Edge 0 sets the lane's request register and edge 1 req_valid, and
        // the lane registers the grant one edge after gnt_valid.
        loop_edges = last_latency[1] + 2;
        $display("pair loop, overlapping first candidate: req_valid at edge 1, gnt_valid at edge %0d, lane grant at edge %0d",
                 last_latency[1] + 1, loop_edges);
        if (loop_edges != 6) begin
            fail("pair loop is not six cycles");
        end
        ticks(3);

        commit_run(2, 1'b0, 32'd1000, 32'd1100);
        commit_run(3, 1'b1, 32'd1000, 32'd1050);
        ticks(3);
        drive_request(3, 3);
        wait_grant(3);
        expect_pair(3, 2, 7, "one skip");
        $display("pair loop, one skipped candidate: gnt_valid %0d cycles after req_valid", last_latency[3]);
        ticks(3);

        drive_request(3, 3);
        wait_grant(3);
        expect_pair(3, -1, 3, "none after skip");
        $display("pair loop, no candidate left: gnt_none %0d cycles after req_valid", last_latency[3]);
        ticks(2);

        // four lanes in one cycle
        commit_run(0, 1'b1, 32'd120, 32'd130);
        commit_run(1, 1'b0, 32'd125, 32'd160);
        ticks(3);
        drive_request(0, 4);
        drive_request(1, 5);
        drive_request(2, 2);
        drive_request(3, 3);
        tick();
        wait_grant(0);
        wait_grant(1);
        wait_grant(2);
        wait_grant(3);
        expect_pair(0, 0, -1, "four at once, lane 0");
        expect_pair(1, 1, -1, "four at once, lane 1");
        expect_pair(2, -1, -1, "four at once, lane 2");
        expect_pair(3, -1, -1, "four at once, lane 3");
        drain();

        // --------------------------------------------------------------------
        // Lane 0 joins run 5 while its run 9 commits
        // --------------------------------------------------------------------
        for (int k = 0; k < 4; k++) begin
            lane_runs[k].delete();
        end
        start_job();
        tick();
        commit_run(1, 1'b1, 32'd500, 32'd600);
        commit_run(2, 1'b0, 32'd20000, 32'd20100);
        commit_run(3, 1'b0, 32'd30000, 32'd30100);
        commit_run(1, 1'b1, 32'd100, 32'd300);
        commit_run(2, 1'b1, 32'd40000, 32'd40100);
        commit_run(0, 1'b0, 32'd0, 32'd999);
        commit_run(3, 1'b1, 32'd50000, 32'd50100);
        commit_run(1, 1'b0, 32'd60000, 32'd60100);
        commit_run(2, 1'b1, 32'd5500, 32'd5600);
        ticks(2);

        drive_request(0, 5);
        wait_grant(0);
        expect_pair(0, 0, -1, "run 5, first pair");
        commit_run(0, 1'b0, 32'd5000, 32'd5999);
        ticks(2);
        drive_request(0, 5);
        wait_grant(0);
        expect_pair(0, 3, -1, "run 5 after run 9 committed");
        drive_request(0, 5);
        wait_grant(0);
        expect_pair(0, -1, -1, "run 5 done");
        drive_request(0, 9);
        wait_grant(0);
        expect_pair(0, 8, -1, "run 9, first pair");
        drive_request(0, 9);
        wait_grant(0);
        expect_pair(0, -1, -1, "run 9 done");
        drain();
        $display("fresh run kept per bank: run 5 paired with run 3 after run 9 committed");

        // --------------------------------------------------------------------
        // Random jobs
        // --------------------------------------------------------------------
        for (int k = 0; k < 4; k++) begin
            lane_runs[k].delete();
        end
        for (int job = 1; job <= 4; job++) begin
            random_job(job, job_runs[job - 1], job_aligned[job - 1], job_commit_percent[job - 1], job == 2);
        end

        $display("grants %0d, none %0d, skipped pairs %0d, longest wait %0d cycles", total_grants, total_nones, total_skips, longest_wait);
        $display("cycles with four requests %0d, cycles with a commit held by a trip %0d", four_request_cycles, held_commit_cycles);
        if (total_grants == 0 || total_skips == 0 || four_request_cycles == 0 || held_commit_cycles == 0) begin
            fail("random jobs missed grants, skips, four-lane requests or held commits");
        end

        if (errors != 0) begin
            $display("BENCH FAIL (%0d errors)", errors);
            $fatal(1);
        end
        $display("cycles %0d", cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
