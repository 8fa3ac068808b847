// ----------------------------------------------------------------------------
// smj_ingest_dist_tb.sv  Run forming and flow control of the distributor
// ----------------------------------------------------------------------------
module smj_ingest_dist_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         rst_n;
    logic         port_rst_n;
    logic         job_start;
    logic         tin_valid;
    wire          tin_ready;
    logic [255:0] tin_data;
    logic [3:0]   tin_keep;
    logic         tin_side;
    logic         tin_last;
    wire  [3:0]   lane_valid;
    wire  [255:0] lane_data;
    wire  [3:0]   lane_side;
    wire  [3:0]   lane_last;
    logic [3:0]   lane_credit;
    wire  [3:0]   slot_push;
    wire  [31:0]  slot_number;
    wire  [3:0]   slot_side;
    logic [3:0]   slot_full;
    wire          input_done;
    wire          overflow;
    wire  [16:0]  tuples_placed;

    always #5 clk = ~clk;

    smj_ingest_dist dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_rst_n    (port_rst_n),
        .scan_en       (1'b0),
        .job_start     (job_start),
        .tin_valid     (tin_valid),
        .tin_ready     (tin_ready),
        .tin_data      (tin_data),
        .tin_keep      (tin_keep),
        .tin_side      (tin_side),
        .tin_last      (tin_last),
        .lane_valid    (lane_valid),
        .lane_data     (lane_data),
        .lane_side     (lane_side),
        .lane_last     (lane_last),
        .lane_credit   (lane_credit),
        .slot_push     (slot_push),
        .slot_number   (slot_number),
        .slot_side     (slot_side),
        .slot_full     (slot_full),
        .input_done    (input_done),
        .overflow      (overflow),
        .tuples_placed (tuples_placed)
    );

    int errors = 0;
    int cycle  = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // ------------------------------------------------------------------------
    // Reference run forming
    // ------------------------------------------------------------------------
    typedef struct {
        logic [63:0] data;
        logic        side;
        logic        last;
    } tuple_t;

    typedef struct {
        int   slot;
        logic side;
    } slot_t;

    tuple_t expected [4][$];
    slot_t  expected_slot [4][$];
    bit     model_open [4];
    int     model_count [4];
    bit     model_side;
    int     model_next_slot;
    bit     model_discard;
    bit     model_overflow;
    bit     model_ended;
    int     model_tuples;

    function automatic void model_reset();
        for (int k = 0; k < 4; k++) begin
            model_open[k]  = 0;
            model_count[k] = 0;
        end
        model_next_slot = 0;
        model_discard   = 0;
        model_overflow  = 0;
        model_ended     = 0;
        model_tuples    = 0;
    endfunction

    function automatic void model_close(int k);
        if (model_open[k]) begin
            expected[k][expected[k].size()-1].last = 1'b1;
            model_open[k] = 0;
        end
    endfunction

    function automatic void model_beat(logic [255:0] data, logic [3:0] keep, logic side, logic last);
        int need;
        if (model_discard) begin
            if (last) model_ended = 1;
            return;
        end
        if (side != model_side) begin
            for (int k = 0; k < 4; k++) model_close(k);
        end
        need = 0;
        for (int k = 0; k < 4; k++) begin
            if (keep[k] && !model_open[k]) need++;
        end
        if (model_next_slot + need > 256) begin
            for (int k = 0; k < 4; k++) model_close(k);
            model_overflow = 1;
            model_discard  = 1;
            if (last) model_ended = 1;
            return;
        end
        for (int k = 0; k < 4; k++) begin
            if (keep[k]) begin
                if (!model_open[k]) begin
                    expected_slot[k].push_back('{model_next_slot, side});
                    model_next_slot++;
                    model_open[k]  = 1;
                    model_count[k] = 0;
                end
                expected[k].push_back('{data[64*k +: 64], side, 1'b0});
                model_count[k]++;
                model_tuples++;
                if (model_count[k] == 256) model_close(k);
            end
        end
        model_side = side;
        if (last) begin
            for (int k = 0; k < 4; k++) model_close(k);
            model_ended = 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Ingest monitor
    // ------------------------------------------------------------------------
    bit in_job = 0;
    bit last_taken = 0;
    int beats_taken = 0;
    int first_take = 0;
    int last_take = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (last_taken && tin_ready) fail("tin_ready high in the cycle after tin_last");
            if (!in_job && tin_ready) fail("tin_ready high outside a job");
        end
        last_taken <= 0;
        if (tin_valid && tin_ready) begin
            model_beat(tin_data, tin_keep, tin_side, tin_last);
            if (beats_taken == 0) first_take = cycle;
            last_take = cycle;
            beats_taken++;
            if (tin_last) begin
                last_taken <= 1;
                in_job     <= 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane models
    // ------------------------------------------------------------------------
    int lane_pop_percent = 100;
    int slot_pop_percent = 100;

    tuple_t received [4][$];
    int     received_cycle [4][$];
    int     slot_count [4];
    int     tuples_seen = 0;

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            logic pop;
            if (!rst_n) begin
                received[k].delete();
                received_cycle[k].delete();
                lane_credit[k] <= 1'b0;
                slot_count[k]  = 0;
                slot_full[k]   <= 1'b0;
            end else begin
                // in_ port: capture, a cycle in the FIFO, then pop
                if (lane_valid[k]) begin
                    received[k].push_back('{lane_data[64*k +: 64], lane_side[k], lane_last[k]});
                    received_cycle[k].push_back(cycle);
                    if (received[k].size() > 8) fail($sformatf("lane %0d receive FIFO overrun", k));
                end
                pop = (received[k].size() > 0) && (received_cycle[k][0] + 2 <= cycle)
                    && ($urandom_range(99) < lane_pop_percent);
                lane_credit[k] <= pop;
                if (pop) begin
                    tuple_t got;
                    tuple_t want;
                    got = received[k].pop_front();
                    void'(received_cycle[k].pop_front());
                    tuples_seen++;
                    if (expected[k].size() == 0) begin
                        fail($sformatf("lane %0d got an unexpected tuple %h", k, got.data));
                    end else begin
                        want = expected[k].pop_front();
                        if (got.data !== want.data || got.side !== want.side || got.last !== want.last)
                            fail($sformatf("lane %0d got %h side %0d last %0d, expected %h side %0d last %0d",
                                           k, got.data, got.side, got.last, want.data, want.side, want.last));
                    end
                end

                // slot FIFO of the write adapter
                if (slot_push[k]) begin
                    if (expected_slot[k].size() == 0) begin
                        fail($sformatf("lane %0d unexpected slot push %0d", k, slot_number[8*k +: 8]));
                    end else begin
                        slot_t want_slot;
                        want_slot = expected_slot[k].pop_front();
                        if (slot_number[8*k +: 8] != want_slot.slot[7:0] || slot_side[k] != want_slot.side)
                            fail($sformatf("lane %0d slot %0d side %0d, expected %0d side %0d", k,
                                           slot_number[8*k +: 8], slot_side[k], want_slot.slot, want_slot.side));
                    end
                end
                slot_full[k] <= (slot_count[k] + slot_push[k]) >= 5;
                slot_count[k] = slot_count[k] + slot_push[k];
                if (slot_count[k] > 8) fail($sformatf("lane %0d slot FIFO overrun", k));
                if (slot_count[k] > 0 && $urandom_range(99) < slot_pop_percent) slot_count[k]--;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    int idle_percent = 0;

    task automatic send(input logic [3:0] keep, input logic side, input logic last);
        @(negedge clk);
        while ($urandom_range(99) < idle_percent) begin
            tin_valid = 1'b0;
            @(negedge clk);
        end
        tin_valid = 1'b1;
        for (int w = 0; w < 8; w++) tin_data[32*w +: 32] = $urandom;
        tin_keep = keep;
        tin_side = side;
        tin_last = last;
        while (!tin_ready) @(negedge clk);
        @(posedge clk);
        #1;
        tin_valid = 1'b0;
    endtask

    task automatic start_job();
        @(negedge clk);
        job_start = 1'b1;
        in_job    = 1;
        model_reset();
        beats_taken = 0;
        @(negedge clk);
        job_start = 1'b0;
    endtask

    task automatic finish_job(input string name);
        int wait_cycles = 0;
        while (!(input_done && expected[0].size() == 0 && expected[1].size() == 0
                 && expected[2].size() == 0 && expected[3].size() == 0) && wait_cycles < 20000) begin
            @(negedge clk);
            wait_cycles++;
        end
        repeat (4) @(negedge clk);
        if (!input_done) fail($sformatf("%s: input_done low", name));
        for (int k = 0; k < 4; k++) begin
            if (expected[k].size() != 0) fail($sformatf("%s: lane %0d lacks %0d tuples", name, k, expected[k].size()));
            if (expected_slot[k].size() != 0) fail($sformatf("%s: lane %0d lacks slot pushes", name, k));
        end
        if (overflow !== model_overflow) fail($sformatf("%s: overflow %0d, expected %0d", name, overflow, model_overflow));
        if (tuples_placed != model_tuples) fail($sformatf("%s: tuples_placed %0d, expected %0d", name, tuples_placed, model_tuples));
        $display("job %-26s beats %6d  tuples %6d  slots %3d  overflow %0d", name, beats_taken, model_tuples,
                 model_next_slot, model_overflow);
    endtask

    function automatic logic [3:0] random_keep();
        int pick = $urandom_range(99);
        if (pick < 45) return 4'b1111;
        if (pick < 50) return 4'b0000;
        return 4'($urandom);
    endfunction

    task automatic random_job(input string name, input int beats, input int flip_percent);
        logic side = 1'($urandom);
        start_job();
        for (int b = 0; b < beats; b++) begin
            if ($urandom_range(99) < flip_percent) side = ~side;
            send(random_keep(), side, b == beats - 1);
        end
        finish_job(name);
    endtask

    initial begin
        rst_n       = 1'b0;
        port_rst_n  = 1'b0;
        job_start   = 1'b0;
        tin_valid   = 1'b0;
        tin_data    = '0;
        tin_keep    = '0;
        tin_side    = 1'b0;
        tin_last    = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        port_rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // full rate with lanes that keep up
        start_job();
        for (int b = 0; b < 2000; b++) send(4'b1111, b >= 1000, b == 1999);
        finish_job("full rate");
        $display("RATE ingest %.3f beats per cycle (%0d beats in %0d cycles), %.2f tuples per cycle",
                 real'(beats_taken) / real'(last_take - first_take + 1), beats_taken,
                 last_take - first_take + 1, 4.0 * real'(beats_taken) / real'(last_take - first_take + 1));
        if (beats_taken != last_take - first_take + 1) fail("ingest did not sustain one beat per cycle");

        // run closure rules
        start_job();
        for (int b = 0; b < 600; b++) send(4'b1111, 1'b0, 1'b0);
        send(4'b0101, 1'b0, 1'b0);
        send(4'b0000, 1'b1, 1'b0);
        send(4'b0011, 1'b1, 1'b0);
        send(4'b1100, 1'b0, 1'b1);
        finish_job("256 and side change");

        start_job();
        send(4'b1111, 1'b0, 1'b0);
        send(4'b0110, 1'b1, 1'b1);
        finish_job("side change with last");

        start_job();
        send(4'b1011, 1'b1, 1'b0);
        send(4'b0000, 1'b1, 1'b0);
        send(4'b0000, 1'b1, 1'b1);
        finish_job("empty last beat");

        start_job();
        send(4'b0000, 1'b0, 1'b1);
        finish_job("only an empty beat");

        // overflow: R takes 2 slots, S fills 252, the next beat needs 4 with 2 left
        start_job();
        send(4'b0011, 1'b0, 1'b0);
        for (int b = 0; b < 63 * 256; b++) send(4'b1111, 1'b1, 1'b0);
        send(4'b1111, 1'b1, 1'b0);
        for (int b = 0; b < 10; b++) send(4'b1111, 1'b0, 1'b0);
        send(4'b0001, 1'b1, 1'b1);
        finish_job("slots exhausted");
        if (!overflow) fail("slots exhausted: no overflow");
        if (tuples_placed != 2 + 252 * 256) fail("slots exhausted: wrong tuple count");

        // overflow on the beat with tin_last
        start_job();
        for (int b = 0; b < 255; b++) send(4'b0001, b[0], 1'b0);
        send(4'b1111, 1'b1, 1'b1);
        finish_job("overflow on tin_last");

        // exactly 256 slots, then one more run
        start_job();
        for (int b = 0; b < 252; b++) send(4'b0001, b[0], 1'b0);
        send(4'b1111, 1'b0, 1'b0);
        send(4'b1111, 1'b0, 1'b0);
        send(4'b0001, 1'b1, 1'b0);
        send(4'b0010, 1'b1, 1'b1);
        finish_job("256 slots then overflow");

        start_job();
        for (int b = 0; b < 252; b++) send(4'b0001, b[0], 1'b0);
        send(4'b1111, 1'b0, 1'b0);
        send(4'b1111, 1'b0, 1'b1);
        finish_job("exactly 256 slots");

        // random traffic with slow lanes and gaps
        for (int j = 0; j < 12; j++) begin
            lane_pop_percent = 20 + 10 * (j % 8);
            slot_pop_percent = (j % 3 == 0) ? 3 : 60;
            idle_percent     = (j % 2) ? 30 : 0;
            random_job($sformatf("random %0d", j), 300 + 200 * (j % 4), (j % 4 == 3) ? 40 : 4);
        end

        // port reset falls one cycle ahead of the logic reset
        lane_pop_percent = 100;
        slot_pop_percent = 100;
        idle_percent     = 0;
        start_job();
        @(negedge clk);
        if (!tin_ready) fail("tin_ready low during a job");
        port_rst_n = 1'b0;
        @(negedge clk);
        if (tin_ready) fail("tin_ready high after port_rst_n fell");
        rst_n = 1'b0;
        in_job = 0;
        repeat (4) @(negedge clk);
        if (tin_ready) fail("tin_ready high in reset");
        rst_n = 1'b1;
        @(negedge clk);
        if (tin_ready) fail("tin_ready high before port_rst_n rose");
        port_rst_n = 1'b1;
        for (int k = 0; k < 4; k++) begin
            expected[k].delete();
            expected_slot[k].delete();
        end
        repeat (3) @(negedge clk);
        if (tin_ready) fail("tin_ready high without a job");
        random_job("after reset", 200, 10);

        if (errors == 0) begin
            $display("BENCH PASS smj_ingest_dist (%0d tuples checked)", tuples_seen);
        end else begin
            $display("BENCH FAIL smj_ingest_dist (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("BENCH FAIL smj_ingest_dist (timeout)");
        $finish;
    end

endmodule
