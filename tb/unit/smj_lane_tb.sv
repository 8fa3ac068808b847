// ----------------------------------------------------------------------------
// smj_lane_tb.sv  Lane testbench against a software join
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module smj_lane_tb #(
    parameter GROUP_DEPTH = 16
);

    typedef struct packed {
        logic        side;
        logic        last;
        logic [63:0] data;
    } beat_t;

    // ========================================================================
    // Clock and lane
    // ========================================================================

    logic clk;

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    logic        rst_n;
    logic        in_valid;
    logic [63:0] in_data;
    logic        in_side;
    logic        in_last;
    wire         in_credit;
    wire         run_valid;
    wire  [63:0] run_data;
    wire         run_last;
    logic        run_credit;
    wire         preq_valid;
    wire         preq_bank;
    logic        pgnt_valid;
    logic        pgnt_none;
    logic        pgnt_commit;
    logic        old_valid;
    logic [63:0] old_data;
    logic        old_last;
    wire         old_credit;
    wire         res_valid;
    wire  [63:0] res_data;
    logic        res_credit;
    logic [1:0]  cfg_key_format;
    logic        cfg_clear;
    wire         stat_idle;
    wire  [7:0]  stat_loop_max;
    wire  [8:0]  scan_out;

    smj_lane #(
        .GROUP_DEPTH (GROUP_DEPTH)
    ) dut (
        .core_clk       (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_side        (in_side),
        .in_last        (in_last),
        .in_credit      (in_credit),
        .run_valid      (run_valid),
        .run_data       (run_data),
        .run_last       (run_last),
        .run_credit     (run_credit),
        .preq_valid     (preq_valid),
        .preq_bank      (preq_bank),
        .pgnt_valid     (pgnt_valid),
        .pgnt_none      (pgnt_none),
        .pgnt_commit    (pgnt_commit),
        .old_valid      (old_valid),
        .old_data       (old_data),
        .old_last       (old_last),
        .old_credit     (old_credit),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_credit     (res_credit),
        .cfg_key_format (cfg_key_format),
        .cfg_clear      (cfg_clear),
        .stat_idle      (stat_idle),
        .stat_loop_max  (stat_loop_max)
    );

    // ========================================================================
    // Job settings and shared state
    // ========================================================================

    int      errors;
    longint  cycle;
    longint  last_progress;

    // stall settings, in percent of cycles that move
    int      in_send_pct;
    int      run_pop_pct;
    int      old_send_pct;
    int      res_pop_pct;
    int      grant_min;
    int      grant_max;
    int      old_delay_max;
    int      commit_delay_max;
    int      long_grant;

    // runs fed, by global index
    int          runs_fed;
    int          job_first;
    logic        run_side [int];
    int          fed_start [int];
    int          fed_length [int];
    logic [63:0] fed_words [$];

    // runs received, by global index
    int          runs_out;
    int          out_start [int];
    logic [63:0] out_words [$];
    logic [63:0] collect [$];

    // pairs
    int          got [logic [63:0]];
    int          pairs_seen;
    longint      first_pair_cycle;
    longint      last_pair_cycle;
    int          loop_model_max;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0d at cycle %0d: %s", errors, cycle, message);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $fatal(1);
        end
    endtask

    function automatic bit chance(input int percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    function automatic logic [31:0] normalize(input logic [31:0] key, input logic [1:0] format);
        case (format)
            2'd1:    return {~key[31], key[30:0]};
            2'd2:    return key[31] ? ~key : {1'b1, key[30:0]};
            default: return key;
        endcase
    endfunction

    // ========================================================================
    // Top model
    // ========================================================================

    // The model samples lane outputs as they were before the edge and
    // drives lane inputs from its own registers. Its own state is updated
    // in order within the edge, with blocking assignments.
    /* verilator lint_off BLKSEQ */
    beat_t       in_queue [$];
    int          in_credits;
    logic        in_credit_q;
    beat_t       run_fifo [$];
    longint      commit_due [$];
    int          commits_sent;
    int          join_queue [$];
    int          candidates [$];
    bit          candidates_built;
    bit          request_open;
    longint      request_cycle;
    longint      grant_cycle;
    beat_t       old_queue [$];
    int          old_credits;
    logic        old_credit_q;
    longint      old_hold;
    logic [63:0] res_fifo [$];

    always @(posedge clk) begin
        beat_t       beat;
        logic [63:0] pair;
        int          loop_edges;
        int          older;
        int          length;

        cycle++;

        if (!rst_n) begin
            in_valid    <= 1'b0;
            run_credit  <= 1'b0;
            pgnt_valid  <= 1'b0;
            pgnt_none   <= 1'b0;
            pgnt_commit <= 1'b0;
            old_valid   <= 1'b0;
            res_credit  <= 1'b0;
            in_credits   = 8;
            old_credits  = 8;
            in_credit_q  = 1'b0;
            old_credit_q = 1'b0;
        end else begin
            // distributor
            in_credits += in_credit_q;
            in_credit_q = in_credit;
            in_valid <= 1'b0;
            if (in_queue.size() > 0 && in_credits > 0 && chance(in_send_pct)) begin
                beat = in_queue.pop_front();
                in_valid   <= 1'b1;
                in_data    <= beat.data;
                in_side    <= beat.side;
                in_last    <= beat.last;
                in_credits -= 1;
            end

            // run write adapter
            run_credit <= 1'b0;
            if (run_fifo.size() > 0 && chance(run_pop_pct)) begin
                beat = run_fifo.pop_front();
                run_credit <= 1'b1;
                collect.push_back(beat.data);
                if (beat.last) begin
                    check_run();
                end
            end
            if (run_valid) begin
                run_fifo.push_back({1'b0, run_last, run_data});
                last_progress = cycle;
                if (run_fifo.size() > 8) fail("run_ beat sent without a credit");
            end

            // commit
            pgnt_commit <= 1'b0;
            if (commit_due.size() > 0 && commit_due[0] <= cycle) begin
                void'(commit_due.pop_front());
                pgnt_commit <= 1'b1;
                join_queue.push_back(commits_sent);
                commits_sent++;
            end

            // scheduler
            pgnt_valid <= 1'b0;
            pgnt_none  <= 1'b0;
            if (preq_valid) begin
                last_progress = cycle;
                if (request_open) fail("second request while one is open");
                if (join_queue.size() == 0) begin
                    fail("request without a committed run");
                end else begin
                    if (preq_bank !== join_queue[0][0]) fail("request for the wrong bank");
                    if (!candidates_built) begin
                        for (int run = job_first; run < join_queue[0]; run++) begin
                            if (run_side[run] != run_side[join_queue[0]]) candidates.push_back(run);
                        end
                        candidates.shuffle();
                        candidates_built = 1;
                    end
                end
                request_open  = 1;
                request_cycle = cycle;
                if (long_grant > 0) begin
                    grant_cycle = cycle + longint'(long_grant);
                    long_grant  = 0;
                end else begin
                    grant_cycle = cycle + longint'($urandom_range(grant_max, grant_min));
                end
            end
            if (request_open && cycle >= grant_cycle) begin
                loop_edges = int'(grant_cycle - request_cycle) + 2;
                request_open = 0;
                pgnt_valid <= 1'b1;
                if (loop_edges > loop_model_max) loop_model_max = loop_edges;
                if (candidates.size() == 0) begin
                    pgnt_none <= 1'b1;
                    void'(join_queue.pop_front());
                    candidates_built = 0;
                end else begin
                    older  = candidates.pop_front();
                    length = fed_length[older];
                    for (int index = 0; index < length; index++) begin
                        old_queue.push_back({1'b0, index == length - 1, out_words[out_start[older] + index]});
                    end
                    old_hold = cycle + longint'($urandom_range(old_delay_max, 1));
                end
            end

            // run read adapter
            old_credits += old_credit_q;
            old_credit_q = old_credit;
            old_valid <= 1'b0;
            if (old_queue.size() > 0 && old_credits > 0 && cycle >= old_hold && chance(old_send_pct)) begin
                beat = old_queue.pop_front();
                old_valid   <= 1'b1;
                old_data    <= beat.data;
                old_last    <= beat.last;
                old_credits -= 1;
            end

            // result arbiter
            res_credit <= 1'b0;
            if (res_fifo.size() > 0 && chance(res_pop_pct)) begin
                pair = res_fifo.pop_front();
                res_credit <= 1'b1;
                if (got.exists(pair)) got[pair]++;
                else got[pair] = 1;
            end
            if (res_valid) begin
                res_fifo.push_back(res_data);
                last_progress = cycle;
                pairs_seen++;
                if (pairs_seen == 1) first_pair_cycle = cycle;
                last_pair_cycle = cycle;
                if (res_fifo.size() > 8) fail("res_ beat sent without a credit");
            end
        end
    end

    // sorted run against the run fed
    task automatic check_run();
        logic [63:0] expected [$];
        logic [63:0] received [$];
        int          index = runs_out;

        if (index >= runs_fed) begin
            fail("run out with none fed");
            collect.delete();
            return;
        end
        for (int k = 0; k < fed_length[index]; k++) expected.push_back(fed_words[fed_start[index] + k]);
        received = collect;
        if (received.size() != expected.size()) begin
            fail($sformatf("run %0d has %0d tuples, fed %0d", index, received.size(), expected.size()));
        end else begin
            for (int k = 1; k < received.size(); k++) begin
                if (received[k][63:32] < received[k-1][63:32]) begin
                    fail($sformatf("run %0d not sorted at %0d", index, k));
                    break;
                end
            end
            expected.sort();
            received.sort();
            foreach (expected[k]) begin
                if (expected[k] != received[k]) begin
                    fail($sformatf("run %0d tuple %h not fed", index, received[k]));
                    break;
                end
            end
        end
        out_start[index] = out_words.size();
        foreach (collect[k]) out_words.push_back(collect[k]);
        collect.delete();
        commit_due.push_back(cycle + longint'($urandom_range(commit_delay_max, 1)));
        runs_out++;
    endtask

    // ========================================================================
    // Coverage of lane states
    // ========================================================================

    int cover_bank_wait;
    int cover_side_full;
    int cover_two_open;
    int cover_chunk;
    int cover_res_stall;

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.sort_out_valid && dut.run_can_send && !dut.fill_ready) cover_bank_wait++;
            if (dut.normal_valid && !dut.side_room) cover_side_full++;
            if (dut.runs_open == 2'd2) cover_two_open++;
            if (dut.u_join.done && dut.u_join.group_more) cover_chunk++;
            if (dut.u_join.group_ready && !dut.u_join.pair_ready) cover_res_stall++;
        end
    end

    task automatic check_cover(input string name, input int count);
        $display("cover %-22s %0d", name, count);
        if (count == 0) fail($sformatf("%s never seen", name));
    endtask

    // ========================================================================
    // Jobs
    // ========================================================================

    logic [31:0] wide_pool [$];
    logic [31:0] narrow_pool [$];
    int          next_id;
    logic [1:0]  job_format;

    task automatic set_stalls(input bit none);
        if (none) begin
            in_send_pct      = 100;
            run_pop_pct      = 100;
            old_send_pct     = 100;
            res_pop_pct      = 100;
            grant_min        = 3;
            grant_max        = 3;
            old_delay_max    = 1;
            commit_delay_max = 1;
        end else begin
            in_send_pct      = $urandom_range(100, 30);
            run_pop_pct      = $urandom_range(100, 20);
            old_send_pct     = $urandom_range(100, 30);
            res_pop_pct      = $urandom_range(100, 30);
            grant_min        = 1;
            grant_max        = $urandom_range(20, 3);
            old_delay_max    = $urandom_range(30, 1);
            commit_delay_max = $urandom_range(40, 1);
        end
    endtask

    // one run of raw keys, queued for the distributor
    task automatic feed_run(input logic side, input logic [31:0] keys [$]);
        int index = runs_fed;

        run_side[index]   = side;
        fed_start[index]  = fed_words.size();
        fed_length[index] = keys.size();
        foreach (keys[k]) begin
            logic [31:0] id = next_id;
            next_id++;
            fed_words.push_back({normalize(keys[k], job_format), id});
            in_queue.push_back({side, k == keys.size() - 1, keys[k], id});
        end
        runs_fed++;
    endtask

    task automatic start_job(input logic [1:0] format);
        @(negedge clk);
        job_format       = format;
        cfg_key_format   = format;
        cfg_clear        = 1'b1;
        job_first        = runs_fed;
        got.delete();
        pairs_seen       = 0;
        loop_model_max   = 0;
        @(negedge clk);
        cfg_clear        = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic finish_job(input string name, input int least_loop);
        int     idle_cycles = 0;
        longint expected_pairs = 0;
        logic [63:0] r_tuples [$];
        logic [63:0] s_tuples [$];
        int     s_begin = 0;
        int     loop_expected;
        bit     seen_busy = 0;

        last_progress = cycle;
        while (idle_cycles < 16) begin
            @(negedge clk);
            if (!stat_idle) seen_busy = 1;
            if (in_queue.size() == 0 && runs_out == runs_fed && commit_due.size() == 0 &&
                join_queue.size() == 0 && !request_open && old_queue.size() == 0 &&
                res_fifo.size() == 0 && run_fifo.size() == 0 && stat_idle) begin
                idle_cycles++;
            end else begin
                idle_cycles = 0;
            end
            if (cycle - last_progress > 20000) begin
                fail($sformatf("%s stalled: runs %0d of %0d out, %0d to join, %0d old beats left",
                               name, runs_out, runs_fed, join_queue.size(), old_queue.size()));
                $display("BENCH FAIL");
                $fatal(1);
            end
        end
        if (!seen_busy) fail("stat_idle never fell");
        if (in_credits != 8 || old_credits != 8) fail("receive credits not all returned");
        if (scan_out != 9'd0) fail("scan_out not tied low");

        // software join over the job's runs
        for (int run = job_first; run < runs_fed; run++) begin
            for (int k = 0; k < fed_length[run]; k++) begin
                if (run_side[run]) s_tuples.push_back(fed_words[fed_start[run] + k]);
                else               r_tuples.push_back(fed_words[fed_start[run] + k]);
            end
        end
        r_tuples.sort();
        s_tuples.sort();
        foreach (r_tuples[r]) begin
            while (s_begin < s_tuples.size() && s_tuples[s_begin][63:32] < r_tuples[r][63:32]) s_begin++;
            for (int s = s_begin; s < s_tuples.size() && s_tuples[s][63:32] == r_tuples[r][63:32]; s++) begin
                logic [63:0] pair = {s_tuples[s][31:0], r_tuples[r][31:0]};
                expected_pairs++;
                if (!got.exists(pair)) begin
                    fail($sformatf("%s: pair %h missing", name, pair));
                end else if (got[pair] != 1) begin
                    fail($sformatf("%s: pair %h delivered %0d times", name, pair, got[pair]));
                end
            end
        end
        if (longint'(got.size()) != expected_pairs) begin
            fail($sformatf("%s: %0d distinct pairs delivered, %0d expected", name, got.size(), expected_pairs));
        end

        loop_expected = loop_model_max > 255 ? 255 : loop_model_max;
        if (stat_loop_max != loop_expected[7:0]) begin
            fail($sformatf("%s: stat_loop_max %0d, expected %0d", name, stat_loop_max, loop_expected));
        end
        if (loop_expected < least_loop) fail($sformatf("%s: no request reached %0d edges", name, least_loop));

        $display("%-12s format %0d  runs %3d  tuples %5d  pairs %6d  loop max %3d  cycles %7d",
                 name, job_format, runs_fed - job_first, r_tuples.size() + s_tuples.size(),
                 expected_pairs, stat_loop_max, cycle);
    endtask

    // pair rate of a job that emits a single join
    task automatic report_rate(input string name, input int slack);
        longint span = last_pair_cycle - first_pair_cycle + 1;

        $display("%-12s %0d pairs in %0d cycles (%.2f pairs per cycle)",
                 name, pairs_seen, span, real'(pairs_seen) / real'(span));
        if (span > longint'(pairs_seen) + longint'(slack)) fail($sformatf("%s: rate below one pair per cycle", name));
    endtask

    function automatic void repeat_key(ref logic [31:0] keys [$], input logic [31:0] key, input int count);
        for (int k = 0; k < count; k++) keys.push_back(key);
    endfunction

    task automatic random_job(input string name, input logic [1:0] format, input int run_count);
        logic [31:0] keys [$];
        int          length;

        start_job(format);
        set_stalls(0);

        wide_pool.delete();
        narrow_pool.delete();
        wide_pool = '{32'h0000_0000, 32'h8000_0000, 32'hffff_ffff, 32'h7fff_ffff,
                      32'h7f80_0000, 32'hff80_0000, 32'h0000_0001, 32'h8000_0001};
        while (wide_pool.size() < 64) wide_pool.push_back($urandom);
        narrow_pool = '{32'h0000_0000, 32'h8000_0000, wide_pool[$urandom_range(63, 8)]};

        for (int run = 0; run < run_count; run++) begin
            int shape = $urandom_range(9, 0);
            keys.delete();
            if (run == 0) begin
                for (int k = 0; k < 256; k++) keys.push_back(wide_pool[$urandom_range(63, 0)]);
            end else if (run == 1) begin
                keys.push_back(wide_pool[$urandom_range(7, 0)]);
            end else if (shape < 2) begin
                // large groups
                length = $urandom_range(120, 20);
                for (int k = 0; k < length; k++) keys.push_back(narrow_pool[$urandom_range(2, 0)]);
            end else if (shape < 4) begin
                // groups at the buffer depth
                foreach (narrow_pool[n]) begin
                    int sizes [5] = '{1, GROUP_DEPTH - 1, GROUP_DEPTH, GROUP_DEPTH + 1, 2 * GROUP_DEPTH};
                    repeat_key(keys, narrow_pool[n], sizes[$urandom_range(4, 0)]);
                end
            end else begin
                length = $urandom_range(256, 1);
                for (int k = 0; k < length; k++) keys.push_back(wide_pool[$urandom_range(63, 0)]);
            end
            keys.shuffle();
            feed_run(1'($urandom_range(1, 0)), keys);
        end

        finish_job(name, 0);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int          seed;
        logic [31:0] keys [$];

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("lane bench, GROUP_DEPTH %0d, seed %0d", GROUP_DEPTH, seed);

        errors         = 0;
        cycle          = 0;
        runs_fed       = 0;
        runs_out       = 0;
        commits_sent   = 0;
        next_id        = 1;
        long_grant     = 0;
        cfg_key_format = 2'd0;
        cfg_clear      = 1'b0;
        rst_n          = 1'b0;
        set_stalls(1);
        repeat (6) @(negedge clk);
        rst_n = 1'b1;

        // one group of GROUP_DEPTH older IDs against eight fresh tuples
        start_job(2'd0);
        set_stalls(1);
        keys.delete();
        repeat_key(keys, 32'h1234_5678, GROUP_DEPTH);
        feed_run(1'b1, keys);
        keys.delete();
        repeat_key(keys, 32'h1234_5678, 8);
        feed_run(1'b0, keys);
        finish_job("group", 5);
        report_rate("group", 2);

        // four older against one fresh
        start_job(2'd0);
        set_stalls(1);
        keys.delete();
        repeat_key(keys, 32'h0000_0042, 4);
        feed_run(1'b0, keys);
        keys.delete();
        repeat_key(keys, 32'h0000_0042, 1);
        feed_run(1'b1, keys);
        finish_job("four-one", 5);
        report_rate("four-one", 2);

        // four groups in a row, four fresh tuples each
        start_job(2'd1);
        set_stalls(1);
        keys.delete();
        for (int key = 0; key < 4; key++) repeat_key(keys, 32'hffff_fff0 + key, GROUP_DEPTH);
        feed_run(1'b1, keys);
        keys.delete();
        for (int key = 0; key < 4; key++) repeat_key(keys, 32'hffff_fff0 + key, 4);
        feed_run(1'b0, keys);
        finish_job("groups", 5);
        report_rate("groups", 8);

        // an older group three chunks long
        start_job(2'd2);
        set_stalls(1);
        keys.delete();
        repeat_key(keys, 32'h8000_0000, 2 * GROUP_DEPTH + 3);
        repeat_key(keys, 32'h0000_0000, 5);
        feed_run(1'b0, keys);
        keys.delete();
        repeat_key(keys, 32'h8000_0000, 5);
        repeat_key(keys, 32'h0000_0000, 2);
        feed_run(1'b1, keys);
        finish_job("chunks", 5);
        report_rate("chunks", 4 * GROUP_DEPTH);

        // random runs in every key format
        random_job("unsigned", 2'd0, 14);
        random_job("signed", 2'd1, 14);
        random_job("ieee", 2'd2, 16);
        random_job("format3", 2'd3, 10);
        random_job("ieee-long", 2'd2, 24);
        random_job("signed-long", 2'd1, 24);

        // a grant slower than the counter
        start_job(2'd2);
        set_stalls(0);
        long_grant = 300;
        keys.delete();
        repeat_key(keys, 32'h3f80_0000, 3);
        feed_run(1'b0, keys);
        keys.delete();
        repeat_key(keys, 32'hbf80_0000, 2);
        repeat_key(keys, 32'h3f80_0000, 2);
        feed_run(1'b1, keys);
        finish_job("slow-grant", 255);

        check_cover("sorter waits for a bank", cover_bank_wait);
        check_cover("side queue full", cover_side_full);
        check_cover("two older runs open", cover_two_open);
        check_cover("group chunk ends", cover_chunk);
        check_cover("pairs wait for credit", cover_res_stall);

        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1);
        end
    end

endmodule
