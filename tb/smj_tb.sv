// ----------------------------------------------------------------------------
// smj_tb.sv  Self-checking top-level testbench of smj_top
// ----------------------------------------------------------------------------
module smj_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import smj_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic core_clk;
    logic fab_clk;
    logic reg_clk;
    logic core_rst_n;
    logic fab_rst_n;
    logic reg_rst_n;
    logic por_n;

    real  core_period;

    initial begin
        core_period = 1.25;
        if ($value$plusargs("period_ns=%f", core_period)) begin
            $display("core_clk period %0.3f ns", core_period);
        end
        core_clk = 1'b0;
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    // The offsets keep the three clocks' edges apart.
    initial begin
        fab_clk = 1'b0;
        #0.37;
        forever begin
            #0.5;
            fab_clk = ~fab_clk;
        end
    end

    initial begin
        reg_clk = 1'b0;
        #2.91;
        forever begin
            #5.0;
            reg_clk = ~reg_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         tin_valid;
    logic         tin_ready;
    logic [255:0] tin_data;
    logic [3:0]   tin_keep;
    logic         tin_side;
    logic         tin_last;

    logic         pair_valid;
    logic         pair_ready;
    logic [255:0] pair_data;
    logic [3:0]   pair_keep;

    logic         rw_valid;
    logic         rw_ready;
    logic [31:0]  rw_addr;
    logic [255:0] rw_data;
    logic         rw_last;

    logic         rr_req_valid;
    logic         rr_req_ready;
    logic [31:0]  rr_req_addr;
    logic [6:0]   rr_req_beats;
    logic [5:0]   rr_req_tag;
    logic         rr_rsp_valid;
    logic         rr_rsp_ready;
    logic [255:0] rr_rsp_data;
    logic [5:0]   rr_rsp_tag;
    logic         rr_rsp_last;

    logic         csr_req;
    logic         csr_ack;
    logic         csr_we;
    logic [15:0]  csr_addr;
    logic [31:0]  csr_wdata;
    logic [31:0]  csr_rdata;

    logic         pw_valid;
    logic [511:0] pw_data;
    logic         pe_valid;
    logic [511:0] pe_data;

    logic         scan_en;
    logic         test_mode;
    logic [51:0]  scan_in;
    logic [51:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design and agents
    // ------------------------------------------------------------------------
    smj_top dut (
        .core_clk     (core_clk),
        .fab_clk      (fab_clk),
        .reg_clk      (reg_clk),
        .core_rst_n   (core_rst_n),
        .fab_rst_n    (fab_rst_n),
        .reg_rst_n    (reg_rst_n),
        .por_n        (por_n),
        .tin_valid    (tin_valid),
        .tin_ready    (tin_ready),
        .tin_data     (tin_data),
        .tin_keep     (tin_keep),
        .tin_side     (tin_side),
        .tin_last     (tin_last),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_data    (pair_data),
        .pair_keep    (pair_keep),
        .rw_valid     (rw_valid),
        .rw_ready     (rw_ready),
        .rw_addr      (rw_addr),
        .rw_data      (rw_data),
        .rw_last      (rw_last),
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
        .csr_req      (csr_req),
        .csr_ack      (csr_ack),
        .csr_we       (csr_we),
        .csr_addr     (csr_addr),
        .csr_wdata    (csr_wdata),
        .csr_rdata    (csr_rdata),
        .pw_valid     (pw_valid),
        .pw_data      (pw_data),
        .pe_valid     (pe_valid),
        .pe_data      (pe_data),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    smj_csr_host u_host (
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .csr_req   (csr_req),
        .csr_ack   (csr_ack),
        .csr_we    (csr_we),
        .csr_addr  (csr_addr),
        .csr_wdata (csr_wdata),
        .csr_rdata (csr_rdata)
    );

    smj_tuple_source u_source (
        .core_clk  (core_clk),
        .tin_ready (tin_ready),
        .tin_valid (tin_valid),
        .tin_data  (tin_data),
        .tin_keep  (tin_keep),
        .tin_side  (tin_side),
        .tin_last  (tin_last)
    );

    smj_fabric_model u_fabric (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .rw_valid     (rw_valid),
        .rw_ready     (rw_ready),
        .rw_addr      (rw_addr),
        .rw_data      (rw_data),
        .rw_last      (rw_last),
        .rr_req_valid (rr_req_valid),
        .rr_req_ready (rr_req_ready),
        .rr_req_addr  (rr_req_addr),
        .rr_req_beats (rr_req_beats),
        .rr_req_tag   (rr_req_tag),
        .rr_rsp_valid (rr_rsp_valid),
        .rr_rsp_ready (rr_rsp_ready),
        .rr_rsp_data  (rr_rsp_data),
        .rr_rsp_tag   (rr_rsp_tag),
        .rr_rsp_last  (rr_rsp_last)
    );

    smj_pair_sink u_sink (
        .core_clk   (core_clk),
        .pair_ready (pair_ready)
    );

    smj_scoreboard u_score (
        .core_clk   (core_clk),
        .rw_valid   (rw_valid),
        .rw_ready   (rw_ready),
        .rw_addr    (rw_addr),
        .rw_data    (rw_data),
        .rw_last    (rw_last),
        .pair_valid (pair_valid),
        .pair_ready (pair_ready),
        .pair_data  (pair_data),
        .pair_keep  (pair_keep)
    );

    smj_neighbor_bus u_bus (
        .fab_clk   (fab_clk),
        .fab_rst_n (fab_rst_n),
        .pw_valid  (pw_valid),
        .pw_data   (pw_data),
        .pe_valid  (pe_valid),
        .pe_data   (pe_data)
    );

    smj_port_monitor u_monitor (
        .core_clk     (core_clk),
        .fab_clk      (fab_clk),
        .reg_clk      (reg_clk),
        .core_rst_n   (core_rst_n),
        .fab_rst_n    (fab_rst_n),
        .reg_rst_n    (reg_rst_n),
        .tin_valid    (tin_valid),
        .tin_ready    (tin_ready),
        .tin_data     (tin_data),
        .tin_keep     (tin_keep),
        .tin_side     (tin_side),
        .tin_last     (tin_last),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_data    (pair_data),
        .pair_keep    (pair_keep),
        .rw_valid     (rw_valid),
        .rw_ready     (rw_ready),
        .rw_addr      (rw_addr),
        .rw_data      (rw_data),
        .rw_last      (rw_last),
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
        .csr_req      (csr_req),
        .csr_ack      (csr_ack),
        .csr_rdata    (csr_rdata),
        .pe_valid     (pe_valid),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int          errors;
    int          printed;
    string       test_name;
    int          expected_job;
    logic [31:0] job_base;
    int          job_format;
    logic [31:0] case_counts [0:COUNT_FIELDS-1];
    longint      core_cycle;
    int          tin_ready_cycles;
    bit          input_closed;
    int          loop_max;
    int          ack_late;

    // LOOP_MAX reads taken while a job of run_job runs
    bit          loop_watch;
    longint      loop_watch_from;
    int          loop_highest;
    int          loop_reads;

    // Ingest window of the running job's case
    int          window_first;
    int          window_last;
    int          window_beat;
    bit          window_open;
    bit          window_done;
    longint      window_cycles;
    longint      window_tuples;
    longint      window_writes;

    // tin_ready only from a job's start until its last beat is taken
    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (tin_ready === 1'b1) begin
            tin_ready_cycles = tin_ready_cycles + 1;
        end
        if (tin_valid === 1'b1 && tin_ready === 1'b1 && tin_last === 1'b1) begin
            input_closed = 1'b1;
        end else if (input_closed && tin_ready === 1'b1) begin
            fail("tin_ready high with no job taking input");
            input_closed = 1'b0;
        end
    end

    // From the transfer of the window's first beat to that of its last, both
    // cycles included, with the run write beats of the same cycles
    always @(posedge core_clk) begin
        bit taken;
        taken = (tin_valid === 1'b1 && tin_ready === 1'b1);
        if (taken && window_last > 0 && window_beat == window_first) begin
            window_open = 1'b1;
        end
        if (window_open) begin
            window_cycles = window_cycles + 1;
            if (taken) begin
                window_tuples = window_tuples + $countones(tin_keep);
            end
            if (rw_valid === 1'b1 && rw_ready === 1'b1) begin
                window_writes = window_writes + 1;
            end
        end
        if (taken) begin
            if (window_open && window_beat == window_last) begin
                window_open = 1'b0;
                window_done = 1'b1;
            end
            window_beat = window_beat + 1;
        end
    end

    function automatic void fail(string text);
        errors  = errors + 1;
        printed = printed + 1;
        if (printed <= 30) begin
            $display("%t FAIL: %s", $realtime, text);
        end
    endfunction

    function automatic void note(string text);
        $display("%t %s", $realtime, text);
    endfunction

    function automatic string fixed3(real value);
        return $sformatf("%0.3f", value);
    endfunction

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic reg_cycles(int count);
        repeat (count) @(posedge reg_clk);
    endtask

    // ------------------------------------------------------------------------
    // Register port host
    // ------------------------------------------------------------------------
    // With strict set, csr_ack must come on the third edge after csr_req is
    // raised: the engine samples the request on the first and answers two
    // cycles later. Right after a register reset the engine may take longer.
    task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                              output logic [31:0] data, input bit strict = 1'b1);
        u_host.command_write   = write;
        u_host.command_address = address;
        u_host.command_data    = value;
        u_host.command_hold    = 0;
        u_host.requested       = u_host.requested + 1;
        while (u_host.completed != u_host.requested) begin
            @(posedge reg_clk);
        end
        data = u_host.read_data;
        if (!u_host.acked) begin
            fail($sformatf("no csr_ack for the access to %h", address));
        end else if (strict && u_host.ack_edges != 4) begin
            // Reported three times, then only counted, so that other failures still show.
            ack_late = ack_late + 1;
            if (ack_late <= 3) begin
                fail($sformatf("csr_ack %0d cycles after csr_req rose at %h, 4 expected", u_host.ack_edges, address));
            end else begin
                errors = errors + 1;
            end
        end
    endtask

    // Raise csr_req for a number of cycles whether or not csr_ack comes
    task automatic csr_hold(logic [15:0] address, logic [31:0] value, int cycles, output bit acked);
        u_host.command_write   = 1'b1;
        u_host.command_address = address;
        u_host.command_data    = value;
        u_host.command_hold    = cycles;
        u_host.requested       = u_host.requested + 1;
        while (u_host.completed != u_host.requested) begin
            @(posedge reg_clk);
        end
        acked = u_host.acked;
        u_host.command_hold = 0;
    endtask

    // An access that a register reset may cut short
    task automatic csr_try(logic [15:0] address, logic [31:0] value, output bit acked);
        u_host.command_write    = 1'b1;
        u_host.command_address  = address;
        u_host.command_data     = value;
        u_host.command_hold     = 0;
        u_host.command_withdraw = 1'b1;
        u_host.requested        = u_host.requested + 1;
        while (u_host.completed != u_host.requested) begin
            @(posedge reg_clk);
        end
        acked = u_host.acked;
        u_host.command_withdraw = 1'b0;
    endtask

    task automatic csr_write(logic [15:0] address, logic [31:0] value, bit strict = 1'b1);
        logic [31:0] unused;
        csr_access(1'b1, address, value, unused, strict);
    endtask

    task automatic csr_read(logic [15:0] address, output logic [31:0] data, input bit strict = 1'b1);
        csr_access(1'b0, address, '0, data, strict);
    endtask

    task automatic csr_expect(logic [15:0] address, logic [31:0] expected, string what, bit strict = 1'b1);
        logic [31:0] data;
        csr_read(address, data, strict);
        if (data !== expected) begin
            fail($sformatf("%s: register %h reads %h, %h expected", what, address, data, expected));
        end
    endtask

    // LOOP_MAX is the longest request to grant time since the job started,
    // so while the bench watches a job no read may be lower than an earlier
    // read of the same job. Reads start 40 register cycles after START, when
    // the snapshot holds the cleared figure of the new job.
    task automatic read_loop_max(output int value);
        logic [31:0] data;
        csr_read(REG_LOOP_MAX, data);
        value = int'(data);
        if (loop_watch && core_cycle >= loop_watch_from) begin
            loop_reads = loop_reads + 1;
            if (value < loop_highest) begin
                fail($sformatf("LOOP_MAX fell from %0d to %0d during job %0d", loop_highest, value, expected_job));
            end else begin
                loop_highest = value;
            end
        end
    endtask

    task automatic watch_loop_max();
        loop_watch      = 1'b1;
        loop_watch_from = core_cycle + 40 * 8;
        loop_highest    = 0;
        loop_reads      = 0;
    endtask

    // Poll STATUS until every bit in mask equals value, and read LOOP_MAX
    // after each STATUS read while a job is watched
    task automatic wait_status(logic [31:0] mask, logic [31:0] value, int polls, string what,
                               output logic [31:0] status);
        int count;
        int unused;
        count = 0;
        do begin
            csr_read(REG_STATUS, status);
            if (loop_watch) begin
                read_loop_max(unused);
            end
            count = count + 1;
        end while ((status & mask) !== value && count < polls);
        if ((status & mask) !== value) begin
            fail($sformatf("%s: STATUS %h after %0d reads", what, status, count));
        end
    endtask

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------
    task automatic prepare_job(string name, logic [31:0] run_base);
        u_source.load(name);
        u_score.load(name);
        $readmemh({CASE_ROOT, name, "/counts.hex"}, case_counts);
        job_base   = run_base;
        job_format = int'(case_counts[COUNT_KEY_FORMAT]);
        note($sformatf("job %s: %0d beats, %0d tuples, %0d runs, %0d pairs", name, case_counts[COUNT_BEATS],
                       case_counts[COUNT_TUPLES], case_counts[COUNT_RUNS], case_counts[COUNT_PAIRS]));
    endtask

    // The checkers take the job before START, so that nothing the job does
    // can reach them first.
    task automatic arm_job(bit restart_source = 1'b1);
        input_closed  = 1'b0;
        window_first  = int'(case_counts[COUNT_WINDOW_FIRST]);
        window_last   = int'(case_counts[COUNT_WINDOW_LAST]);
        window_beat   = 0;
        window_open   = 1'b0;
        window_done   = 1'b0;
        window_cycles = 0;
        window_tuples = 0;
        window_writes = 0;
        u_fabric.begin_job(4'((expected_job + 1) % 16));
        u_score.begin_job(job_base);
        if (restart_source) begin
            u_source.start();
        end
    endtask

    task automatic send_start(bit strict = 1'b1);
        csr_write(REG_CTRL, {29'd0, 2'(job_format), 1'b1}, strict);
    endtask

    task automatic start_job(bit strict = 1'b1, bit restart_source = 1'b1);
        csr_write(REG_RUN_BASE, job_base, strict);
        arm_job(restart_source);
        send_start();
        expected_job = (expected_job + 1) % 16;
    endtask

    task automatic wait_input(int limit);
        longint first;
        int     count;
        int     unused;
        first = core_cycle;
        count = 0;
        while (!u_source.done && count < limit) begin
            if (loop_watch) begin
                read_loop_max(unused);
            end else begin
                @(posedge core_clk);
            end
            count = int'(core_cycle - first);
        end
        if (!u_source.done) begin
            fail($sformatf("ingest not finished after %0d cycles: %0d beats taken", limit, u_source.beats_sent));
        end
    endtask

    task automatic finish_job(int limit = 200000);
        logic [31:0] status;
        logic [31:0] expected_status;

        wait_input(limit);

        // Snapshots are at most 16 cycles old, so STATUS now shows this job.
        reg_cycles(20);
        wait_status((1 << STATUS_DONE) | (1 << STATUS_BUSY), (1 << STATUS_DONE), limit / 32, "job end", status);
        expected_status = (1 << STATUS_DONE) | (case_counts[COUNT_OVERFLOW] << STATUS_OVERFLOW);
        if (status !== expected_status) begin
            fail($sformatf("STATUS %h at the job's end, %h expected", status, expected_status));
        end
        u_score.finish();
        csr_expect(REG_JOB, expected_job, "job number");
        csr_expect(REG_TUPLES, case_counts[COUNT_TUPLES], "TUPLES");
        csr_expect(REG_PAIRS, case_counts[COUNT_PAIRS], "PAIRS");
        csr_expect(REG_RUNS, case_counts[COUNT_RUNS], "RUNS");
        read_loop_max(loop_max);
        note($sformatf("job %0d done: %0d pairs, %0d runs committed, LOOP_MAX %0d, cycle %0d", expected_job,
                       u_score.delivered, u_score.commits, loop_max, core_cycle));
        if (loop_watch) begin
            note($sformatf("LOOP_MAX read %0d times during job %0d, never lower than before", loop_reads,
                           expected_job));
            loop_watch = 1'b0;
        end
    endtask

    task automatic run_job(string name, logic [31:0] run_base, int limit = 200000);
        prepare_job(name, run_base);
        start_job();
        watch_loop_max();
        finish_job(limit);
    endtask

    // Tuples per cycle over the last job's ingest window
    function automatic real window_rate();
        if (!window_done || window_cycles == 0) begin
            fail("the ingest window was not seen");
            return 0.0;
        end
        return real'(window_tuples) / real'(window_cycles);
    endfunction

    // Lowest stream rate of the four lanes over the last job's fetches
    function automatic real stream_lowest();
        real lowest;
        lowest = u_fabric.stream_rate(0);
        for (int lane = 0; lane < LANES; lane++) begin
            note($sformatf("lane %0d: %0d older runs streamed, %0d beats in %0d cycles", lane, u_fabric.fetches[lane],
                           u_fabric.fetch_beats[lane], u_fabric.fetch_cycles[lane]));
            if (u_fabric.fetches[lane] == 0) begin
                fail($sformatf("lane %0d streamed no older run", lane));
            end
            if (u_fabric.stream_rate(lane) < lowest) begin
                lowest = u_fabric.stream_rate(lane);
            end
        end
        return lowest;
    endfunction

    // Wait until a job is well into its traffic
    task automatic wait_traffic(int pairs, int limit);
        int count;
        count = 0;
        while (u_score.delivered < pairs && !u_source.done && count < limit) begin
            @(posedge core_clk);
            count = count + 1;
        end
    endtask

    // Wait until the fabric owes the running job a number of read requests
    task automatic wait_owed(int requests, int limit);
        int count;
        count = 0;
        while (u_fabric.unanswered() < requests && count < limit) begin
            @(posedge core_clk);
            count = count + 1;
        end
        if (u_fabric.unanswered() < requests) begin
            fail($sformatf("%0d read requests owed after %0d cycles, %0d expected", u_fabric.unanswered(), limit,
                           requests));
        end
    endtask

    // Drive a reset pin low at a random point inside a cycle of its clock.
    // por_n is counted in reg_clk cycles, the slowest clock, unless it falls
    // together with core_rst_n ("core_por").
    task automatic pulse_reset(string pin, int cycles);
        real period;
        period = (pin == "core" || pin == "core_por") ? core_period : (pin == "fab") ? 1.0 : 10.0;
        #(period * real'(u_bus.random_state % 97) / 100.0);
        case (pin)
            "core":     core_rst_n = 1'b0;
            "core_por": begin
                core_rst_n = 1'b0;
                por_n      = 1'b0;
            end
            "fab":      fab_rst_n  = 1'b0;
            "por":      por_n      = 1'b0;
            default:    reg_rst_n  = 1'b0;
        endcase
        #(period * real'(cycles));
        case (pin)
            "core":     core_rst_n = 1'b1;
            "core_por": begin
                core_rst_n = 1'b1;
                por_n      = 1'b1;
            end
            "fab":      fab_rst_n  = 1'b1;
            "por":      por_n      = 1'b1;
            default:    reg_rst_n  = 1'b1;
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Agent settings
    // ------------------------------------------------------------------------
    task automatic ports_ready();
        u_source.gap_percent          = 0;
        u_sink.ready_percent          = 100;
        u_fabric.write_ready_percent   = 100;
        u_fabric.request_ready_percent = 100;
        u_fabric.gap_percent           = 0;
    endtask

    task automatic ports_random(int gaps, int ready);
        u_source.gap_percent           = gaps;
        u_sink.ready_percent           = ready;
        u_fabric.write_ready_percent   = ready;
        u_fabric.request_ready_percent = ready;
        u_fabric.gap_percent           = gaps;
    endtask

    task automatic latency(int low, int high);
        u_fabric.latency_min = low;
        u_fabric.latency_max = high;
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    task automatic test_workload();
        real ingest_peak;
        real result_peak;
        real result_sustained;

        ports_ready();
        latency(READ_LATENCY_MAX, READ_LATENCY_MAX);
        run_job("workload", 32'h4000_0000);

        // The sorters' buffers hide a lost run write cycle over these two
        // runs, so the sustained ingest figure comes from test=backlog.
        note($sformatf("ingest beats %0d to %0d: %s tuples a cycle, %0d run write beats in %0d cycles", window_first,
                       window_last, fixed3(window_rate()), window_writes, window_cycles));
        ingest_peak = real'(u_source.peak_tuples) / 64.0;
        result_peak = real'(u_score.peak_pairs) / 64.0;
        result_sustained = 0.0;
        if (u_score.window_end_cycle > u_score.window_start_cycle && u_score.window_start_cycle >= 0) begin
            result_sustained = real'(u_score.window_end_count - u_score.window_start_count)
                             / real'(u_score.window_end_cycle - u_score.window_start_cycle);
        end else begin
            fail("the result window was not seen");
        end
        // The result window stays inside each lane's join of one S run,
        // because every further fresh run costs a pair trip and a fetch.
        note($sformatf("pairs %0d to %0d in %0d cycles", u_score.window_start_count, u_score.window_end_count,
                       u_score.window_end_cycle - u_score.window_start_cycle));
        $display("FIGURE ingest_peak_per_cycle %s", fixed3(ingest_peak));
        $display("FIGURE result_peak_per_cycle %s", fixed3(result_peak));
        $display("FIGURE result_sustained_per_cycle %s", fixed3(result_sustained));
        if (u_source.peak_tuples < 4 * 64) begin
            fail($sformatf("ingest peak %0d tuples in 64 cycles, 256 required", u_source.peak_tuples));
        end
        if (u_score.peak_pairs < 4 * 64) begin
            fail($sformatf("result peak %0d pairs in 64 cycles, 256 required", u_score.peak_pairs));
        end
        if (result_sustained < 4.0) begin
            fail("sustained result rate below four per cycle");
        end
    endtask

    task automatic test_pairloop();
        ports_ready();
        latency(4, 4);
        run_job("pairloop", 32'h0010_0000);
        $display("FIGURE pair_issue_cycles %0d", loop_max);
        if (loop_max < 1 || loop_max > LOOP_BOUND) begin
            fail($sformatf("LOOP_MAX %0d, at most %0d allowed and at least one request expected", loop_max,
                           LOOP_BOUND));
        end
    endtask

    task automatic test_stalls();
        ports_random(30, 60);
        latency(1, READ_LATENCY_MAX);
        run_job("mixed_unsigned", 32'h0800_0000);
        ports_random(10, 35);
        run_job("mixed_signed", 32'h0801_0000);
    endtask

    task automatic test_groups();
        ports_ready();
        latency(1, 3);

        // The case depends on the order of the sorters' free entries from
        // reset, so it runs first.
        run_job("tail_reuse", 32'h0024_0000);

        u_score.group_check = 1'b1;
        run_job("groups", 32'h0020_0000);
        note($sformatf("%0d pairs followed a pair of their own group, %0d of them after idle cycles",
                       u_score.group_pairs, u_score.group_bubbles));
        if (u_score.group_pairs < 400) begin
            fail("too few pairs inside groups to judge the group rate");
        end
        if (u_score.group_bubbles != 0) begin
            fail($sformatf("%0d idle cycles inside groups that fit the group buffer", u_score.group_bubbles));
        end
        u_score.group_check = 1'b0;

        // A fifth group offered to merge cell 7
        run_job("open_groups", 32'h0028_0000);
    endtask

    task automatic test_ranges();
        ports_random(5, 90);
        latency(1, READ_LATENCY_MAX);
        run_job("ranges", 32'h0030_0000);
    endtask

    task automatic test_partial();
        ports_random(20, 80);
        latency(1, READ_LATENCY_MAX);
        run_job("partial_sides", 32'h0040_0000);
        run_job("partial_edges", 32'h0050_0000);
        run_job("single", 32'h0060_0000);
        run_job("empty", 32'h0070_0000);
    endtask

    task automatic test_formats();
        ports_ready();
        latency(1, 6);
        run_job("format_unsigned", 32'h0100_0000);
        run_job("format_signed", 32'h0200_0000);
        run_job("format_float", 32'h0300_0000);
        run_job("format_reserved", 32'h0400_0000);
    endtask

    task automatic test_overflow();
        ports_random(5, 90);
        latency(1, 8);
        run_job("overflow_fill", 32'hFFF8_0000);
        run_job("overflow_last", 32'h0000_0000);
        run_job("late_runs", 32'h0008_0000);
    endtask

    // Hold pair_ready low from the START until ingest has stalled, so that
    // the sorters fill up behind the lanes' blocked joins
    task automatic blocked_job(string name, logic [31:0] run_base);
        int stalled;

        prepare_job(name, run_base);
        u_sink.hold = 1'b1;
        start_job();
        stalled = 0;
        while (stalled < BACKLOG_STALL && !u_source.done) begin
            @(posedge core_clk);
            stalled = (tin_valid === 1'b1 && tin_ready === 1'b0) ? stalled + 1 : 0;
        end
        note($sformatf("pair_ready released after %0d beats", u_source.beats_sent));
        if (stalled < BACKLOG_STALL) begin
            fail("ingest never stalled while pair_ready was held low");
        end
        u_sink.hold = 1'b0;
        finish_job();
    endtask

    // Sixteen full runs a lane at four tuples a cycle. Four lanes fill the
    // run write port exactly, so from each lane's third run to the last beat
    // the port must take a beat in every cycle.
    task automatic sustained_job();
        real rate;

        run_job("sustained", 32'h0D40_0000);
        rate = window_rate();
        note($sformatf("ingest beats %0d to %0d: %0d tuples in %0d cycles, run write beats in %0d of them",
                       window_first, window_last, window_tuples, window_cycles, window_writes));
        $display("FIGURE ingest_sustained_per_cycle %s", fixed3(rate));
        if (rate < 4.0) begin
            fail($sformatf("sustained ingest %s tuples a cycle, 4.0 required", fixed3(rate)));
        end
        if (window_writes != window_cycles) begin
            fail($sformatf("run write port idle in %0d cycles of the ingest window", window_cycles - window_writes));
        end
    endtask

    task automatic test_backlog();
        ports_ready();
        latency(1, READ_LATENCY_MAX);
        sustained_job();
        run_job("sorted", 32'h0D00_0000);
        blocked_job("backlog_deep", 32'h0D80_0000);
        blocked_job("backlog_front", 32'h0DC0_0000);
    endtask

    // Engine idle: no job may start, the held beat must stay on the port
    task automatic expect_no_job(string what, int cycles);
        int ready_before;
        int sent_before;
        ready_before = tin_ready_cycles;
        sent_before  = u_source.beats_sent;
        core_cycles(cycles);
        if (tin_ready_cycles != ready_before || u_source.beats_sent != sent_before) begin
            fail($sformatf("%s: a job started (tin_ready high %0d cycles)", what, tin_ready_cycles - ready_before));
        end
    endtask

    // Finish the job that a START began, or start the held beat's job now
    task automatic settle_start(bit started);
        if (started) begin
            expected_job = (expected_job + 1) % 16;
            finish_job();
        end else begin
            reg_cycles(20);
            csr_expect(REG_JOB, expected_job, "job number after a START that began no job");
            start_job(1'b1, 1'b0);
            finish_job();
        end
        expect_no_job("after a register reset", 300);
    endtask

    task automatic test_resets();
        logic [31:0] status;
        bit          started;
        bit          acked;

        ports_random(10, 80);
        latency(1, READ_LATENCY_MAX);

        // Core reset alone in mid-traffic. The reset is long enough for the
        // host to read a register and set up the next job inside it, so that
        // the next job's first beat waits on tin_ and a STATUS read starts
        // from the first cycle after the release.
        prepare_job("mixed_unsigned", 32'h0A00_0000);
        start_job();
        wait_traffic(40, 100000);
        note("core reset in mid-job");
        fork
            pulse_reset("core", 80);
            begin
                core_cycles(6);
                input_closed = 1'b1;
                u_source.flush();
                u_score.abort_job();
                csr_read(REG_ID, status);
                prepare_job("groups", 32'h0A10_0000);
                u_source.start();
            end
        join
        csr_read(REG_STATUS, status);
        wait_status((1 << STATUS_ABORTED) | (1 << STATUS_BUSY) | (1 << STATUS_DONE) | (1 << STATUS_START_PENDING),
                    (1 << STATUS_ABORTED), 20, "abort", status);
        csr_expect(REG_JOB, expected_job, "job number after the abort");
        reg_cycles(SNAPSHOT_AGE);
        csr_expect(REG_TUPLES, 0, "TUPLES after a core reset");
        csr_expect(REG_PAIRS, 0, "PAIRS after a core reset");
        csr_expect(REG_RUNS, 0, "RUNS after a core reset");
        csr_expect(REG_LOOP_MAX, 0, "LOOP_MAX after a core reset");
        start_job(1'b1, 1'b0);
        finish_job();

        // START during a core reset
        note("START during a core reset");
        prepare_job("single", 32'h0A20_0000);
        u_source.start();
        fork
            pulse_reset("core", 400);
            begin
                core_cycles(8);
                send_start();
                wait_status((1 << STATUS_START_PENDING), 0, 20, "dropped START", status);
            end
        join
        expect_no_job("START during a core reset", 400);
        csr_read(REG_STATUS, status);
        if (status[STATUS_BUSY] || !status[STATUS_ABORTED] || status[STATUS_START_PENDING]) begin
            fail($sformatf("STATUS %h after a START dropped by a core reset, ABORTED alone expected", status));
        end
        csr_expect(REG_JOB, expected_job, "job number after a dropped START");

        // The beat held on the port goes to the next job.
        start_job(1'b1, 1'b0);
        finish_job();

        // Register reset alone in mid-traffic: the job runs on with its own
        // configuration while the registers return to their reset values.
        note("register reset in mid-job");
        prepare_job("mixed_signed", 32'h0A40_0000);
        start_job();
        wait_traffic(40, 100000);
        pulse_reset("reg", 6);
        csr_expect(REG_ID, ENGINE_ID, "ID right after a register reset", 1'b0);
        csr_expect(REG_RUN_BASE, 32'd0, "RUN_BASE after a register reset");
        csr_expect(REG_CTRL, 32'd0, "CTRL after a register reset");
        finish_job();

        // START during a register reset
        note("START during a register reset");
        prepare_job("single", 32'h0A50_0000);
        u_source.start();
        fork
            pulse_reset("reg", 14);
            begin
                reg_cycles(5);
                csr_hold(REG_CTRL, 32'd1, 6, acked);
                if (acked) begin
                    fail("csr_ack during a register reset");
                end
            end
        join
        expect_no_job("START during a register reset", 300);
        reg_cycles(20);
        csr_expect(REG_JOB, expected_job, "job number after a START during a register reset");
        start_job(1'b1, 1'b0);
        finish_job();

        // Register reset around the START's access. The host is reset with
        // the port. Once the pin has been low for two edges when the request
        // rises, the port is in reset and the START must get no csr_ack and
        // start no job. Closer to the request either outcome is allowed.
        for (int lead = 3; lead >= 0; lead--) begin
            note($sformatf("register reset %0d cycles before a START access", lead));
            prepare_job("single", 32'h0A70_0000);
            csr_write(REG_RUN_BASE, job_base);
            arm_job();
            fork
                begin
                    reg_cycles(lead);
                    csr_try(REG_CTRL, {29'd0, 2'(job_format), 1'b1}, acked);
                end
                begin
                    @(posedge reg_clk);
                    pulse_reset("reg", 6);
                end
            join
            core_cycles(300);
            started = (u_source.beats_sent > 0);
            note($sformatf("reg_rst_n low at %0d edges when csr_req rose: the START was %0s and began %0s",
                           u_host.reset_edges, acked ? "acknowledged" : "not acknowledged",
                           started ? "a job" : "no job"));
            if (u_host.reset_edges >= 2 && (acked || started)) begin
                fail("a START during a register reset was acknowledged or started a job");
            end
            if (!acked && started && u_host.reset_edges < 2) begin
                note("a START cut off by the reset started a job, which the port's rules allow once the core has seen it");
            end
            settle_start(started);
        end

        // Register reset while the START crosses. The job may have started
        // before the reset reached the port. Either way the reset itself
        // must start nothing, and a started job must run with the
        // configuration it captured.
        for (int offset = 0; offset < 3; offset++) begin
            note($sformatf("register reset %0d cycles after a START", offset));
            prepare_job("single", 32'h0A70_0000);
            csr_write(REG_RUN_BASE, job_base);
            arm_job();
            send_start();
            reg_cycles(offset);
            pulse_reset("reg", 6);
            core_cycles(300);
            started = (u_source.beats_sent > 0);
            note($sformatf("the START began %0s", started ? "a job" : "no job"));
            settle_start(started);
        end

        // Pass-through reset in mid-traffic, with a beat on pw_ in every cycle
        note("pass-through reset in mid-job");
        prepare_job("partial_edges", 32'h0A80_0000);
        start_job();
        wait_traffic(10, 100000);
        u_bus.valid_percent = 100;
        pulse_reset("fab", 6);
        fork
            begin
                core_cycles(20);
                u_bus.valid_percent = 60;
            end
            csr_expect(REG_ID, ENGINE_ID, "ID after a pass-through reset");
        join
        finish_job();
    endtask

    // Power-on reset alone clears the job counter and nothing else. It is
    // held for six reg_clk cycles, which is at least four cycles of every
    // clock.
    task automatic test_por();
        ports_random(10, 80);
        latency(1, READ_LATENCY_MAX);

        // Engine idle
        run_job("single", 32'h0B00_0000);
        note("power-on reset with the engine idle");
        pulse_reset("por", 6);
        csr_expect(REG_ID, ENGINE_ID, "ID right after a power-on reset");
        reg_cycles(SNAPSHOT_AGE);
        csr_expect(REG_JOB, 0, "JOB after a power-on reset");
        expected_job = 0;
        run_job("single", 32'h0B10_0000);

        // In mid-traffic, with every core port ready and a pw_ beat in every
        // cycle around the release. The running job keeps going under the
        // cleared number, so its read tags may carry either number.
        note("power-on reset in mid-job");
        prepare_job("mixed_signed", 32'h0B20_0000);
        start_job();
        wait_traffic(40, 100000);
        ports_ready();
        u_bus.valid_percent = 100;
        u_fabric.renumber(4'd0);
        pulse_reset("por", 6);
        expected_job = 0;
        note($sformatf("por_n released with %0d pairs delivered and %0d read beats outstanding", u_score.delivered,
                       u_fabric.queue.size()));
        fork
            begin
                core_cycles(20);
                ports_random(10, 80);
                u_bus.valid_percent = 60;
            end
            csr_expect(REG_ID, ENGINE_ID, "ID right after a power-on reset in mid-job");
        join
        finish_job(8000);

        // The next job is number 1.
        run_job("single", 32'h0B30_0000);
    endtask

    task automatic test_stale();
        ports_ready();
        latency(READ_LATENCY_MAX, READ_LATENCY_MAX);
        u_fabric.hold_stale = 1'b1;

        for (int round = 0; round < 2; round++) begin
            prepare_job("stale_long", 32'h0C00_0000);
            start_job();
            while (!(u_fabric.requests >= 8 && u_fabric.queue.size() >= 4) && !u_source.done) begin
                @(posedge core_clk);
            end
            while (u_fabric.queue.size() < 4) begin
                @(posedge core_clk);
            end
            note($sformatf("round %0d: reset with %0d read beats outstanding", round, u_fabric.queue.size()));

            // Round 0 resets the core and the register port together, round 1 the core alone.
            fork
                pulse_reset("core", 60);
                if (round == 0) begin
                    pulse_reset("reg", 8);
                end
                begin
                    core_cycles(6);
                    input_closed = 1'b1;
                    u_source.flush();
                    u_score.abort_job();
                end
            join

            // Same configuration, started at once
            prepare_job("stale_short", 32'h0C00_0000);
            start_job(round != 0);
            finish_job();
            note($sformatf("%0d stale beats returned after the new job's first request",
                           u_fabric.stale_after_request));
            if (u_fabric.stale_after_request == 0) begin
                fail("no stale read data reached the engine after the new job's first request");
            end
        end

        // Older runs at the latency bound, with a join that never waits
        u_fabric.hold_stale = 1'b0;
        ports_ready();
        latency(READ_LATENCY_MAX, READ_LATENCY_MAX);
        run_job("stream", 32'h0C80_0000);
        $display("FIGURE old_stream_per_cycle %s", fixed3(stream_lowest()));
    endtask

    // The stream job with lane k's S run closed k times 29, 41 or 53 beats
    // after lane 0's. A lane that opens a fetch holds the shared response
    // port for up to five beats while the others stream, and this run fails
    // on that. It is not one of the sign-off runs for that reason.
    //
    // Every request takes the full 12 cycles here. The fabric model otherwise
    // returns a beat early when a later request needs the port to meet the
    // bound, which gives a streaming lane slack that a fabric at the bound
    // does not have.
    task automatic test_stagger();
        int  spacing [0:2];
        real lowest;
        real rate;

        ports_ready();
        u_fabric.fixed_latency = READ_LATENCY_MAX;
        spacing = '{29, 41, 53};
        lowest  = 4.0;
        foreach (spacing[i]) begin
            run_job($sformatf("stagger_%0d", spacing[i]), 32'h0C90_0000);
            rate = stream_lowest();
            note($sformatf("S runs closed %0d beats apart: the slowest lane streams %s tuples a cycle", spacing[i],
                           fixed3(rate)));
            if (rate < lowest) begin
                lowest = rate;
            end
        end
        $display("FIGURE old_stream_staggered_per_cycle %s", fixed3(lowest));
        if (lowest < 1.0) begin
            fail($sformatf("older runs stream at %s tuples a cycle with staggered fetches, 1.0 required",
                           fixed3(lowest)));
        end
    endtask

    // Reset in mid-job with read requests owed. The fabric goes on returning
    // their beats under the aborted job's tag. The next START waits for a
    // snapshot without BUSY, because the port ignores a START while BUSY.
    task automatic abort_owed(string pins);
        logic [31:0] status;

        fork
            pulse_reset(pins, 8);
            begin
                core_cycles(2);
                input_closed = 1'b1;
                u_source.flush();
                u_score.abort_job();
            end
        join
        note($sformatf("%0s released with %0d read beats owed to the aborted job", pins == "core" ? "core_rst_n" :
                       "por_n and core_rst_n", u_fabric.queue.size()));
        wait_status((1 << STATUS_ABORTED) | (1 << STATUS_BUSY) | (1 << STATUS_DONE) | (1 << STATUS_START_PENDING),
                    (1 << STATUS_ABORTED), 20, "abort", status);
    endtask

    // The restarted job must deliver exactly its own pairs while the beats
    // owed to the aborted one arrive.
    task automatic finish_after_abort();
        finish_job();
        note($sformatf("%0d read beats of the aborted job taken during this job, %0d after its first request",
                       u_fabric.stale_taken, u_fabric.stale_after_request));
        if (u_fabric.stale_taken == 0) begin
            fail("no read beat of the aborted job reached the engine during the next job");
        end
    endtask

    // por_n and core_rst_n together, with a fabric that answers every request
    // 1,500 cycles late. The job counter restarts, so the next job carries
    // number 1 again, the tag of the beats still owed.
    task automatic test_abort_por();
        ports_ready();
        u_fabric.fixed_latency = 1500;
        prepare_job("abort_first", 32'h1000_0000);
        start_job();
        wait_owed(3, 20000);
        abort_owed("core_por");
        expected_job = 0;
        reg_cycles(SNAPSHOT_AGE);
        csr_expect(REG_JOB, 0, "JOB after por_n and core_rst_n");

        prepare_job("abort_next", 32'h1000_0000);
        start_job();
        finish_after_abort();
    endtask

    // core_rst_n alone with reads owed for 12,000 cycles, then fifteen jobs
    // without tuples, so that the sixteenth job after the aborted one takes
    // its number while those reads are still owed
    task automatic test_abort_wrap();
        int number;

        ports_ready();
        latency(READ_LATENCY_MAX, READ_LATENCY_MAX);
        u_fabric.fixed_latency = 12000;
        prepare_job("abort_first", 32'h1100_0000);
        start_job();
        number = expected_job;
        wait_owed(3, 20000);
        abort_owed("core");
        u_fabric.fixed_latency = 0;

        for (int job = 0; job < 15; job++) begin
            run_job("empty", 32'h1180_0000);
        end

        prepare_job("abort_next", 32'h1100_0000);
        start_job();
        note($sformatf("job %0d started at cycle %0d with %0d read beats owed to the aborted job %0d", expected_job,
                       core_cycle, u_fabric.queue.size(), number));
        if (expected_job != number) begin
            fail($sformatf("job %0d follows fifteen jobs after job %0d", expected_job, number));
        end
        finish_after_abort();
    endtask

    task automatic test_csr();
        logic [31:0] status;
        logic [31:0] tuples;
        logic [31:0] previous;
        logic [15:0] unmapped [0:4];

        ports_random(10, 90);
        latency(1, 8);

        // Reset values
        csr_expect(REG_ID, ENGINE_ID, "ID");
        csr_expect(REG_CTRL, 0, "CTRL reset value");
        csr_expect(REG_RUN_BASE, 0, "RUN_BASE reset value");
        csr_expect(REG_STATUS, 0, "STATUS reset value");
        csr_expect(REG_JOB, 0, "JOB reset value");
        csr_expect(REG_TUPLES, 0, "TUPLES reset value");
        csr_expect(REG_PAIRS, 0, "PAIRS reset value");
        csr_expect(REG_RUNS, 0, "RUNS reset value");
        csr_expect(REG_LOOP_MAX, 0, "LOOP_MAX reset value");

        // Read-write fields and ignored address bits
        csr_write(REG_RUN_BASE, 32'hFFFF_FFFF);
        csr_expect(REG_RUN_BASE, 32'hFFFF_FFE0, "RUN_BASE low bits");
        csr_write(REG_RUN_BASE | 16'h3, 32'h1234_5678);
        csr_expect(REG_RUN_BASE, 32'h1234_5660, "RUN_BASE through address bits 1:0");
        csr_expect(REG_RUN_BASE | 16'h2, 32'h1234_5660, "RUN_BASE read through address bits 1:0");
        csr_write(REG_CTRL, 32'h0000_0006);
        csr_expect(REG_CTRL, 32'h0000_0006, "CTRL KEY_FORMAT");
        csr_write(REG_CTRL, 32'hFFFF_FFF8);
        csr_expect(REG_CTRL, 32'h0000_0000, "CTRL undefined bits");
        csr_write(REG_CTRL, 32'h0000_0002);
        csr_expect(REG_CTRL, 32'h0000_0002, "CTRL KEY_FORMAT");

        // Addresses without a register
        unmapped[0] = 16'h0024;
        unmapped[1] = 16'h0028;
        unmapped[2] = 16'h0040;
        unmapped[3] = 16'h0100;
        unmapped[4] = 16'hFFFC;
        for (int i = 0; i < 5; i++) begin
            csr_write(unmapped[i], 32'hFFFF_FFFF);
            csr_expect(unmapped[i], 0, "address without a register");
        end
        csr_expect(REG_RUN_BASE, 32'h1234_5660, "RUN_BASE after writes elsewhere");
        csr_expect(REG_CTRL, 32'h0000_0002, "CTRL after writes elsewhere");

        // Read-only registers
        csr_write(REG_ID, 32'h0);
        csr_write(REG_STATUS, 32'hFFFF_FFFF);
        csr_write(REG_JOB, 32'hF);
        csr_write(REG_TUPLES, 32'h55);
        csr_write(REG_LOOP_MAX, 32'h7);
        csr_expect(REG_ID, ENGINE_ID, "ID after a write");
        csr_expect(REG_STATUS, 0, "STATUS after a write");
        csr_expect(REG_JOB, 0, "JOB after a write");
        csr_expect(REG_TUPLES, 0, "TUPLES after a write");
        csr_expect(REG_LOOP_MAX, 0, "LOOP_MAX after a write");
        expect_no_job("writes without START", 50);

        // New configuration in mid-job, and START while BUSY
        prepare_job("config", 32'h0E00_0000);
        start_job();
        reg_cycles(20);
        previous  = 0;
        csr_read(REG_STATUS, status);
        if (status[STATUS_DONE] || !status[STATUS_BUSY]) begin
            fail($sformatf("STATUS %h early in a job", status));
        end
        csr_write(REG_CTRL, 32'h0000_0000);
        csr_write(REG_RUN_BASE, 32'h0F00_0000);
        csr_expect(REG_CTRL, 32'h0000_0000, "CTRL written in mid-job");
        csr_expect(REG_RUN_BASE, 32'h0F00_0000, "RUN_BASE written in mid-job");
        csr_write(REG_CTRL, 32'h0000_0001);
        while (!u_source.done) begin
            csr_read(REG_TUPLES, tuples);
            if (tuples < previous || tuples > case_counts[COUNT_TUPLES]) begin
                fail($sformatf("TUPLES %0d after %0d in mid-job", tuples, previous));
            end
            previous = tuples;
        end
        finish_job();

        // Two STARTs in a row start one job
        prepare_job("single", 32'h0F00_0000);
        csr_write(REG_RUN_BASE, job_base);
        arm_job();
        send_start();
        send_start();
        expected_job = (expected_job + 1) % 16;
        finish_job();
        expect_no_job("second START", 300);

        // STATUS right after a START. The job's input is held back, so the
        // job cannot end and every read must show the START still pending
        // or the job running with DONE clear. The START is moved by one
        // cycle each round against the continuous snapshot requests.
        for (int round = 0; round < 8; round++) begin
            prepare_job("single", 32'h0F10_0000);
            csr_write(REG_RUN_BASE, job_base);
            arm_job(1'b0);
            reg_cycles(round % 6);
            send_start();
            expected_job = (expected_job + 1) % 16;
            reg_cycles(1 + round / 6);
            for (int poll = 0; poll < 10; poll++) begin
                csr_read(REG_STATUS, status);
                if (!status[STATUS_START_PENDING] && (!status[STATUS_BUSY] || status[STATUS_DONE])) begin
                    fail($sformatf("STATUS %h in read %0d after a START, with the job's input held back", status,
                                   poll));
                end
                if (!status[STATUS_START_PENDING]) begin
                    break;
                end
            end
            if (status[STATUS_START_PENDING]) begin
                fail("START_PENDING still set ten reads after a START");
            end
            u_source.start();
            finish_job();
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic finish_run();
        int total;
        total = errors + u_monitor.errors + u_score.errors + u_fabric.errors + u_bus.errors;
        note($sformatf("errors: bench %0d, monitor %0d, scoreboard %0d, fabric %0d, pass-through %0d", errors,
                       u_monitor.errors, u_score.errors, u_fabric.errors, u_bus.errors));
        note($sformatf("%0d accesses with a late csr_ack", ack_late));
        note($sformatf("%0d edges with unknown control outputs", u_monitor.unknown_edges));
        note($sformatf("%0d pass-through beats, %0d run write beats, %0d read beats, %0d cycles past the read bound",
                       u_bus.beats_seen, u_fabric.write_beats, u_fabric.read_beats, u_fabric.late_cycles));
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors", total);
        end
        $finish;
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 14);
        errors           = 0;
        printed          = 0;
        expected_job     = 0;
        job_base         = '0;
        job_format       = 0;
        core_cycle       = 0;
        tin_ready_cycles = 0;
        input_closed     = 1'b0;
        loop_max         = 0;
        loop_watch       = 1'b0;
        loop_watch_from  = 0;
        loop_highest     = 0;
        loop_reads       = 0;
        ack_late         = 0;
        core_rst_n       = 1'b0;
        fab_rst_n        = 1'b0;
        reg_rst_n        = 1'b0;
        por_n            = 1'b0;
        scan_en          = 1'b0;
        test_mode        = 1'b0;
        scan_in          = '0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end

        // Power-up
        // The fabric and the result sink stay not ready until the resets
        // have acted, because the outputs hold random values before that.
        #100;
        u_fabric.armed = 1'b1;
        u_sink.armed   = 1'b1;
        por_n      = 1'b1;
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        reg_rst_n  = 1'b1;
        reg_cycles(4);

        case (test_name)
            "workload":   test_workload();
            "pairloop":   test_pairloop();
            "stalls":     test_stalls();
            "groups":     test_groups();
            "ranges":     test_ranges();
            "partial":    test_partial();
            "formats":    test_formats();
            "overflow":   test_overflow();
            "resets":     test_resets();
            "stale":      test_stale();
            "csr":        test_csr();
            "backlog":    test_backlog();
            "por":        test_por();
            "abort_por":  test_abort_por();
            "abort_wrap": test_abort_wrap();
            "stagger":    test_stagger();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        reg_cycles(10);
        finish_run();
    end

    // Watchdog, about three times the run's own length
    initial begin
        real   limit_us;
        string name;
        if (!$value$plusargs("test=%s", name)) begin
            name = "workload";
        end
        case (name)
            "pairloop":   limit_us = 10.0;
            "groups":     limit_us = 20.0;
            "backlog":    limit_us = 40.0;
            "stale":      limit_us = 25.0;
            "por":        limit_us = 30.0;
            "abort_por":  limit_us = 30.0;
            "abort_wrap": limit_us = 50.0;
            "stagger":    limit_us = 30.0;
            "csr":        limit_us = 45.0;
            "ranges":     limit_us = 20.0;
            "workload":   limit_us = 30.0;
            "overflow":   limit_us = 50.0;
            "stalls":     limit_us = 45.0;
            "partial":    limit_us = 70.0;
            "formats":    limit_us = 70.0;
            default:      limit_us = 100.0;
        endcase
        void'($value$plusargs("watchdog_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
        finish_run();
    end

endmodule
