// ----------------------------------------------------------------------------
// smj_run_read.v  Run read adapter from the memory fabric
// ----------------------------------------------------------------------------
module smj_run_read (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         owed_rst_n,
    input  wire         scan_en,
    input  wire [3:0]   job_number,
    input  wire [31:5]  run_base,
    input  wire         fetch_valid,
    input  wire [1:0]   fetch_lane,
    input  wire [7:0]   fetch_slot,
    input  wire [8:0]   fetch_count,
    output wire         rr_req_valid,
    input  wire         rr_req_ready,
    output wire [31:0]  rr_req_addr,
    output wire [6:0]   rr_req_beats,
    output wire [5:0]   rr_req_tag,
    input  wire         rr_rsp_valid,
    output wire         rr_rsp_ready,
    input  wire [255:0] rr_rsp_data,
    input  wire [5:0]   rr_rsp_tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         rr_rsp_last,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   old_valid,
    output wire [255:0] old_data,
    output wire [3:0]   old_last,
    input  wire [3:0]   old_credit,
    output wire         idle
);

    // ------------------------------------------------------------------------
    // Response capture
    // ------------------------------------------------------------------------
    // Beats are counted per lane, so rr_rsp_last is not needed.
    reg         rr_rsp_ready_q;
    reg         rsp_valid;
    reg [5:0]   rsp_tag;
    reg [255:0] rsp_data;

    always @(posedge clk) begin
        if (!port_rst_n) begin
            rr_rsp_ready_q <= 1'b0;
        end else begin
            rr_rsp_ready_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= rr_rsp_valid & rr_rsp_ready_q;
        end
    end

    always @(posedge clk) begin
        rsp_tag  <= rr_rsp_tag;
        rsp_data <= rr_rsp_data;
    end

    // ------------------------------------------------------------------------
    // Beats owed by the fabric
    // ------------------------------------------------------------------------
    // Both counts survive a core reset and a power-on reset of the job
    // counter, and only a power-up clears them. Every beat owed when the core
    // reset asserts is stale, and since the fabric answers in request order
    // the next that many beats are dropped, whatever their tag and latency.
    // New requests go out while stale beats are still owed, because a fabric
    // may hold old data until it sees a new request. They only wait once 240
    // beats are owed, which takes a dozen aborted jobs whose data the fabric
    // still holds.
    //
    // Transfers are counted from registered copies, a cycle late, to keep the
    // ports' budgets. The core reset lasts long enough for the last of them
    // to reach the owed count before it is copied.
    wire [2:0] rr_req_count;
    reg        request_q;
    reg  [2:0] request_beats_q;
    reg        beat_q;
    reg  [7:0] owed;
    reg  [7:0] stale;
    wire       draining   = (stale != 8'd0);
    wire       stale_beat = beat_q & draining;
    wire       owed_less  = beat_q & (owed != 8'd0);
    wire       owed_room  = (owed < 8'd240);

    always @(posedge clk) begin
        if (!owed_rst_n) begin
            request_q <= 1'b0;
            beat_q    <= 1'b0;
        end else begin
            request_q <= rr_req_valid & rr_req_ready;
            beat_q    <= rr_rsp_valid & rr_rsp_ready_q;
        end
    end

    always @(posedge clk) begin
        request_beats_q <= rr_req_count;
    end

    always @(posedge clk) begin
        if (!owed_rst_n) begin
            owed <= 8'd0;
        end else begin
            owed <= owed + (request_q ? {5'd0, request_beats_q} : 8'd0) - {7'd0, owed_less};
        end
    end

    always @(posedge clk) begin
        if (!owed_rst_n) begin
            stale <= 8'd0;
        end else if (!rst_n) begin
            stale <= owed;
        end else if (stale_beat) begin
            stale <= stale - 8'd1;
        end
    end

    // A stale beat, a beat of another job, or one for a lane that expects
    // none, is dropped. The beat in rsp_data is the one that beat_q counts.
    wire       current_job = (rsp_tag[5:2] == job_number) & ~stale_beat;
    wire [3:0] expecting;
    wire [3:0] beat_valid  = {4{rsp_valid & current_job}} & (4'b0001 << rsp_tag[1:0]) & expecting;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    // Bit 8 is dropped because a count of 256 leaves 255 below it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] fetch_last = fetch_count - 9'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0]  want;
    wire [2:0]  want_beats  [0:3];
    wire [13:0] want_offset [0:3];
    wire [3:0]  grant;
    wire [3:0]  busy;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            smj_run_read_lane u_lane (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .fetch       (fetch_valid && (fetch_lane == k)),
                .fetch_slot  (fetch_slot),
                .fetch_last  (fetch_last[7:0]),
                .want        (want[k]),
                .want_beats  (want_beats[k]),
                .want_offset (want_offset[k]),
                .grant       (grant[k]),
                .expecting   (expecting[k]),
                .beat_valid  (beat_valid[k]),
                .beat_data   (rsp_data),
                .old_valid   (old_valid[k]),
                .old_data    (old_data[64*k +: 64]),
                .old_last    (old_last[k]),
                .old_credit  (old_credit[k]),
                .busy        (busy[k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Request arbitration
    // ------------------------------------------------------------------------
    wire [1:0] pick;
    wire       any_want;
    wire       stage_ready;

    smj_top_round_robin u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (want),
        .advance (stage_ready),
        .pick    (pick),
        .any     (any_want)
    );

    wire       issue = stage_ready & any_want & owed_room;

    assign grant = {4{issue}} & (4'b0001 << pick);

    // ------------------------------------------------------------------------
    // Request output
    // ------------------------------------------------------------------------
    wire [31:5] request_addr = run_base + {13'd0, want_offset[pick]};
    wire [26:0] rr_req_word;

    smj_top_output_stage #(
        .WIDTH (36)
    ) u_output (
        .clk        (clk),
        .port_rst_n (port_rst_n),
        .scan_en    (scan_en),
        .in_valid   (issue),
        .in_ready   (stage_ready),
        .in_data    ({request_addr, want_beats[pick], job_number, pick}),
        .out_valid  (rr_req_valid),
        .out_ready  (rr_req_ready),
        .out_data   ({rr_req_word, rr_req_count, rr_req_tag})
    );

    assign rr_req_addr  = {rr_req_word, 5'd0};
    assign rr_req_beats = {4'd0, rr_req_count};
    assign rr_rsp_ready = rr_rsp_ready_q;

    assign idle = ~(|busy);

endmodule
