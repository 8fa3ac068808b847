// ----------------------------------------------------------------------------
// smj_top_smoke_tb.sv  Smoke testbench of the engine top level
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module smj_top_smoke_tb;

    // ========================================================================
    // Clocks, pins and device under test
    // ========================================================================
    logic core_clk = 1'b0;
    logic fab_clk  = 1'b0;
    logic reg_clk  = 1'b0;

    // +core_half=<ps> runs the core at another speed against reg_clk
    int core_half = 625;

    initial begin
        void'($value$plusargs("core_half=%d", core_half));
    end

    always #(core_half) core_clk = ~core_clk;
    always #500  fab_clk  = ~fab_clk;
    always #5000 reg_clk  = ~reg_clk;

    logic         core_rst_n   = 1'b0;
    logic         fab_rst_n    = 1'b0;
    logic         reg_rst_n    = 1'b0;
    logic         por_n        = 1'b0;
    logic         tin_valid    = 1'b0;
    logic         tin_ready;
    logic [255:0] tin_data     = '0;
    logic [3:0]   tin_keep     = '0;
    logic         tin_side     = 1'b0;
    logic         tin_last     = 1'b0;
    logic         pair_valid;
    logic         pair_ready   = 1'b0;
    logic [255:0] pair_data;
    logic [3:0]   pair_keep;
    logic         rw_valid;
    logic         rw_ready     = 1'b0;
    logic [31:0]  rw_addr;
    logic [255:0] rw_data;
    logic         rw_last;
    logic         rr_req_valid;
    logic         rr_req_ready = 1'b0;
    logic [31:0]  rr_req_addr;
    logic [6:0]   rr_req_beats;
    logic [5:0]   rr_req_tag;
    logic         rr_rsp_valid = 1'b0;
    logic         rr_rsp_ready;
    logic [255:0] rr_rsp_data  = '0;
    logic [5:0]   rr_rsp_tag   = '0;
    logic         rr_rsp_last  = 1'b0;
    logic         csr_req      = 1'b0;
    logic         csr_ack;
    logic         csr_we       = 1'b0;
    logic [15:0]  csr_addr     = '0;
    logic [31:0]  csr_wdata    = '0;
    logic [31:0]  csr_rdata;
    logic         pw_valid     = 1'b0;
    logic [511:0] pw_data      = '0;
    logic         pe_valid;
    logic [511:0] pe_data;
    logic [51:0]  scan_out;

    smj_top u_dut (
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
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (52'd0),
        .scan_out     (scan_out)
    );

    // ========================================================================
    // Register map
    // ========================================================================
    localparam logic [15:0] ADDR_ID       = 16'h00;
    localparam logic [15:0] ADDR_CTRL     = 16'h04;
    localparam logic [15:0] ADDR_RUN_BASE = 16'h08;
    localparam logic [15:0] ADDR_STATUS   = 16'h0C;
    localparam logic [15:0] ADDR_JOB      = 16'h10;
    localparam logic [15:0] ADDR_TUPLES   = 16'h14;
    localparam logic [15:0] ADDR_PAIRS    = 16'h18;
    localparam logic [15:0] ADDR_RUNS     = 16'h1C;
    localparam logic [15:0] ADDR_LOOP_MAX = 16'h20;

    localparam int STATUS_BUSY    = 0;
    localparam int STATUS_DONE    = 1;
    localparam int STATUS_PENDING = 4;

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t ps: %s", $time, message);
    endtask

    // ========================================================================
    // Register host
    // ========================================================================
    int csr_ack_edges;

    // The host drives and samples 1 ps after the reg_clk edge. An access
    // without an acknowledge within the limit is withdrawn, as after a reset.
    task automatic csr_access(input bit write, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_value,
                              output bit answered, input int limit = 12);
        int edges;
        @(posedge reg_clk);
        #1;
        csr_req    = 1'b1;
        csr_we     = write;
        csr_addr   = address;
        csr_wdata  = data;
        edges      = 0;
        answered   = 1'b0;
        read_value = '0;
        while (edges < limit && !answered) begin
            @(posedge reg_clk);
            #1;
            edges++;
            if (csr_ack) begin
                answered   = 1'b1;
                read_value = csr_rdata;
            end
        end
        csr_ack_edges = edges;
        csr_req = 1'b0;
        csr_we  = 1'b0;
    endtask

    task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
        bit answered;
        csr_access(1'b0, address, '0, value, answered);
        if (!answered) begin
            fail($sformatf("no acknowledge for read of 0x%02h", address));
        end else if (csr_ack_edges != 3) begin
            fail($sformatf("read of 0x%02h acknowledged at edge %0d, not 3", address, csr_ack_edges));
        end
    endtask

    task automatic csr_write(input logic [15:0] address, input logic [31:0] value);
        bit          answered;
        logic [31:0] unused_value;
        csr_access(1'b1, address, value, unused_value, answered);
        if (!answered) begin
            fail($sformatf("no acknowledge for write of 0x%02h", address));
        end
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                   input string name);
        logic [31:0] value;
        csr_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
        end
    endtask

    // Protocol checks on every reg_clk edge
    logic csr_ack_last  = 1'b0;
    int   csr_ack_count = 0;

    // From the fourth edge on, when the power-up reset has reached the port
    int   reg_edges     = 0;

    always @(posedge reg_clk) begin
        reg_edges <= reg_edges + 1;
        if (reg_edges >= 4 && !csr_ack && csr_rdata !== 32'd0) begin
            fail("csr_rdata is not zero outside csr_ack");
        end
        if (reg_edges >= 4 && csr_ack && csr_ack_last) begin
            fail("csr_ack high for two cycles");
        end
        csr_ack_last <= csr_ack;
        if (csr_ack) begin
            csr_ack_count <= csr_ack_count + 1;
        end
    end

    // ========================================================================
    // Memory fabric
    // ========================================================================
    logic [255:0] fabric [int unsigned];

    typedef struct {
        logic [31:0] address;
        int          beats;
        logic [5:0]  tag;
        longint      due;
    } read_request_t;

    read_request_t read_queue [$];
    longint        core_cycle = 0;
    int            read_beat  = 0;
    int            stale_beats = 0;
    logic [3:0]    current_job = 4'd0;
    logic [3:0]    aborted_job = 4'd0;
    bit            count_stale = 1'b0;

    // The fabric and the sink take nothing before the power-up reset ends
    bit            fabric_live = 1'b0;

    always @(posedge core_clk) begin
        core_cycle   <= core_cycle + 1;
        fabric_live  <= fabric_live || core_rst_n;
        rw_ready     <= fabric_live && ($urandom_range(0, 3) != 0);
        rr_req_ready <= fabric_live && ($urandom_range(0, 3) != 0);

        if (rw_valid && rw_ready) begin
            if (rw_addr[4:0] != 5'd0) begin
                fail($sformatf("run write address 0x%08h not beat aligned", rw_addr));
            end
            fabric[rw_addr >> 5] = rw_data;
        end

        if (rr_req_valid && rr_req_ready) begin
            read_request_t request;
            if (rr_req_beats < 7'd1 || rr_req_beats > 7'd64) begin
                fail($sformatf("read request of %0d beats", rr_req_beats));
            end
            request.address = rr_req_addr;
            request.beats   = rr_req_beats;
            request.tag     = rr_req_tag;
            request.due     = core_cycle + $urandom_range(2, 12);
            read_queue.push_back(request);
        end

        // Response beats, in order, after the request's latency
        if (rr_rsp_valid && rr_rsp_ready) begin
            if (count_stale && rr_rsp_tag[5:2] == aborted_job) begin
                stale_beats++;
            end
            read_beat++;
            if (read_beat == read_queue[0].beats) begin
                void'(read_queue.pop_front());
                read_beat = 0;
            end
        end
        if (read_queue.size() != 0 && read_queue[0].due <= core_cycle) begin
            logic [31:0] beat_address;
            beat_address = read_queue[0].address + 32'(read_beat * 32);
            rr_rsp_valid <= 1'b1;
            rr_rsp_data  <= fabric.exists(beat_address >> 5) ? fabric[beat_address >> 5] : '0;
            rr_rsp_tag   <= read_queue[0].tag;
            rr_rsp_last  <= (read_beat == read_queue[0].beats - 1);
        end else begin
            rr_rsp_valid <= 1'b0;
            rr_rsp_last  <= 1'b0;
        end
    end

    // ========================================================================
    // Tuple source and pair sink
    // ========================================================================
    typedef struct {
        logic [255:0] data;
        logic [3:0]   keep;
        logic         side;
        logic         last;
    } beat_t;

    beat_t       ingest_queue [$];
    logic [63:0] pairs_seen   [$];
    int          beats_taken  = 0;
    bit          ingest_hold  = 1'b0;

    always @(posedge core_clk) begin
        if (tin_valid && tin_ready) begin
            void'(ingest_queue.pop_front());
            beats_taken++;
        end
        if (ingest_queue.size() != 0 && !ingest_hold) begin
            tin_valid <= 1'b1;
            tin_data  <= ingest_queue[0].data;
            tin_keep  <= ingest_queue[0].keep;
            tin_side  <= ingest_queue[0].side;
            tin_last  <= ingest_queue[0].last;
        end else begin
            tin_valid <= 1'b0;
        end

        if (pair_valid && pair_ready) begin
            if (pair_keep == 4'd0) begin
                fail("pair_valid with pair_keep zero");
            end
            for (int slot = 0; slot < 4; slot++) begin
                if (pair_keep[slot]) begin
                    pairs_seen.push_back(pair_data[64*slot +: 64]);
                end
            end
        end
        pair_ready <= fabric_live && ($urandom_range(0, 4) != 0);
    end

    // No traffic of a job once the core has marked it done
    always @(posedge core_clk) begin
        if (fabric_live && u_dut.u_core_ctrl.done && (rw_valid || rr_req_valid || pair_valid)) begin
            fail("fabric or result traffic after DONE");
        end
    end

    // Held beats stay unchanged until taken
    logic         pair_pending = 1'b0;
    logic [259:0] pair_held;

    always @(posedge core_clk) begin
        if (pair_pending && {pair_keep, pair_data} !== pair_held) begin
            fail("pair beat changed before it was taken");
        end
        pair_pending <= pair_valid && !pair_ready;
        pair_held    <= {pair_keep, pair_data};
    end

    // ========================================================================
    // Jobs
    // ========================================================================
    typedef logic [63:0] tuple_t;

    tuple_t r_tuples [$];
    tuple_t s_tuples [$];

    function automatic tuple_t make_tuple(input logic [31:0] key, input logic [31:0] id);
        return {key, id};
    endfunction

    // Beats of one relation, four tuples each, the last beat marked when asked
    task automatic queue_relation(input tuple_t tuples [$], input logic side, input bit last);
        for (int first = 0; first < tuples.size(); first += 4) begin
            beat_t beat;
            beat.data = '0;
            beat.keep = '0;
            for (int slot = 0; slot < 4 && first + slot < tuples.size(); slot++) begin
                beat.data[64*slot +: 64] = tuples[first + slot];
                beat.keep[slot]          = 1'b1;
            end
            beat.side = side;
            beat.last = last && (first + 4 >= tuples.size());
            ingest_queue.push_back(beat);
        end
    endtask

    function automatic int count_expected_pairs();
        int count = 0;
        foreach (s_tuples[s]) begin
            foreach (r_tuples[r]) begin
                if (s_tuples[s][63:32] == r_tuples[r][63:32]) begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    task automatic check_pairs(input string job_name);
        logic [63:0] expected [$];
        logic [63:0] received [$];
        foreach (s_tuples[s]) begin
            foreach (r_tuples[r]) begin
                if (s_tuples[s][63:32] == r_tuples[r][63:32]) begin
                    expected.push_back({s_tuples[s][31:0], r_tuples[r][31:0]});
                end
            end
        end
        received = pairs_seen;
        expected.sort();
        received.sort();
        if (expected.size() != received.size()) begin
            fail($sformatf("%s: %0d pairs received, %0d expected", job_name,
                           received.size(), expected.size()));
        end else begin
            foreach (expected[index]) begin
                if (expected[index] !== received[index]) begin
                    fail($sformatf("%s: pair %0d is %016h, expected %016h", job_name,
                                   index, received[index], expected[index]));
                    break;
                end
            end
        end
        $display("%s: %0d pairs received, %0d expected", job_name, received.size(), expected.size());
    endtask

    // Small job with matching keys on both sides
    task automatic build_small_job();
        r_tuples = {};
        s_tuples = {};
        r_tuples.push_back(make_tuple(32'd5,  32'd1));
        r_tuples.push_back(make_tuple(32'd10, 32'd2));
        r_tuples.push_back(make_tuple(32'd20, 32'd3));
        r_tuples.push_back(make_tuple(32'd30, 32'd4));
        r_tuples.push_back(make_tuple(32'd30, 32'd5));
        r_tuples.push_back(make_tuple(32'd40, 32'd6));
        r_tuples.push_back(make_tuple(32'd50, 32'd7));
        r_tuples.push_back(make_tuple(32'd60, 32'd8));
        s_tuples.push_back(make_tuple(32'd10, 32'd101));
        s_tuples.push_back(make_tuple(32'd20, 32'd102));
        s_tuples.push_back(make_tuple(32'd20, 32'd103));
        s_tuples.push_back(make_tuple(32'd99, 32'd104));
        s_tuples.push_back(make_tuple(32'd30, 32'd105));
        s_tuples.push_back(make_tuple(32'd60, 32'd106));
        s_tuples.push_back(make_tuple(32'd7,  32'd107));
        queue_relation(r_tuples, 1'b0, 1'b0);
        queue_relation(s_tuples, 1'b1, 1'b1);
    endtask

    // Longer job of random keys, the side changing every few beats so that
    // runs commit and are joined while tuples still arrive
    task automatic build_long_job(input int groups, input int beats_per_group);
        r_tuples = {};
        s_tuples = {};
        for (int group = 0; group < groups; group++) begin
            tuple_t tuples [$];
            logic   side = group[0];
            for (int index = 0; index < 4 * beats_per_group; index++) begin
                tuple_t tuple;
                tuple = make_tuple($urandom_range(0, 63), {side, 15'd0, group[7:0], index[7:0]});
                tuples.push_back(tuple);
                if (side) begin
                    s_tuples.push_back(tuple);
                end else begin
                    r_tuples.push_back(tuple);
                end
            end
            queue_relation(tuples, side, group == groups - 1);
        end
    endtask

    task automatic start_job(input logic [31:0] run_base);
        logic [31:0] status;
        pairs_seen = {};
        csr_write(ADDR_RUN_BASE, run_base);
        csr_write(ADDR_CTRL, 32'h1);
        current_job = current_job + 4'd1;
        // START_PENDING falls once the core has answered
        for (int poll = 0; poll < 40; poll++) begin
            csr_read(ADDR_STATUS, status);
            if (!status[STATUS_PENDING]) begin
                break;
            end
        end
        if (status[STATUS_PENDING]) begin
            fail("START_PENDING never fell");
        end else if (status[2:0] == 3'b000) begin
            fail($sformatf("STATUS 0x%02h once START_PENDING fell", status));
        end
    endtask

    task automatic wait_done(input string job_name, input int limit_reads);
        logic [31:0] status;
        int          reads = 0;
        do begin
            csr_read(ADDR_STATUS, status);
            reads++;
        end while (!status[STATUS_DONE] && reads < limit_reads);
        if (!status[STATUS_DONE] || status[STATUS_BUSY]) begin
            fail($sformatf("%s not done, STATUS 0x%02h", job_name, status));
        end
    endtask

    task automatic check_counters(input string job_name);
        expect_register(ADDR_TUPLES, r_tuples.size() + s_tuples.size(), {job_name, " TUPLES"});
        expect_register(ADDR_PAIRS, count_expected_pairs(), {job_name, " PAIRS"});
        expect_register(ADDR_JOB, {28'd0, current_job}, {job_name, " JOB"});
    endtask

    // ========================================================================
    // Neighbor bus
    // ========================================================================
    logic         bus_valid_history [3];
    logic [511:0] bus_data_history  [3];
    logic         bus_mark_history  [3];
    int           bus_checked = 0;
    int           bus_first_checked = 0;
    int           bus_quiet   = 0;
    bit           bus_traffic = 1'b1;

    // pe_ sampled at an edge must equal pw_ as set three edges earlier,
    // which is two fab_clk cycles through the pass-through.
    always @(posedge fab_clk) begin
        logic         next_valid;
        logic [511:0] next_data;
        logic         release_edge;
        if (bus_quiet == 0) begin
            if (pe_valid !== bus_valid_history[2]) begin
                fail("pe_valid differs from pw_valid two cycles before");
            end else if (pe_valid && pe_data !== bus_data_history[2]) begin
                fail("pe_data differs from pw_data two cycles before");
            end else begin
                bus_checked++;
                if (bus_mark_history[2]) begin
                    bus_first_checked++;
                end
            end
        end else begin
            bus_quiet--;
        end
        // A valid beat in the first cycle after the pass-through reset ends
        release_edge = u_dut.u_fab_reset.sync_rst_n && !u_dut.u_fab_reset.logic_rst_q;
        next_valid   = release_edge || bus_traffic && ($urandom_range(0, 2) != 0);
        for (int word = 0; word < 16; word++) begin
            next_data[32*word +: 32] = $urandom();
        end
        pw_valid <= next_valid;
        pw_data  <= next_data;
        bus_mark_history[2]  <= bus_mark_history[1];
        bus_mark_history[1]  <= bus_mark_history[0];
        bus_mark_history[0]  <= release_edge;
        bus_valid_history[2] <= bus_valid_history[1];
        bus_valid_history[1] <= bus_valid_history[0];
        bus_valid_history[0] <= next_valid;
        bus_data_history[2]  <= bus_data_history[1];
        bus_data_history[1]  <= bus_data_history[0];
        bus_data_history[0]  <= next_data;
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    logic [31:0] value;
    bit          answered;
    logic [31:0] job_before;
    int          acks_before;

    // Reset pins are driven 1 ps after an edge of their own clock
    task automatic pulse_core_reset(input int cycles);
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
    endtask

    initial begin
        bus_quiet = 1000000;
        repeat (6) @(posedge reg_clk);
        #1;
        por_n      = 1'b1;
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        reg_rst_n  = 1'b1;
        wait (u_dut.fab_port_rst_n);
        bus_quiet = 2;
        repeat (4) @(posedge reg_clk);

        // ------------------------------------------------------------------
        // Registers after reset
        // ------------------------------------------------------------------
        expect_register(ADDR_ID,       32'h534D4A01, "ID");
        expect_register(ADDR_CTRL,     32'h0,        "CTRL");
        expect_register(ADDR_RUN_BASE, 32'h0,        "RUN_BASE");
        expect_register(ADDR_STATUS,   32'h0,        "STATUS");
        expect_register(ADDR_JOB,      32'h0,        "JOB");
        expect_register(16'h24,        32'h0,        "unused 0x24");
        csr_write(ADDR_RUN_BASE, 32'h0010_003F);
        expect_register(ADDR_RUN_BASE, 32'h0010_0020, "RUN_BASE");
        csr_write(ADDR_CTRL, 32'h4);
        expect_register(ADDR_CTRL, 32'h4, "CTRL");
        csr_write(ADDR_CTRL, 32'h0);

        // A request left high after its acknowledge is served once
        @(posedge reg_clk);
        #1;
        csr_req     = 1'b1;
        csr_addr    = ADDR_ID;
        acks_before = csr_ack_count;
        repeat (12) @(posedge reg_clk);
        #1;
        csr_req = 1'b0;
        if (csr_ack_count != acks_before + 1) begin
            fail($sformatf("held request acknowledged %0d times", csr_ack_count - acks_before));
        end

        // ------------------------------------------------------------------
        // Small job
        // ------------------------------------------------------------------
        build_small_job();
        start_job(32'h0010_0000);
        wait_done("small job", 400);
        check_pairs("small job");
        check_counters("small job");
        expect_register(ADDR_RUNS, 32'd8, "small job RUNS");
        csr_read(ADDR_LOOP_MAX, value);
        $display("small job LOOP_MAX: %0d", value);
        if (value < 32'd6) begin
            fail("LOOP_MAX below the uncontended loop of 6");
        end

        // One beat with tin_last into idle lanes
        r_tuples = {};
        s_tuples = {};
        for (int slot = 0; slot < 4; slot++) begin
            r_tuples.push_back(make_tuple(32'd70 + slot, 32'd300 + slot));
        end
        queue_relation(r_tuples, 1'b0, 1'b1);
        start_job(32'h0018_0000);
        wait_done("single beat job", 400);
        check_counters("single beat job");
        expect_register(ADDR_RUNS, 32'd4, "single beat job RUNS");

        // ------------------------------------------------------------------
        // Core reset in mid-traffic
        // ------------------------------------------------------------------
        build_long_job(12, 4);
        start_job(32'h0020_0000);
        wait (read_queue.size() > 1);
        repeat ($urandom_range(1, 4)) @(posedge core_clk);
        if (ingest_queue.size() == 0) begin
            fail("ingest over before the core reset");
        end
        aborted_job = current_job;
        count_stale = 1'b1;
        pulse_core_reset(6);
        ingest_queue = {};
        csr_read(ADDR_ID, value);
        if (value !== 32'h534D4A01) begin
            fail("ID after core reset");
        end
        repeat (20) @(posedge reg_clk);
        expect_register(ADDR_STATUS, 32'h4, "STATUS after core reset");
        expect_register(ADDR_JOB, {28'd0, current_job}, "JOB after core reset");
        build_small_job();
        start_job(32'h0030_0000);
        wait_done("job after core reset", 400);
        check_pairs("job after core reset");
        check_counters("job after core reset");
        expect_register(ADDR_STATUS, 32'h2, "STATUS after the next job");
        $display("read beats of the aborted job after its reset: %0d", stale_beats);
        if (stale_beats == 0) begin
            fail("no read beat of the aborted job came back after the reset");
        end

        // ------------------------------------------------------------------
        // Register reset with a START held through it
        // ------------------------------------------------------------------
        build_long_job(8, 3);
        start_job(32'h0040_0000);
        wait (beats_taken > 6);
        fork
            csr_access(1'b1, ADDR_RUN_BASE, 32'hFFFF_FFE0, value, answered, 2);
            begin
                @(posedge reg_clk);
                #1;
                reg_rst_n = 1'b0;
            end
        join
        csr_access(1'b1, ADDR_CTRL, 32'h1, value, answered, 6);
        if (answered) begin
            fail("START during the register reset was acknowledged");
        end
        // The host keeps the request up across the release
        #1;
        csr_req = 1'b1;
        csr_we  = 1'b1;
        reg_rst_n = 1'b1;
        acks_before = csr_ack_count;
        repeat (8) @(posedge reg_clk);
        #1;
        if (csr_ack_count != acks_before) begin
            fail("START held through the register reset was served");
        end
        csr_req = 1'b0;
        csr_we  = 1'b0;
        expect_register(ADDR_RUN_BASE, 32'h0, "RUN_BASE after register reset");
        expect_register(ADDR_CTRL,     32'h0, "CTRL after register reset");
        expect_register(ADDR_JOB, {28'd0, current_job}, "JOB after register reset");

        // ------------------------------------------------------------------
        // Register reset with an access in the first cycle after it
        // ------------------------------------------------------------------
        @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b0;
        repeat (6) @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b1;
        #1;
        csr_req   = 1'b1;
        csr_we    = 1'b0;
        csr_addr  = ADDR_ID;
        answered  = 1'b0;
        for (int edges = 0; edges < 12 && !answered; edges++) begin
            @(posedge reg_clk);
            #1;
            if (csr_ack) begin
                answered = 1'b1;
                value    = csr_rdata;
            end
        end
        csr_req = 1'b0;
        if (!answered || value !== 32'h534D4A01) begin
            fail("ID access raised just after the register reset");
        end
        wait_done("job across register resets", 4000);
        check_pairs("job across register resets");
        check_counters("job across register resets");

        // ------------------------------------------------------------------
        // Pass-through reset in mid-traffic
        // ------------------------------------------------------------------
        repeat ($urandom_range(3, 20)) @(posedge fab_clk);
        #1;
        fab_rst_n = 1'b0;
        bus_quiet = 1000000;
        repeat (3) @(posedge fab_clk);
        for (int cycle = 0; cycle < 5; cycle++) begin
            @(posedge fab_clk);
            #1;
            if (pe_valid) begin
                fail("pe_valid high during the pass-through reset");
            end
        end
        fab_rst_n = 1'b1;
        // Beats offered from the first cycle after the reset ends pass
        wait (u_dut.fab_port_rst_n);
        bus_quiet = 2;
        repeat (200) @(posedge fab_clk);

        // ------------------------------------------------------------------
        // START during a core reset
        // ------------------------------------------------------------------
        csr_read(ADDR_JOB, job_before);
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        csr_write(ADDR_CTRL, 32'h1);
        csr_read(ADDR_STATUS, value);
        if (!value[STATUS_PENDING]) begin
            fail("START_PENDING not set after START");
        end
        repeat (40) @(posedge reg_clk);
        csr_read(ADDR_STATUS, value);
        if (value[STATUS_PENDING] || value[STATUS_BUSY]) begin
            fail($sformatf("STATUS 0x%02h after START during core reset", value));
        end
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        repeat (400) @(posedge core_clk);
        if (tin_ready) begin
            fail("tin_ready high with no job");
        end
        csr_read(ADDR_STATUS, value);
        if (value[STATUS_BUSY]) begin
            fail("a job started after the core reset");
        end
        $display("STATUS after START during core reset: 0x%02h", value);
        expect_register(ADDR_JOB, job_before, "JOB after START during core reset");

        // ------------------------------------------------------------------
        // Another job still runs
        // ------------------------------------------------------------------
        build_small_job();
        start_job(32'h0050_0000);
        wait_done("last job", 400);
        check_pairs("last job");
        check_counters("last job");

        $display("pass-through beats checked: %0d, %0d of them first after a reset",
                 bus_checked, bus_first_checked);
        if (bus_checked < 1000 || bus_first_checked != 2) begin
            fail("too few pass-through checks");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200_000_000;
        fail("timeout");
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
