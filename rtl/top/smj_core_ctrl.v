// ----------------------------------------------------------------------------
// smj_core_ctrl.v  Job start, completion and status on core_clk
// ----------------------------------------------------------------------------
module smj_core_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        por_rst_n,
    input  wire        scan_en,
    input  wire        start_request,
    output wire        start_ack,
    input  wire [1:0]  start_key_format,
    input  wire [31:5] start_run_base,
    input  wire        status_request,
    output wire        status_ack,
    output wire        snapshot_busy,
    output wire        snapshot_done,
    output wire        snapshot_started,
    output wire        snapshot_overflow,
    output wire [3:0]  snapshot_job,
    output wire [16:0] snapshot_tuples,
    output wire [31:0] snapshot_pairs,
    output wire [8:0]  snapshot_runs,
    output wire [7:0]  snapshot_loop_max,
    output wire        job_start,
    output wire [3:0]  job_number,
    output wire [31:5] run_base,
    input  wire        input_done,
    input  wire        overflow,
    input  wire [16:0] tuples_placed,
    input  wire [31:0] pairs_delivered,
    input  wire [8:0]  runs_committed,
    input  wire        write_idle,
    input  wire        read_idle,
    input  wire        sched_idle,
    input  wire        arb_idle,
    output wire [1:0]  cfg_key_format,
    output wire        cfg_clear,
    input  wire [3:0]  stat_idle,
    input  wire [31:0] stat_loop_max
);

    // A job is done after four quiet cycles in a row. The idle flags of the
    // units are registered at different depths, and a tuple or pair passing
    // from one unit to the next can leave both of them idle for up to three
    // cycles (the distributor's output to the top's copy of stat_idle).
    localparam [1:0] QUIET_LAST = 2'd3;

    // ------------------------------------------------------------------------
    // Start crossing
    // ------------------------------------------------------------------------
    wire        start_level;
    reg         start_seen;

    smj_sync u_start_sync (
        .clk (clk),
        .d   (start_request),
        .q   (start_level)
    );

    // Loaded in every state, core reset included, so that the release of a
    // reset never looks like a rising request. It is also the acknowledge.
    always @(posedge clk) begin
        start_seen <= start_level;
    end

    // ------------------------------------------------------------------------
    // Job state
    // ------------------------------------------------------------------------
    reg         busy;
    reg         done;
    reg         started;
    reg         start_pulse;
    reg         clear_pulse;
    reg  [1:0]  key_format_q;
    reg  [31:5] run_base_q;
    reg  [3:0]  job_q;
    reg  [3:0]  tag_job_q;
    reg         quiet_q;
    reg  [1:0]  quiet_count;

    wire        begin_job  = start_level & ~start_seen & ~busy;
    wire        finish_job = busy & quiet_q & (quiet_count == QUIET_LAST);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            done        <= 1'b0;
            started     <= 1'b0;
            start_pulse <= 1'b0;
            clear_pulse <= 1'b0;
        end else begin
            start_pulse <= begin_job;
            clear_pulse <= start_pulse;
            if (begin_job) begin
                busy    <= 1'b1;
                done    <= 1'b0;
                started <= 1'b1;
            end else if (finish_job) begin
                busy    <= 1'b0;
                done    <= 1'b1;
            end
        end
    end

    // Configuration of the job, qualified by the synchronized request
    always @(posedge clk) begin
        if (!rst_n) begin
            key_format_q <= 2'd0;
        end else if (begin_job) begin
            key_format_q <= start_key_format;
        end
    end

    always @(posedge clk) begin
        if (begin_job) begin
            run_base_q <= start_run_base;
        end
    end

    // The job number survives a core reset and counts every start.
    always @(posedge clk) begin
        if (!por_rst_n) begin
            job_q <= 4'd0;
        end else if (rst_n & begin_job) begin
            job_q <= job_q + 4'd1;
        end
    end

    // The running job's read tags keep the number it started with, so that
    // a power-on reset of the counter alone leaves its reads its own.
    always @(posedge clk) begin
        if (rst_n & begin_job) begin
            tag_job_q <= job_q + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------
    reg  [3:0]  stat_idle_q;

    // The distributor clears input_done one cycle after job_start, so the
    // cycle of the pulse never counts as quiet.
    wire        quiet = input_done & write_idle & read_idle & sched_idle & arb_idle
                      & (&stat_idle_q) & ~start_pulse;

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_idle_q <= 4'd0;
            quiet_q     <= 1'b0;
            quiet_count <= 2'd0;
        end else begin
            stat_idle_q <= stat_idle;
            quiet_q     <= quiet;
            if (!busy | !quiet_q) begin
                quiet_count <= 2'd0;
            end else if (quiet_count != QUIET_LAST) begin
                quiet_count <= quiet_count + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Longest pair loop
    // ------------------------------------------------------------------------
    reg  [31:0] stat_loop_q;
    reg  [7:0]  loop_max_q;

    wire [7:0]  loop_0 = stat_loop_q[7:0];
    wire [7:0]  loop_1 = stat_loop_q[15:8];
    wire [7:0]  loop_2 = stat_loop_q[23:16];
    wire [7:0]  loop_3 = stat_loop_q[31:24];
    wire [7:0]  loop_01 = (loop_0 > loop_1) ? loop_0 : loop_1;
    wire [7:0]  loop_23 = (loop_2 > loop_3) ? loop_2 : loop_3;

    always @(posedge clk) begin
        stat_loop_q <= stat_loop_max;
        loop_max_q  <= (loop_01 > loop_23) ? loop_01 : loop_23;
    end

    // ------------------------------------------------------------------------
    // Status crossing
    // ------------------------------------------------------------------------
    wire        status_level;
    reg         status_seen;
    wire        snapshot_clk;

    smj_sync u_status_sync (
        .clk (clk),
        .d   (status_request),
        .q   (status_level)
    );

    always @(posedge clk) begin
        status_seen <= status_level;
    end

    smj_clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (status_level & ~status_seen),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    // Holding register, stable while the acknowledge is high
    reg         hold_busy;
    reg         hold_done;
    reg         hold_started;
    reg         hold_overflow;
    reg  [3:0]  hold_job;
    reg  [16:0] hold_tuples;
    reg  [31:0] hold_pairs;
    reg  [8:0]  hold_runs;
    reg  [7:0]  hold_loop_max;

    always @(posedge snapshot_clk) begin
        hold_busy     <= busy;
        hold_done     <= done;
        hold_started  <= started;
        hold_overflow <= overflow;
        hold_job      <= job_q;
        hold_tuples   <= tuples_placed;
        hold_pairs    <= pairs_delivered;
        hold_runs     <= runs_committed;
        hold_loop_max <= loop_max_q;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign start_ack         = start_seen;
    assign status_ack        = status_seen;
    assign snapshot_busy     = hold_busy;
    assign snapshot_done     = hold_done;
    assign snapshot_started  = hold_started;
    assign snapshot_overflow = hold_overflow;
    assign snapshot_job      = hold_job;
    assign snapshot_tuples   = hold_tuples;
    assign snapshot_pairs    = hold_pairs;
    assign snapshot_runs     = hold_runs;
    assign snapshot_loop_max = hold_loop_max;
    assign job_start         = start_pulse;
    assign job_number        = tag_job_q;
    assign run_base          = run_base_q;
    assign cfg_key_format    = key_format_q;
    assign cfg_clear         = clear_pulse;

endmodule
