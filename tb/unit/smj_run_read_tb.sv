// ----------------------------------------------------------------------------
// smj_run_read_tb.sv  Request sizing, tags and discards of the run reader
// ----------------------------------------------------------------------------
module smj_run_read_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         rst_n;
    logic         port_rst_n;
    logic [3:0]   job_number;
    logic [31:5]  run_base;
    logic         fetch_valid;
    logic [1:0]   fetch_lane;
    logic [7:0]   fetch_slot;
    logic [8:0]   fetch_count;
    wire          rr_req_valid;
    logic         rr_req_ready;
    wire  [31:0]  rr_req_addr;
    wire  [6:0]   rr_req_beats;
    wire  [5:0]   rr_req_tag;
    logic         rr_rsp_valid;
    wire          rr_rsp_ready;
    logic [255:0] rr_rsp_data;
    logic [5:0]   rr_rsp_tag;
    logic         rr_rsp_last;
    wire  [3:0]   old_valid;
    wire  [255:0] old_data;
    wire  [3:0]   old_last;
    logic [3:0]   old_credit;
    wire          idle;

    always #5 clk = ~clk;

    smj_run_read dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .port_rst_n   (port_rst_n),
        .scan_en      (1'b0),
        .job_number   (job_number),
        .run_base     (run_base),
        .fetch_valid  (fetch_valid),
        .fetch_lane   (fetch_lane),
        .fetch_slot   (fetch_slot),
        .fetch_count  (fetch_count),
        .rr_req_valid (rr_req_valid),
        .rr_req_ready (rr_req_ready),
        .rr_req_addr  (rr_req_addr),
        .rr_req_beats (rr_req_beats),
        .rr_req_tag   (rr_req_tag),
        .rr_rsp_valid (rr_rsp_valid),
        .rr_rsp_ready (rr_rsp_ready),
        .rr_rsp_data  (rr_rsp_data),
        .rr_rsp_tag   (rr_rsp_tag),
        .rr_rsp_last  (rr_rsp_last),
        .old_valid    (old_valid),
        .old_data     (old_data),
        .old_last     (old_last),
        .old_credit   (old_credit),
        .idle         (idle)
    );

    int errors = 0;
    int cycle  = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // ------------------------------------------------------------------------
    // Stored runs
    // ------------------------------------------------------------------------
    logic [255:0] memory [int];
    int           run_count [64];

    function automatic void store_runs(logic [31:5] base);
        memory.delete();
        for (int s = 0; s < 64; s++) begin
            case (s % 8)
                0: run_count[s] = 256;
                1: run_count[s] = 1;
                2: run_count[s] = 4;
                3: run_count[s] = 5;
                4: run_count[s] = 255;
                default: run_count[s] = 1 + $urandom_range(255);
            endcase
            for (int b = 0; b < 64; b++) begin
                logic [255:0] beat;
                for (int w = 0; w < 8; w++) beat[32*w +: 32] = $urandom;
                memory[int'(base) + s * 64 + b] = beat;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scheduler model
    // ------------------------------------------------------------------------
    typedef struct {
        logic [63:0] data;
        logic        last;
    } tuple_t;

    tuple_t expected [4][$];
    bit     lane_busy [4];
    int     lane_slot [4];
    int     lane_next_beat [4];
    int     lane_beats [4];
    int     requested [4];
    int     retired [4];
    int     fetches_left = 0;
    int     fetch_percent = 100;
    bit     only_full = 0;
    bit     fetch_hold [4];
    int     tuples_seen = 0;
    logic [31:5] job_base;

    always @(negedge clk) begin
        fetch_valid = 1'b0;
        if (rst_n && fetches_left > 0 && $urandom_range(99) < fetch_percent) begin
            int k;
            k = $urandom_range(3);
            if (!lane_busy[k] && !fetch_hold[k]) begin
                int s;
                s = only_full ? 8 * $urandom_range(7) : $urandom_range(63);
                fetch_valid = 1'b1;
                fetch_lane  = 2'(k);
                fetch_slot  = 8'(s);
                fetch_count = 9'(run_count[s]);
                lane_busy[k]      = 1;
                lane_slot[k]      = s;
                lane_next_beat[k] = 0;
                lane_beats[k]     = (run_count[s] + 3) / 4;
                requested[k]      = 0;
                retired[k]        = 0;
                for (int t = 0; t < run_count[s]; t++) begin
                    logic [255:0] beat;
                    beat = memory[int'(job_base) + s * 64 + t / 4];
                    expected[k].push_back('{beat[64*(t%4) +: 64], t == run_count[s] - 1});
                end
                fetches_left--;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane models
    // ------------------------------------------------------------------------
    int pop_percent = 100;
    tuple_t received [4][$];
    int     received_cycle [4][$];
    int     out_index [4];

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            logic pop;
            if (!rst_n) begin
                received[k].delete();
                received_cycle[k].delete();
                old_credit[k] <= 1'b0;
                out_index[k]  = 0;
            end else begin
                if (old_valid[k]) begin
                    received[k].push_back('{old_data[64*k +: 64], old_last[k]});
                    received_cycle[k].push_back(cycle);
                    if (received[k].size() > 8) fail($sformatf("lane %0d old_ FIFO overrun", k));
                    if (out_index[k] % 4 == 3 || old_last[k]) retired[k]++;
                    out_index[k] = old_last[k] ? 0 : out_index[k] + 1;
                end
                pop = (received[k].size() > 0) && (received_cycle[k][0] + 2 <= cycle)
                    && ($urandom_range(99) < pop_percent);
                old_credit[k] <= pop;
                if (pop) begin
                    tuple_t got;
                    tuple_t want;
                    got = received[k].pop_front();
                    void'(received_cycle[k].pop_front());
                    tuples_seen++;
                    if (expected[k].size() == 0) begin
                        fail($sformatf("lane %0d got an unexpected tuple", k));
                    end else begin
                        want = expected[k].pop_front();
                        if (got.data !== want.data || got.last !== want.last)
                            fail($sformatf("lane %0d got %h last %0d, expected %h last %0d",
                                           k, got.data, got.last, want.data, want.last));
                        if (want.last) lane_busy[k] = 0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fabric model
    // ------------------------------------------------------------------------
    typedef struct {
        int          due;
        logic [5:0]  tag;
        logic [255:0] data;
        logic        last;
        bit          fresh;
    } response_t;

    response_t pending [$];
    int ready_percent   = 100;
    int max_latency     = 12;
    bit fixed_latency   = 0;
    int inject_percent  = 0;
    int injected        = 0;
    bit hold_responses  = 0;
    int requests        = 0;
    int largest_request = 0;
    int responses_fresh [4];

    logic port_up = 1'b0;

    always @(posedge clk) begin
        if (port_up && port_rst_n && !rr_rsp_ready) fail("rr_rsp_ready low out of reset");
        port_up <= port_rst_n;
        if (rr_req_valid && rr_req_ready) begin
            int k;
            int offset;
            int first;
            int latency;
            k = rr_req_tag[1:0];
            requests++;
            if (rr_req_beats > largest_request) largest_request = rr_req_beats;
            if (rr_req_tag[5:2] != job_number) fail("request tag carries the wrong job number");
            if (rr_req_beats < 1 || rr_req_beats > 4) fail($sformatf("request of %0d beats", rr_req_beats));
            if (!lane_busy[k]) fail($sformatf("request for idle lane %0d", k));
            offset = int'(rr_req_addr[31:5]) - int'(job_base);
            if (rr_req_addr[4:0] != 0) fail("request address not beat aligned");
            if (offset != lane_slot[k] * 64 + lane_next_beat[k])
                fail($sformatf("lane %0d request at beat %0d of slot %0d, expected %0d of %0d", k, offset % 64,
                               offset / 64, lane_next_beat[k], lane_slot[k]));
            lane_next_beat[k] += rr_req_beats;
            if (lane_next_beat[k] > lane_beats[k]) fail($sformatf("lane %0d reads past its run", k));
            requested[k] += rr_req_beats;
            first = (pending.size() > 0) ? pending[$].due + 1 : cycle;
            latency = fixed_latency ? max_latency : 1 + $urandom_range(max_latency - 1);
            if (first < cycle + latency) first = cycle + latency;
            for (int b = 0; b < rr_req_beats; b++) begin
                pending.push_back('{first + b, rr_req_tag, memory[offset + int'(job_base) + b],
                                    b == rr_req_beats - 1, 1'b1});
            end
        end
    end

    always @(negedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (requested[k] - retired[k] > 4)
                fail($sformatf("lane %0d has %0d beats requested and not unpacked", k, requested[k] - retired[k]));
        end
        rr_req_ready = ($urandom_range(99) < ready_percent);
        rr_rsp_valid = 1'b0;
        if (pending.size() > 0 && pending[0].due <= cycle && !hold_responses) begin
            response_t beat;
            beat = pending.pop_front();
            rr_rsp_valid = 1'b1;
            rr_rsp_tag   = beat.tag;
            rr_rsp_data  = beat.data;
            rr_rsp_last  = beat.last;
        end else if ($urandom_range(99) < inject_percent) begin
            // a beat of another job, or for a lane with nothing requested
            int k;
            k = $urandom_range(3);
            rr_rsp_valid = 1'b1;
            rr_rsp_data  = {8{32'hdead_beef}};
            rr_rsp_last  = 1'b1;
            if ($urandom_range(1) == 0 || lane_busy[k]) begin
                rr_rsp_tag = {job_number + 4'($urandom_range(1, 15)), 2'(k)};
            end else begin
                rr_rsp_tag  = {job_number, 2'(k)};
                fetch_hold[k] = 1;
            end
            injected++;
        end
        for (int k = 0; k < 4; k++) begin
            if (fetch_hold[k] && !(rr_rsp_valid && rr_rsp_tag[1:0] == k)) fetch_hold[k] = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------
    int rate_tuples;
    int rate_cycles;

    task automatic run_job(input string name, input int fetches);
        int wait_cycles = 0;
        int start = cycle;
        int seen  = tuples_seen;
        fetches_left = fetches;
        while ((fetches_left > 0 || lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3])
               && wait_cycles < 400000) begin
            @(negedge clk);
            wait_cycles++;
        end
        repeat (30) @(negedge clk);
        if (fetches_left != 0 || lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3])
            fail($sformatf("%s: fetches did not complete", name));
        if (!idle) fail($sformatf("%s: not idle at the end", name));
        rate_tuples = tuples_seen - seen;
        rate_cycles = cycle - start;
        $display("job %-26s fetches %4d  tuples %6d  cycles %6d  %.2f tuples per cycle", name, fetches,
                 tuples_seen - seen, cycle - start, real'(tuples_seen - seen) / real'(cycle - start));
    endtask

    initial begin
        rst_n        = 1'b0;
        port_rst_n   = 1'b0;
        job_number   = 4'd3;
        run_base     = 27'h0123456;
        job_base     = run_base;
        fetch_valid  = 1'b0;
        rr_rsp_valid = 1'b0;
        rr_rsp_tag   = '0;
        rr_rsp_data  = '0;
        rr_rsp_last  = 1'b0;
        for (int k = 0; k < 4; k++) fetch_hold[k] = 0;
        store_runs(job_base);
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        port_rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // four lanes streaming 256-tuple runs, fabric at its longest latency
        only_full     = 1;
        fixed_latency = 1;
        run_job("256-tuple runs, latency 12", 16);
        $display("RATE run read %.2f tuples per cycle over four lanes, first beat 12 cycles after the request",
                 real'(rate_tuples) / real'(rate_cycles));
        only_full     = 0;
        fixed_latency = 0;
        run_job("four lanes, latency 1-12", 40);
        max_latency = 2;
        run_job("four lanes, latency 1-2", 40);
        $display("RATE run read largest request %0d beats over %0d requests", largest_request, requests);

        // slow lanes, slow fabric and stray beats
        for (int j = 0; j < 6; j++) begin
            pop_percent    = 20 + 15 * j;
            ready_percent  = 30 + 12 * j;
            max_latency    = 1 + 2 * j;
            inject_percent = 10;
            run_job($sformatf("random %0d", j), 60);
        end
        $display("stray beats injected %0d", injected);

        // core reset with reads in flight, then a new job
        pop_percent    = 100;
        ready_percent  = 100;
        max_latency    = 12;
        inject_percent = 0;
        fetches_left   = 8;
        repeat (20) @(negedge clk);
        hold_responses = 1;
        repeat (30) @(negedge clk);
        if (pending.size() == 0) fail("no reads in flight at the reset");
        port_rst_n = 1'b0;
        @(negedge clk);
        if (rr_req_valid) fail("rr_req_valid high after port_rst_n fell");
        if (rr_rsp_ready) fail("rr_rsp_ready high after port_rst_n fell");
        rst_n = 1'b0;
        fetches_left = 0;
        for (int k = 0; k < 4; k++) begin
            expected[k].delete();
            lane_busy[k] = 0;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        port_rst_n = 1'b1;
        $display("responses of the aborted job still due: %0d", pending.size());
        repeat (2) @(negedge clk);
        job_number = job_number + 4'd1;

        // the stale beats return while the new job has reads outstanding
        for (int i = 0; i < pending.size(); i++) pending[i].due = cycle + 25 + i;
        hold_responses = 0;
        run_job("after core reset", 40);

        if (errors == 0) begin
            $display("BENCH PASS smj_run_read (%0d tuples checked)", tuples_seen);
        end else begin
            $display("BENCH FAIL smj_run_read (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("BENCH FAIL smj_run_read (timeout)");
        $finish;
    end

endmodule
