// ----------------------------------------------------------------------------
// smj_merge_sorter_tb.sv  Self-checking unit testbench of the merge sorter
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module smj_merge_sorter_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and device
    // ------------------------------------------------------------------------

    localparam longint RATE_RUNS   = 20;
    localparam longint RATE_MARGIN = 64;
    localparam longint HANG_CYCLES = 5000;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        in_valid;
    logic        in_ready;
    logic [63:0] in_data;
    logic        in_last;
    logic        out_valid;
    logic        out_ready;
    logic [63:0] out_data;
    logic        out_last;
    logic        idle;

    always #0.625 clk = ~clk;

    smj_merge_sorter u_sort (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .in_last   (in_last),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_last  (out_last),
        .idle      (idle)
    );

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // xorshift64, so that a seed gives the same test on every simulator
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    // chance in parts per thousand
    function automatic bit chance(int per_mille);
        return random_below(1000) < per_mille;
    endfunction

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    // send queue entries: {pause before, last, tuple}
    logic [65:0] send_queue [$];
    logic [63:0] expected_tuples [$];
    int          expected_lengths [$];
    int          next_id = 0;

    int     bubble_per_mille     = 0;
    int     stall_per_mille      = 0;
    int     long_stall_per_mille = 0;
    int     long_stall_left      = 0;

    int     errors       = 0;
    int     runs_checked = 0;
    longint sent         = 0;
    longint received     = 0;
    longint cycle        = 0;
    longint last_move    = 0;

    // key patterns: 0 random, 1 four values, 2 sixty-four values, 3 constant,
    // 4 ascending, 5 descending, 6 extremes
    function automatic logic [31:0] make_key(int pattern, int position, int length, logic [31:0] base);
        logic [31:0] extremes [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000};
        case (pattern)
            0:       return random32();
            1:       return random32() & 32'h3;
            2:       return base + (random32() & 32'h3F);
            3:       return base;
            4:       return base + position;
            5:       return base + (length - position);
            default: return extremes[random_below(4)];
        endcase
    endfunction

    // ids are unique, so a lost or doubled tuple cannot hide behind a twin
    task automatic queue_run(int length, int pattern, int pause_at = -1);
        logic [31:0] base = random32();
        for (int position = 0; position < length; position++) begin
            logic [63:0] tuple = {make_key(pattern, position, length, base), next_id[31:0]};
            next_id++;
            send_queue.push_back({(position == pause_at), (position == length - 1), tuple});
            expected_tuples.push_back(tuple);
        end
        expected_lengths.push_back(length);
    endtask

    function automatic int random_length();
        case (random_below(8))
            0:       return 256;
            1:       return 1 + random_below(4);
            2:       return 255 + random_below(2);
            3:       return 127 + random_below(3);
            default: return 1 + random_below(256);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Driver and sink
    // ------------------------------------------------------------------------

    // A tuple that is offered stays offered until it is taken. Bubbles are
    // only placed between tuples, and a tuple marked with a pause is held
    // back for one cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            send_queue.delete();
            sent = 0;
        end else begin
            logic offer_next;
            offer_next = ~in_valid;
            if (in_valid && in_ready) begin
                void'(send_queue.pop_front());
                sent++;
                offer_next = 1'b1;
            end
            if (offer_next) begin
                if (send_queue.size() > 0 && send_queue[0][65]) begin
                    send_queue[0][65] = 1'b0;
                    in_valid <= 1'b0;
                end else if (send_queue.size() > 0 && !chance(bubble_per_mille)) begin
                    in_valid <= 1'b1;
                    {in_last, in_data} <= send_queue[0][64:0];
                end else begin
                    in_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_ready <= 1'b0;
        end else if (long_stall_left > 0) begin
            long_stall_left <= long_stall_left - 1;
            out_ready       <= 1'b0;
        end else if (chance(long_stall_per_mille)) begin
            long_stall_left <= 50 + random_below(600);
            out_ready       <= 1'b0;
        end else begin
            out_ready <= !chance(stall_per_mille);
        end
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    logic [63:0] output_run [$];

    task automatic report_error(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Keys must not fall, and the run must hold exactly the tuples sent.
    task automatic check_run();
        logic [63:0] expected [$];
        logic [63:0] produced [$];
        int          length;
        if (expected_lengths.size() == 0) begin
            report_error("a run came out that was never sent");
            output_run.delete();
            return;
        end
        length = expected_lengths.pop_front();
        for (int index = 0; index < length; index++) begin
            expected.push_back(expected_tuples.pop_front());
        end
        if (output_run.size() != length) begin
            report_error($sformatf("run %0d: %0d tuples out, %0d in", runs_checked, output_run.size(), length));
        end
        for (int index = 1; index < output_run.size(); index++) begin
            if (output_run[index][63:32] < output_run[index-1][63:32]) begin
                report_error($sformatf("run %0d: key %h after %h at %0d", runs_checked,
                                       output_run[index][63:32], output_run[index-1][63:32], index));
                break;
            end
        end
        produced = output_run;
        produced.sort();
        expected.sort();
        if (produced != expected) begin
            report_error($sformatf("run %0d of %0d: tuples lost, doubled or changed", runs_checked, length));
        end
        runs_checked++;
        output_run.delete();
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            expected_tuples.delete();
            expected_lengths.delete();
            output_run.delete();
            received = 0;
        end else begin
            cycle++;

            if (idle != (sent == received)) begin
                report_error($sformatf("idle %0b with %0d tuples inside", idle, sent - received));
            end

            if (out_valid && out_ready) begin
                received++;
                last_move = cycle;
                output_run.push_back(out_data);
                if (expected_lengths.size() > 0 && output_run.size() > expected_lengths[0]) begin
                    report_error("run longer than sent, or its last mark is missing");
                    expected_lengths[0] = -1;
                end
                if (out_last) begin
                    check_run();
                end
            end

            if (in_valid && in_ready) begin
                last_move = cycle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    task automatic set_traffic(int bubble, int stall, int long_stall);
        bubble_per_mille     = bubble;
        stall_per_mille      = stall;
        long_stall_per_mille = long_stall;
    endtask

    task automatic fail_hang(string name);
        $display("ERROR cycle %0d: %s: no progress, %0d tuples inside, %0d to send",
                 cycle, name, sent - received, send_queue.size());
        $display("BENCH FAIL");
        $fatal(1, "sorter hangs");
    endtask

    task automatic drain(string name);
        last_move = cycle;
        while (send_queue.size() > 0 || received != sent || in_valid) begin
            @(posedge clk);
            if (cycle - last_move > HANG_CYCLES + longint'(long_stall_left)) begin
                fail_hang(name);
            end
        end
        repeat (4) @(posedge clk);
        if (name != "alone") begin
            $display("phase %-20s runs %5d  tuples %7d  cycles %7d  errors %0d",
                     name, runs_checked, received, cycle, errors);
        end
    endtask

    // Reset is driven on a falling edge. Driven on a rising edge by this
    // process, the simulator lets gated registers see the new value at that
    // same edge, unlike the reset register of the lane.
    task automatic apply_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
    endtask

    // 20 back-to-back runs of 256 with the output always ready
    task automatic rate_test(int pattern);
        longint first_in;
        longint first_out;
        longint last_out;
        longint start_received;
        longint limit;
        set_traffic(0, 0, 0);
        repeat (4) @(posedge clk);
        start_received = received;
        for (longint run = 0; run < RATE_RUNS; run++) begin
            queue_run(256, pattern);
        end
        first_in  = -1;
        first_out = -1;
        last_out  = -1;
        last_move = cycle;
        while (received - start_received < RATE_RUNS * 256) begin
            @(posedge clk);
            if (first_in < 0 && in_valid && in_ready) begin
                first_in = cycle;
            end
            if (out_valid && out_ready) begin
                if (first_out < 0) begin
                    first_out = cycle;
                end
                last_out = cycle;
            end
            if (cycle - last_move > HANG_CYCLES) begin
                fail_hang("rate");
            end
        end
        limit = RATE_RUNS * 256 + (first_out - first_in) + RATE_MARGIN;
        $display("rate: pattern %0d, latency %0d, %0d tuples in %0d cycles (limit %0d), %.4f tuples per cycle",
                 pattern, first_out - first_in, RATE_RUNS * 256, last_out - first_in + 1, limit,
                 real'(RATE_RUNS * 256) / real'(last_out - first_out + 1));
        if (last_out - first_in + 1 > limit) begin
            report_error("sustained rate below one tuple per cycle");
        end
        drain("rate");
    endtask

    string seed_text;
    int    lengths [12] = '{256, 255, 129, 128, 127, 65, 64, 33, 17, 3, 2, 1};

    initial begin
        if ($value$plusargs("seed=%s", seed_text)) begin
            random_state = random_state ^ {32'd0, seed_text.atoi()};
            $display("seed %s", seed_text);
        end
        rst_n   = 1'b0;
        in_data = 64'd0;
        in_last = 1'b0;
        repeat (2) @(posedge clk);
        apply_reset();

        // Runs alone in the sorter, so that each register holding a tuple is
        // at some point the only one and the idle output is checked for it.
        set_traffic(0, 0, 0);
        for (int run = 0; run < 12; run++) begin
            queue_run(1 + run % 3, random_below(7));
            drain("alone");
        end

        // every length once, without bubbles or stalls
        for (int length = 1; length <= 256; length++) begin
            queue_run(length, random_below(7));
        end
        drain("all lengths");

        for (int pattern = 0; pattern < 7; pattern++) begin
            foreach (lengths[index]) begin
                queue_run(lengths[index], pattern);
            end
        end
        drain("key patterns");

        rate_test(0);

        // One-cycle input bubble inside a full run, followed by runs of other
        // lengths, at a different place of the run each time.
        for (int position = 0; position < 256; position += 3) begin
            queue_run(256, 0, position);
            queue_run(1 + random_below(256), random_below(7), random_below(64));
            queue_run(1 + random_below(3), 0);
        end
        drain("single bubbles");

        for (int run = 0; run < 400; run++) begin
            queue_run(random_length(), random_below(7));
        end
        drain("random");

        set_traffic(30, 0, 0);
        for (int run = 0; run < 400; run++) begin
            queue_run(random_length(), random_below(7));
        end
        drain("input bubbles");

        set_traffic(0, 300, 0);
        for (int run = 0; run < 300; run++) begin
            queue_run(random_length(), random_below(7));
        end
        drain("output stalls");

        // long stalls fill every buffer of the sorter
        set_traffic(200, 200, 4);
        for (int run = 0; run < 400; run++) begin
            queue_run(random_length(), random_below(7));
        end
        drain("bubbles and stalls");

        set_traffic(100, 100, 0);
        for (int run = 0; run < 1500; run++) begin
            queue_run(1 + random_below(9), random_below(7));
        end
        drain("short runs");

        // reset with tuples inside, then a clean start
        set_traffic(100, 300, 0);
        for (int run = 0; run < 40; run++) begin
            queue_run(random_length(), random_below(7));
        end
        repeat (2000) @(posedge clk);
        if (sent == received) begin
            report_error("reset test found the sorter empty");
        end
        apply_reset();
        if (!idle) begin
            report_error("not idle after reset");
        end
        for (int run = 0; run < 200; run++) begin
            queue_run(random_length(), random_below(7));
        end
        drain("after reset");

        for (int pattern = 0; pattern < 7; pattern++) begin
            rate_test(pattern);
        end

        if (errors == 0 && expected_lengths.size() == 0) begin
            $display("%0d runs checked", runs_checked);
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors, %0d runs not seen", errors, expected_lengths.size());
            $fatal(1, "bench failed");
        end
    end

endmodule
