// ----------------------------------------------------------------------------
// smj_result_arb_tb.sv  Slots, holding and rate of the result arbiter
// ----------------------------------------------------------------------------
module smj_result_arb_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         rst_n;
    logic         port_rst_n;
    logic         job_start;
    logic [3:0]   res_valid;
    logic [255:0] res_data;
    wire  [3:0]   res_credit;
    wire          pair_valid;
    logic         pair_ready;
    wire  [255:0] pair_data;
    wire  [3:0]   pair_keep;
    wire  [31:0]  pairs_delivered;
    wire          idle;

    always #5 clk = ~clk;

    smj_result_arb dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .port_rst_n      (port_rst_n),
        .scan_en         (1'b0),
        .job_start       (job_start),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_credit      (res_credit),
        .pair_valid      (pair_valid),
        .pair_ready      (pair_ready),
        .pair_data       (pair_data),
        .pair_keep       (pair_keep),
        .pairs_delivered (pairs_delivered),
        .idle            (idle)
    );

    int errors = 0;
    int cycle  = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // ------------------------------------------------------------------------
    // Lane senders
    // ------------------------------------------------------------------------
    logic [63:0] to_send [4][$];
    logic [63:0] expected [4][$];
    logic [3:0]  credit_q;
    int          credits [4];
    int          send_percent = 100;

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (!rst_n) begin
                credit_q[k]  <= 1'b0;
                credits[k]   = 8;
                res_valid[k] <= 1'b0;
            end else begin
                int   available;
                logic send;
                credit_q[k] <= res_credit[k];
                available = credits[k] + credit_q[k];
                send = (to_send[k].size() > 0) && (available > 0) && ($urandom_range(99) < send_percent);
                res_valid[k] <= send;
                if (send) begin
                    logic [63:0] pair;
                    pair = to_send[k].pop_front();
                    res_data[64*k +: 64] <= pair;
                    expected[k].push_back(pair);
                end
                credits[k] = available - send;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result sink
    // ------------------------------------------------------------------------
    int           ready_percent = 100;
    int           delivered = 0;
    int           beats = 0;
    int           first_beat = 0;
    int           last_beat = 0;
    logic         held_valid = 1'b0;
    logic [255:0] held_data;
    logic [3:0]   held_keep;

    always @(negedge clk) begin
        pair_ready <= ($urandom_range(99) < ready_percent);
    end

    always @(posedge clk) begin
        if (rst_n && port_rst_n) begin
            if (held_valid && (!pair_valid || pair_data !== held_data || pair_keep !== held_keep))
                fail("result beat changed before it was taken");
            held_valid <= pair_valid && !pair_ready;
            held_data  <= pair_data;
            held_keep  <= pair_keep;
            if (pair_valid && pair_keep == 4'd0) fail("pair_valid with pair_keep zero");
            if (pair_valid && pair_ready) begin
                if (beats == 0) first_beat = cycle;
                last_beat = cycle;
                beats++;
                for (int k = 0; k < 4; k++) begin
                    if (pair_keep[k]) begin
                        delivered++;
                        if (expected[k].size() == 0) begin
                            fail($sformatf("slot %0d carries a pair lane %0d never sent", k, k));
                        end else begin
                            logic [63:0] want;
                            want = expected[k].pop_front();
                            if (pair_data[64*k +: 64] !== want)
                                fail($sformatf("slot %0d pair %h, expected %h", k, pair_data[64*k +: 64], want));
                        end
                    end
                end
            end
        end else begin
            held_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------
    task automatic run_job(input string name, input int pairs_per_lane [4]);
        int wait_cycles = 0;
        int total = 0;
        @(negedge clk);
        job_start = 1'b1;
        @(negedge clk);
        job_start = 1'b0;
        delivered = 0;
        beats     = 0;
        for (int k = 0; k < 4; k++) begin
            for (int p = 0; p < pairs_per_lane[k]; p++) to_send[k].push_back({32'($urandom), 32'($urandom)});
            total += pairs_per_lane[k];
        end
        while ((delivered < total || !idle) && wait_cycles < 100000) begin
            @(negedge clk);
            wait_cycles++;
        end
        @(negedge clk);
        if (delivered != total) fail($sformatf("%s: %0d pairs delivered of %0d", name, delivered, total));
        if (pairs_delivered != total) fail($sformatf("%s: pairs_delivered %0d, expected %0d", name, pairs_delivered, total));
        if (!idle) fail($sformatf("%s: not idle at the end", name));
        $display("job %-20s pairs %6d  beats %6d  cycles %6d", name, total, beats, last_beat - first_beat + 1);
    endtask

    initial begin
        rst_n      = 1'b0;
        port_rst_n = 1'b0;
        job_start  = 1'b0;
        res_data   = '0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        port_rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // four lanes at one pair per cycle each
        run_job("full rate", '{4000, 4000, 4000, 4000});
        $display("RATE result %.3f pairs per cycle (%0d pairs in %0d cycles)",
                 real'(delivered) / real'(last_beat - first_beat + 1), delivered, last_beat - first_beat + 1);
        if (beats != last_beat - first_beat + 1 || delivered != 4 * beats)
            fail("result did not sustain four pairs per cycle");

        for (int j = 0; j < 8; j++) begin
            send_percent  = 10 + 12 * j;
            ready_percent = (j % 2) ? 15 : 70;
            run_job($sformatf("random %0d", j), '{$urandom_range(2000), $urandom_range(2000),
                                                   $urandom_range(2000), $urandom_range(50)});
        end

        send_percent  = 100;
        ready_percent = 50;
        run_job("one lane", '{0, 0, 3000, 0});

        // port reset falls one cycle ahead of the logic reset
        ready_percent = 0;
        for (int p = 0; p < 20; p++) to_send[1].push_back(64'(p));
        repeat (10) @(negedge clk);
        if (!pair_valid) fail("no beat offered while pair_ready is low");
        port_rst_n = 1'b0;
        @(negedge clk);
        if (pair_valid) fail("pair_valid high after port_rst_n fell");
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        for (int k = 0; k < 4; k++) begin
            to_send[k].delete();
            expected[k].delete();
        end
        rst_n = 1'b1;
        @(negedge clk);
        if (pair_valid) fail("pair_valid high before port_rst_n rose");
        port_rst_n = 1'b1;
        ready_percent = 60;
        run_job("after reset", '{300, 200, 100, 400});

        if (errors == 0) begin
            $display("BENCH PASS smj_result_arb");
        end else begin
            $display("BENCH FAIL smj_result_arb (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("BENCH FAIL smj_result_arb (timeout)");
        $finish;
    end

endmodule
