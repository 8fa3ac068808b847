// ----------------------------------------------------------------------------
// smj_run_write.v  Run write adapter to the memory fabric
// ----------------------------------------------------------------------------
module smj_run_write (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,
    input  wire         job_start,
    input  wire [31:5]  run_base,
    input  wire [3:0]   run_valid,
    input  wire [255:0] run_data,
    input  wire [3:0]   run_last,
    output wire [3:0]   run_credit,
    input  wire [3:0]   slot_push,
    input  wire [31:0]  slot_number,
    input  wire [3:0]   slot_side,
    output wire [3:0]   slot_full,
    output wire         rw_valid,
    input  wire         rw_ready,
    output wire [31:0]  rw_addr,
    output wire [255:0] rw_data,
    output wire         rw_last,
    output wire         commit_valid,
    input  wire         commit_ready,
    output wire [1:0]   commit_lane,
    output wire [7:0]   commit_slot,
    output wire [8:0]   commit_count,
    output wire         commit_side,
    output wire [31:0]  commit_min_key,
    output wire [31:0]  commit_max_key,
    output wire         idle
);

    // ------------------------------------------------------------------------
    // Job base address
    // ------------------------------------------------------------------------
    wire        base_clk;
    reg  [31:5] base;

    smj_clock_gate u_base_gate (
        .clk       (clk),
        .enable    (job_start),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
    );

    always @(posedge base_clk) begin
        base <= run_base;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire [3:0]   beat_ready;
    wire [3:0]   beat_last;
    wire [255:0] beat_data   [0:3];
    wire [13:0]  beat_offset [0:3];
    wire [7:0]   lane_slot   [0:3];
    wire [3:0]   lane_side;
    wire [8:0]   lane_count  [0:3];
    wire [31:0]  lane_min    [0:3];
    wire [31:0]  lane_max    [0:3];
    wire [3:0]   lane_idle;
    wire [3:0]   grant;
    wire         commit_space;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            smj_run_write_lane u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .run_valid    (run_valid[k]),
                .run_data     (run_data[64*k +: 64]),
                .run_last     (run_last[k]),
                .run_credit   (run_credit[k]),
                .slot_push    (slot_push[k]),
                .slot_number  (slot_number[8*k +: 8]),
                .slot_side    (slot_side[k]),
                .slot_full    (slot_full[k]),
                .commit_space (commit_space),
                .beat_ready   (beat_ready[k]),
                .beat_last    (beat_last[k]),
                .beat_data    (beat_data[k]),
                .beat_offset  (beat_offset[k]),
                .grant        (grant[k]),
                .run_slot     (lane_slot[k]),
                .run_side     (lane_side[k]),
                .run_count    (lane_count[k]),
                .run_min_key  (lane_min[k]),
                .run_max_key  (lane_max[k]),
                .idle         (lane_idle[k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat arbitration
    // ------------------------------------------------------------------------
    wire [1:0] pick;
    wire       any_ready;
    wire       stage_ready;

    smj_top_round_robin u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (beat_ready),
        .advance (stage_ready),
        .pick    (pick),
        .any     (any_ready)
    );

    assign grant = {4{stage_ready & any_ready}} & (4'b0001 << pick);

    // ------------------------------------------------------------------------
    // Fabric output
    // ------------------------------------------------------------------------
    wire [31:5] beat_addr = base + {13'd0, beat_offset[pick]};
    wire [26:0] rw_addr_word;

    smj_top_output_stage #(
        .WIDTH (284)
    ) u_output (
        .clk        (clk),
        .port_rst_n (port_rst_n),
        .scan_en    (scan_en),
        .in_valid   (stage_ready & any_ready),
        .in_ready   (stage_ready),
        .in_data    ({beat_last[pick], beat_addr, beat_data[pick]}),
        .out_valid  (rw_valid),
        .out_ready  (rw_ready),
        .out_data   ({rw_last, rw_addr_word, rw_data})
    );

    assign rw_addr = {rw_addr_word, 5'd0};

    // ------------------------------------------------------------------------
    // Commit queue
    // ------------------------------------------------------------------------
    // An entry is written when the last beat of its run is granted and
    // becomes visible once the fabric has taken that beat.
    reg  [2:0] commit_write_ptr;
    reg  [2:0] commit_read_ptr;
    reg  [2:0] unconfirmed;
    wire [2:0] commit_fill  = commit_write_ptr - commit_read_ptr;
    wire       commit_write = stage_ready & any_ready & beat_last[pick];
    wire       confirm      = rw_valid & rw_ready & rw_last;
    wire       commit_pop   = commit_valid & commit_ready;
    wire [83:0] entry [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_commit
            wire        gated_clk;
            reg  [83:0] data;

            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (commit_write && (commit_write_ptr[1:0] == k)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= {pick, lane_slot[pick], lane_count[pick], lane_side[pick],
                         lane_min[pick], lane_max[pick]};
            end

            assign entry[k] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_write_ptr <= 3'd0;
            commit_read_ptr  <= 3'd0;
            unconfirmed      <= 3'd0;
        end else begin
            commit_write_ptr <= commit_write_ptr + {2'd0, commit_write};
            commit_read_ptr  <= commit_read_ptr + {2'd0, commit_pop};
            unconfirmed      <= unconfirmed + {2'd0, commit_write} - {2'd0, confirm};
        end
    end

    assign commit_space   = (commit_fill != 3'd4);
    assign commit_valid   = (commit_fill > unconfirmed);
    assign commit_lane    = entry[commit_read_ptr[1:0]][83:82];
    assign commit_slot    = entry[commit_read_ptr[1:0]][81:74];
    assign commit_count   = entry[commit_read_ptr[1:0]][73:65];
    assign commit_side    = entry[commit_read_ptr[1:0]][64];
    assign commit_min_key = entry[commit_read_ptr[1:0]][63:32];
    assign commit_max_key = entry[commit_read_ptr[1:0]][31:0];

    assign idle = (&lane_idle) & ~rw_valid & (commit_fill == 3'd0);

endmodule
