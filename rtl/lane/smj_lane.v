// ----------------------------------------------------------------------------
// smj_lane.v  Lane partition with sorter, run store and merge join
// ----------------------------------------------------------------------------
module smj_lane #(
    parameter GROUP_DEPTH = 8
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]  scan_out,

    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_side,
    input  wire        in_last,
    output wire        in_credit,

    output wire        run_valid,
    output wire [63:0] run_data,
    output wire        run_last,
    input  wire        run_credit,

    output wire        preq_valid,
    output wire        preq_bank,
    input  wire        pgnt_valid,
    input  wire        pgnt_none,
    input  wire        pgnt_commit,

    input  wire        old_valid,
    input  wire [63:0] old_data,
    input  wire        old_last,
    output wire        old_credit,

    output wire        res_valid,
    output wire [63:0] res_data,
    input  wire        res_credit,

    input  wire [1:0]  cfg_key_format,
    input  wire        cfg_clear,
    output wire        stat_idle,
    output wire [7:0]  stat_loop_max
);

    localparam INDEX_WIDTH = GROUP_DEPTH > 16 ? 5 : GROUP_DEPTH > 8 ? 4 : 3;

    // ------------------------------------------------------------------------
    // Reset, scan and control inputs
    // ------------------------------------------------------------------------

    wire lane_rst_n;

    smj_lane_reset u_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .lane_rst_n (lane_rst_n)
    );

    // chains stitched in layout
    assign scan_out = 9'd0;

    // control input capture
    reg       grant_valid;
    reg       grant_none;
    reg       commit;
    reg [1:0] key_format;
    reg       clear;

    always @(posedge core_clk) begin
        if (!lane_rst_n) begin
            grant_valid <= 1'b0;
            grant_none  <= 1'b0;
            commit      <= 1'b0;
            key_format  <= 2'd0;
            clear       <= 1'b0;
        end else begin
            grant_valid <= pgnt_valid;
            grant_none  <= pgnt_none;
            commit      <= pgnt_commit;
            key_format  <= cfg_key_format;
            clear       <= cfg_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Tuple input and normalization
    // ------------------------------------------------------------------------

    wire        in_fifo_valid;
    wire        in_fifo_ready;
    wire [65:0] in_fifo_data;
    wire        in_fifo_empty;

    smj_credit_fifo #(
        .WIDTH (66)
    ) u_in_fifo (
        .clk         (core_clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .port_valid  (in_valid),
        .port_data   ({in_side, in_last, in_data}),
        .port_credit (in_credit),
        .out_valid   (in_fifo_valid),
        .out_ready   (in_fifo_ready),
        .out_data    (in_fifo_data),
        .empty       (in_fifo_empty)
    );

    wire        normal_valid;
    wire        normal_ready;
    wire [63:0] normal_data;
    wire        normal_side;
    wire        normal_last;

    smj_key_normalizer u_normalizer (
        .clk        (core_clk),
        .rst_n      (lane_rst_n),
        .scan_en    (scan_en),
        .key_format (key_format),
        .in_valid   (in_fifo_valid),
        .in_ready   (in_fifo_ready),
        .in_data    (in_fifo_data[63:0]),
        .in_side    (in_fifo_data[65]),
        .in_last    (in_fifo_data[64]),
        .out_valid  (normal_valid),
        .out_ready  (normal_ready),
        .out_data   (normal_data),
        .out_side   (normal_side),
        .out_last   (normal_last)
    );

    // ------------------------------------------------------------------------
    // Sorter and side queue
    // ------------------------------------------------------------------------

    // The sorter carries no side, so the side of each run it holds waits
    // here. Input stops while the queue is full, which bounds the runs inside.
    reg  [3:0]  side_queue;
    reg  [1:0]  side_write;
    reg  [1:0]  side_read;
    reg  [2:0]  side_count;

    wire        side_room;
    wire        sort_in_valid;
    wire        sort_in_ready;
    wire        sort_out_valid;
    wire        sort_out_ready;
    wire [63:0] sort_out_data;
    wire        sort_out_last;
    wire        sort_idle;
    wire        side_push;
    wire        side_pop;
    wire        run_write;

    assign side_room     = !side_count[2];
    assign sort_in_valid = normal_valid && side_room;
    assign normal_ready  = sort_in_ready && side_room;
    assign side_push     = sort_in_valid && sort_in_ready && normal_last;
    assign side_pop      = run_write && sort_out_last;

    always @(posedge core_clk) begin
        if (!lane_rst_n) begin
            side_write <= 2'd0;
            side_read  <= 2'd0;
            side_count <= 3'd0;
        end else begin
            if (side_push) begin
                side_write <= side_write + 2'd1;
            end
            if (side_pop) begin
                side_read <= side_read + 2'd1;
            end
            side_count <= side_count + {2'd0, side_push} - {2'd0, side_pop};
        end
    end

    // side storage
    always @(posedge core_clk) begin
        if (side_push) begin
            side_queue[side_write] <= normal_side;
        end
    end

    smj_merge_sorter u_sort (
        .clk       (core_clk),
        .rst_n     (lane_rst_n),
        .scan_en   (scan_en),
        .in_valid  (sort_in_valid),
        .in_ready  (sort_in_ready),
        .in_data   (normal_data),
        .in_last   (normal_last),
        .out_valid (sort_out_valid),
        .out_ready (sort_out_ready),
        .out_data  (sort_out_data),
        .out_last  (sort_out_last),
        .idle      (sort_idle)
    );

    // ------------------------------------------------------------------------
    // Run output and run store
    // ------------------------------------------------------------------------

    wire        run_can_send;
    wire        run_empty;
    wire        fill_ready;
    wire        join_valid;
    wire        join_bank;
    wire [8:0]  join_count;
    wire [7:0]  join_last;
    wire        join_side;
    wire        read_enable;
    wire [7:0]  read_address;
    wire [63:0] read_data;
    wire        free_bank;
    wire        store_empty;

    // port and bank both ready
    assign sort_out_ready = run_can_send && fill_ready;
    assign run_write      = sort_out_valid && sort_out_ready;

    smj_credit_sender #(
        .WIDTH (65)
    ) u_run_sender (
        .clk         (core_clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .send        (run_write),
        .send_data   ({sort_out_last, sort_out_data}),
        .can_send    (run_can_send),
        .port_valid  (run_valid),
        .port_data   ({run_last, run_data}),
        .port_credit (run_credit),
        .empty       (run_empty)
    );

    smj_run_store u_store (
        .clk          (core_clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .fill_write   (run_write),
        .fill_data    (sort_out_data),
        .fill_last    (sort_out_last),
        .fill_side    (side_queue[side_read]),
        .fill_ready   (fill_ready),
        .commit       (commit),
        .free_bank    (free_bank),
        .join_valid   (join_valid),
        .join_bank    (join_bank),
        .join_count   (join_count),
        .join_last    (join_last),
        .join_side    (join_side),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data),
        .empty        (store_empty)
    );

    // ------------------------------------------------------------------------
    // Pair request and grant
    // ------------------------------------------------------------------------

    reg        request;
    reg        request_bank;
    reg        waiting;
    reg        old_expected;
    reg        exhausted;
    reg  [1:0] runs_open;
    reg  [7:0] loop_count;
    reg  [7:0] loop_max;

    wire       issue;
    wire       granted;
    wire       granted_run;
    wire       old_taken_last;
    wire       run_done;

    // One request at a time, and the next only once the granted older run
    // has been taken in whole. Two older runs may then be open in the join.
    assign issue       = join_valid && !waiting && !old_expected && !exhausted && runs_open != 2'd2;
    assign granted     = grant_valid && waiting;
    assign granted_run = granted && !grant_none;
    assign free_bank   = exhausted && runs_open == 2'd0;

    always @(posedge core_clk) begin
        if (!lane_rst_n) begin
            request      <= 1'b0;
            request_bank <= 1'b0;
            waiting      <= 1'b0;
            old_expected <= 1'b0;
            exhausted    <= 1'b0;
            runs_open    <= 2'd0;
        end else begin
            request <= issue;
            if (issue) begin
                request_bank <= join_bank;
            end

            if (issue) begin
                waiting <= 1'b1;
            end else if (granted) begin
                waiting <= 1'b0;
            end

            if (granted_run) begin
                old_expected <= 1'b1;
            end else if (old_taken_last) begin
                old_expected <= 1'b0;
            end

            if (granted && grant_none) begin
                exhausted <= 1'b1;
            end else if (free_bank) begin
                exhausted <= 1'b0;
            end

            runs_open <= runs_open + {1'b0, granted_run} - {1'b0, run_done};
        end
    end

    assign preq_valid = request;
    assign preq_bank  = request_bank;

    // request to grant time
    // The count starts after the edge that raises the request and includes
    // the edge that captures the grant.
    always @(posedge core_clk) begin
        if (!lane_rst_n) begin
            loop_count <= 8'd0;
            loop_max   <= 8'd0;
        end else begin
            if (issue) begin
                loop_count <= 8'd0;
            end else if (waiting && !grant_valid && loop_count != 8'hff) begin
                loop_count <= loop_count + 8'd1;
            end

            if (clear) begin
                loop_max <= 8'd0;
            end else if (granted && loop_count > loop_max) begin
                loop_max <= loop_count;
            end
        end
    end

    assign stat_loop_max = loop_max;

    // ------------------------------------------------------------------------
    // Older run input and merge join
    // ------------------------------------------------------------------------

    wire        old_fifo_valid;
    wire        old_fifo_ready;
    wire [64:0] old_fifo_data;
    wire        old_fifo_empty;
    wire        pair_valid;
    wire        pair_ready;
    wire [63:0] pair_data;
    wire        join_idle;
    wire        res_empty;

    smj_credit_fifo #(
        .WIDTH (65)
    ) u_old_fifo (
        .clk         (core_clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .port_valid  (old_valid),
        .port_data   ({old_last, old_data}),
        .port_credit (old_credit),
        .out_valid   (old_fifo_valid),
        .out_ready   (old_fifo_ready),
        .out_data    (old_fifo_data),
        .empty       (old_fifo_empty)
    );

    // older run fully taken
    assign old_taken_last = old_fifo_valid && old_fifo_ready && old_fifo_data[64];

    smj_merge_join #(
        .GROUP_DEPTH (GROUP_DEPTH),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_join (
        .clk          (core_clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .old_valid    (old_fifo_valid),
        .old_ready    (old_fifo_ready),
        .old_data     (old_fifo_data[63:0]),
        .old_last     (old_fifo_data[64]),
        .fresh_active (join_valid),
        .fresh_count  (join_count),
        .fresh_last   (join_last),
        .fresh_side   (join_side),
        .fresh_flush  (free_bank),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_data    (pair_data),
        .run_done     (run_done),
        .idle         (join_idle)
    );

    smj_credit_sender #(
        .WIDTH (64)
    ) u_res_sender (
        .clk         (core_clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .send        (pair_valid),
        .send_data   (pair_data),
        .can_send    (pair_ready),
        .port_valid  (res_valid),
        .port_data   (res_data),
        .port_credit (res_credit),
        .empty       (res_empty)
    );

    // ------------------------------------------------------------------------
    // Idle status
    // ------------------------------------------------------------------------

    reg idle;

    always @(posedge core_clk) begin
        if (!lane_rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= in_fifo_empty && !normal_valid && side_count == 3'd0 && sort_idle &&
                    run_empty && store_empty && !request && !waiting && !old_expected &&
                    !exhausted && runs_open == 2'd0 && old_fifo_empty && join_idle && res_empty;
        end
    end

    assign stat_idle = idle;

endmodule
