// ----------------------------------------------------------------------------
// smj_top.v  Sort-merge join engine top level
// ----------------------------------------------------------------------------
module smj_top (
    input  wire         core_clk,
    input  wire         fab_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         fab_rst_n,
    input  wire         reg_rst_n,
    input  wire         por_n,
    // tuple ingest
    input  wire         tin_valid,
    output wire         tin_ready,
    input  wire [255:0] tin_data,
    input  wire [3:0]   tin_keep,
    input  wire         tin_side,
    input  wire         tin_last,
    // result pairs
    output wire         pair_valid,
    input  wire         pair_ready,
    output wire [255:0] pair_data,
    output wire [3:0]   pair_keep,
    // run write
    output wire         rw_valid,
    input  wire         rw_ready,
    output wire [31:0]  rw_addr,
    output wire [255:0] rw_data,
    output wire         rw_last,
    // run read request and response
    output wire         rr_req_valid,
    input  wire         rr_req_ready,
    output wire [31:0]  rr_req_addr,
    output wire [6:0]   rr_req_beats,
    output wire [5:0]   rr_req_tag,
    input  wire         rr_rsp_valid,
    output wire         rr_rsp_ready,
    input  wire [255:0] rr_rsp_data,
    input  wire [5:0]   rr_rsp_tag,
    input  wire         rr_rsp_last,
    // register port
    input  wire         csr_req,
    output wire         csr_ack,
    input  wire         csr_we,
    input  wire [15:0]  csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire [31:0]  csr_rdata,
    // neighbor bus
    input  wire         pw_valid,
    input  wire [511:0] pw_data,
    output wire         pe_valid,
    output wire [511:0] pe_data,
    // scan
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [51:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [51:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------
    wire core_port_rst_n;
    wire core_logic_rst_n;
    wire fab_port_rst_n;
    wire fab_logic_rst_n;
    wire reg_port_rst_n;
    wire reg_logic_rst_n;
    wire por_logic_rst_n;

    smj_reset_sync u_core_reset (
        .clk         (core_clk),
        .rst_n_pin   (core_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (core_port_rst_n),
        .logic_rst_n (core_logic_rst_n)
    );

    smj_reset_sync u_fab_reset (
        .clk         (fab_clk),
        .rst_n_pin   (fab_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (fab_port_rst_n),
        .logic_rst_n (fab_logic_rst_n)
    );

    smj_reset_sync u_reg_reset (
        .clk         (reg_clk),
        .rst_n_pin   (reg_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (reg_port_rst_n),
        .logic_rst_n (reg_logic_rst_n)
    );

    // Power-on reset of the job counter, on core_clk
    smj_reset_sync u_por_reset (
        .clk         (core_clk),
        .rst_n_pin   (por_n),
        .test_mode   (test_mode),
        /* verilator lint_off PINCONNECTEMPTY */
        .port_rst_n  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .logic_rst_n (por_logic_rst_n)
    );

    // Power-up is por_n, core_rst_n and reg_rst_n low together. It alone
    // clears the count of read beats that the fabric still owes.
    wire reg_rst_core_n;
    wire power_up_rst_n;

    smj_sync u_reg_reset_core (
        .clk (core_clk),
        .d   (reg_rst_n),
        .q   (reg_rst_core_n)
    );

    assign power_up_rst_n = por_logic_rst_n | core_logic_rst_n | reg_rst_core_n;

    // ------------------------------------------------------------------------
    // Neighbor bus pass-through
    // ------------------------------------------------------------------------
    smj_passthru u_passthru (
        .clk        (fab_clk),
        .rst_n      (fab_logic_rst_n),
        .port_rst_n (fab_port_rst_n),
        .scan_en    (scan_en),
        .pw_valid   (pw_valid),
        .pw_data    (pw_data),
        .pe_valid   (pe_valid),
        .pe_data    (pe_data)
    );

    // ------------------------------------------------------------------------
    // Register port and core control
    // ------------------------------------------------------------------------
    wire        start_request;
    wire        start_ack;
    wire [1:0]  start_key_format;
    wire [31:5] start_run_base;
    wire        status_request;
    wire        status_ack;
    wire        snapshot_busy;
    wire        snapshot_done;
    wire        snapshot_started;
    wire        snapshot_overflow;
    wire [3:0]  snapshot_job;
    wire [16:0] snapshot_tuples;
    wire [31:0] snapshot_pairs;
    wire [8:0]  snapshot_runs;
    wire [7:0]  snapshot_loop_max;

    wire        job_start;
    wire [3:0]  job_number;
    wire [31:5] run_base;
    wire        input_done;
    wire        overflow;
    wire [16:0] tuples_placed;
    wire [31:0] pairs_delivered;
    wire [8:0]  runs_committed;
    wire        write_idle;
    wire        read_idle;
    wire        sched_idle;
    wire        arb_idle;
    wire [1:0]  cfg_key_format;
    wire        cfg_clear;
    wire [3:0]  stat_idle;
    wire [31:0] stat_loop_max;

    smj_reg_port u_reg_port (
        .clk               (reg_clk),
        .rst_n             (reg_logic_rst_n),
        .port_rst_n        (reg_port_rst_n),
        .csr_req           (csr_req),
        .csr_ack           (csr_ack),
        .csr_we            (csr_we),
        .csr_addr          (csr_addr),
        .csr_wdata         (csr_wdata),
        .csr_rdata         (csr_rdata),
        .start_request     (start_request),
        .start_ack         (start_ack),
        .start_key_format  (start_key_format),
        .start_run_base    (start_run_base),
        .status_request    (status_request),
        .status_ack        (status_ack),
        .snapshot_busy     (snapshot_busy),
        .snapshot_done     (snapshot_done),
        .snapshot_started  (snapshot_started),
        .snapshot_overflow (snapshot_overflow),
        .snapshot_job      (snapshot_job),
        .snapshot_tuples   (snapshot_tuples),
        .snapshot_pairs    (snapshot_pairs),
        .snapshot_runs     (snapshot_runs),
        .snapshot_loop_max (snapshot_loop_max)
    );

    smj_core_ctrl u_core_ctrl (
        .clk               (core_clk),
        .rst_n             (core_logic_rst_n),
        .por_rst_n         (por_logic_rst_n),
        .scan_en           (scan_en),
        .start_request     (start_request),
        .start_ack         (start_ack),
        .start_key_format  (start_key_format),
        .start_run_base    (start_run_base),
        .status_request    (status_request),
        .status_ack        (status_ack),
        .snapshot_busy     (snapshot_busy),
        .snapshot_done     (snapshot_done),
        .snapshot_started  (snapshot_started),
        .snapshot_overflow (snapshot_overflow),
        .snapshot_job      (snapshot_job),
        .snapshot_tuples   (snapshot_tuples),
        .snapshot_pairs    (snapshot_pairs),
        .snapshot_runs     (snapshot_runs),
        .snapshot_loop_max (snapshot_loop_max),
        .job_start         (job_start),
        .job_number        (job_number),
        .run_base          (run_base),
        .input_done        (input_done),
        .overflow          (overflow),
        .tuples_placed     (tuples_placed),
        .pairs_delivered   (pairs_delivered),
        .runs_committed    (runs_committed),
        .write_idle        (write_idle),
        .read_idle         (read_idle),
        .sched_idle        (sched_idle),
        .arb_idle          (arb_idle),
        .cfg_key_format    (cfg_key_format),
        .cfg_clear         (cfg_clear),
        .stat_idle         (stat_idle),
        .stat_loop_max     (stat_loop_max)
    );

    // ------------------------------------------------------------------------
    // Lane-facing buses
    // ------------------------------------------------------------------------
    wire [3:0]   in_valid;
    wire [255:0] in_data;
    wire [3:0]   in_side;
    wire [3:0]   in_last;
    wire [3:0]   in_credit;
    wire [3:0]   run_valid;
    wire [255:0] run_data;
    wire [3:0]   run_last;
    wire [3:0]   run_credit;
    wire [3:0]   preq_valid;
    wire [3:0]   preq_bank;
    wire [3:0]   gnt_valid;
    wire [3:0]   gnt_none;
    wire [3:0]   gnt_commit;
    wire [3:0]   old_valid;
    wire [255:0] old_data;
    wire [3:0]   old_last;
    wire [3:0]   old_credit;
    wire [3:0]   res_valid;
    wire [255:0] res_data;
    wire [3:0]   res_credit;

    // Pair requests, registered on the top's side of the lane boundary
    reg  [3:0]   req_valid_q;
    reg  [3:0]   req_bank_q;

    always @(posedge core_clk) begin
        if (!core_logic_rst_n) begin
            req_valid_q <= 4'd0;
        end else begin
            req_valid_q <= preq_valid;
        end
    end

    always @(posedge core_clk) begin
        req_bank_q <= preq_bank;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    smj_lane u_lane0 (
        .core_clk       (core_clk),
        .rst_n          (core_logic_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[8:0]),
        .scan_out       (scan_out[8:0]),
        .in_valid       (in_valid[0]),
        .in_data        (in_data[63:0]),
        .in_side        (in_side[0]),
        .in_last        (in_last[0]),
        .in_credit      (in_credit[0]),
        .run_valid      (run_valid[0]),
        .run_data       (run_data[63:0]),
        .run_last       (run_last[0]),
        .run_credit     (run_credit[0]),
        .preq_valid     (preq_valid[0]),
        .preq_bank      (preq_bank[0]),
        .pgnt_valid     (gnt_valid[0]),
        .pgnt_none      (gnt_none[0]),
        .pgnt_commit    (gnt_commit[0]),
        .old_valid      (old_valid[0]),
        .old_data       (old_data[63:0]),
        .old_last       (old_last[0]),
        .old_credit     (old_credit[0]),
        .res_valid      (res_valid[0]),
        .res_data       (res_data[63:0]),
        .res_credit     (res_credit[0]),
        .cfg_key_format (cfg_key_format),
        .cfg_clear      (cfg_clear),
        .stat_idle      (stat_idle[0]),
        .stat_loop_max  (stat_loop_max[7:0])
    );

    smj_lane u_lane1 (
        .core_clk       (core_clk),
        .rst_n          (core_logic_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[17:9]),
        .scan_out       (scan_out[17:9]),
        .in_valid       (in_valid[1]),
        .in_data        (in_data[127:64]),
        .in_side        (in_side[1]),
        .in_last        (in_last[1]),
        .in_credit      (in_credit[1]),
        .run_valid      (run_valid[1]),
        .run_data       (run_data[127:64]),
        .run_last       (run_last[1]),
        .run_credit     (run_credit[1]),
        .preq_valid     (preq_valid[1]),
        .preq_bank      (preq_bank[1]),
        .pgnt_valid     (gnt_valid[1]),
        .pgnt_none      (gnt_none[1]),
        .pgnt_commit    (gnt_commit[1]),
        .old_valid      (old_valid[1]),
        .old_data       (old_data[127:64]),
        .old_last       (old_last[1]),
        .old_credit     (old_credit[1]),
        .res_valid      (res_valid[1]),
        .res_data       (res_data[127:64]),
        .res_credit     (res_credit[1]),
        .cfg_key_format (cfg_key_format),
        .cfg_clear      (cfg_clear),
        .stat_idle      (stat_idle[1]),
        .stat_loop_max  (stat_loop_max[15:8])
    );

    smj_lane u_lane2 (
        .core_clk       (core_clk),
        .rst_n          (core_logic_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[26:18]),
        .scan_out       (scan_out[26:18]),
        .in_valid       (in_valid[2]),
        .in_data        (in_data[191:128]),
        .in_side        (in_side[2]),
        .in_last        (in_last[2]),
        .in_credit      (in_credit[2]),
        .run_valid      (run_valid[2]),
        .run_data       (run_data[191:128]),
        .run_last       (run_last[2]),
        .run_credit     (run_credit[2]),
        .preq_valid     (preq_valid[2]),
        .preq_bank      (preq_bank[2]),
        .pgnt_valid     (gnt_valid[2]),
        .pgnt_none      (gnt_none[2]),
        .pgnt_commit    (gnt_commit[2]),
        .old_valid      (old_valid[2]),
        .old_data       (old_data[191:128]),
        .old_last       (old_last[2]),
        .old_credit     (old_credit[2]),
        .res_valid      (res_valid[2]),
        .res_data       (res_data[191:128]),
        .res_credit     (res_credit[2]),
        .cfg_key_format (cfg_key_format),
        .cfg_clear      (cfg_clear),
        .stat_idle      (stat_idle[2]),
        .stat_loop_max  (stat_loop_max[23:16])
    );

    smj_lane u_lane3 (
        .core_clk       (core_clk),
        .rst_n          (core_logic_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[35:27]),
        .scan_out       (scan_out[35:27]),
        .in_valid       (in_valid[3]),
        .in_data        (in_data[255:192]),
        .in_side        (in_side[3]),
        .in_last        (in_last[3]),
        .in_credit      (in_credit[3]),
        .run_valid      (run_valid[3]),
        .run_data       (run_data[255:192]),
        .run_last       (run_last[3]),
        .run_credit     (run_credit[3]),
        .preq_valid     (preq_valid[3]),
        .preq_bank      (preq_bank[3]),
        .pgnt_valid     (gnt_valid[3]),
        .pgnt_none      (gnt_none[3]),
        .pgnt_commit    (gnt_commit[3]),
        .old_valid      (old_valid[3]),
        .old_data       (old_data[255:192]),
        .old_last       (old_last[3]),
        .old_credit     (old_credit[3]),
        .res_valid      (res_valid[3]),
        .res_data       (res_data[255:192]),
        .res_credit     (res_credit[3]),
        .cfg_key_format (cfg_key_format),
        .cfg_clear      (cfg_clear),
        .stat_idle      (stat_idle[3]),
        .stat_loop_max  (stat_loop_max[31:24])
    );

    // The top's own chains are stitched in layout
    assign scan_out[51:36] = 16'd0;

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------
    wire [3:0]  slot_push;
    wire [31:0] slot_number;
    wire [3:0]  slot_side;
    wire [3:0]  slot_full;
    wire        commit_valid;
    wire        commit_ready;
    wire [1:0]  commit_lane;
    wire [7:0]  commit_slot;
    wire [8:0]  commit_count;
    wire        commit_side;
    wire [31:0] commit_min_key;
    wire [31:0] commit_max_key;
    wire        fetch_valid;
    wire [1:0]  fetch_lane;
    wire [7:0]  fetch_slot;
    wire [8:0]  fetch_count;

    smj_ingest_dist u_dist (
        .clk           (core_clk),
        .rst_n         (core_logic_rst_n),
        .port_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .job_start     (job_start),
        .tin_valid     (tin_valid),
        .tin_ready     (tin_ready),
        .tin_data      (tin_data),
        .tin_keep      (tin_keep),
        .tin_side      (tin_side),
        .tin_last      (tin_last),
        .lane_valid    (in_valid),
        .lane_data     (in_data),
        .lane_side     (in_side),
        .lane_last     (in_last),
        .lane_credit   (in_credit),
        .slot_push     (slot_push),
        .slot_number   (slot_number),
        .slot_side     (slot_side),
        .slot_full     (slot_full),
        .input_done    (input_done),
        .overflow      (overflow),
        .tuples_placed (tuples_placed)
    );

    smj_run_write u_write (
        .clk            (core_clk),
        .rst_n          (core_logic_rst_n),
        .port_rst_n     (core_port_rst_n),
        .scan_en        (scan_en),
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
        .idle           (write_idle)
    );

    smj_sched u_sched (
        .clk            (core_clk),
        .rst_n          (core_logic_rst_n),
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
        .req_valid      (req_valid_q),
        .req_bank       (req_bank_q),
        .gnt_valid      (gnt_valid),
        .gnt_none       (gnt_none),
        .gnt_commit     (gnt_commit),
        .fetch_valid    (fetch_valid),
        .fetch_lane     (fetch_lane),
        .fetch_slot     (fetch_slot),
        .fetch_count    (fetch_count),
        .idle           (sched_idle),
        .runs_committed (runs_committed)
    );

    smj_run_read u_read (
        .clk          (core_clk),
        .rst_n        (core_logic_rst_n),
        .port_rst_n   (core_port_rst_n),
        .owed_rst_n   (power_up_rst_n),
        .scan_en      (scan_en),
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
        .idle         (read_idle)
    );

    smj_result_arb u_arb (
        .clk             (core_clk),
        .rst_n           (core_logic_rst_n),
        .port_rst_n      (core_port_rst_n),
        .scan_en         (scan_en),
        .job_start       (job_start),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_credit      (res_credit),
        .pair_valid      (pair_valid),
        .pair_ready      (pair_ready),
        .pair_data       (pair_data),
        .pair_keep       (pair_keep),
        .pairs_delivered (pairs_delivered),
        .idle            (arb_idle)
    );

endmodule
