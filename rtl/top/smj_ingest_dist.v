// ----------------------------------------------------------------------------
// smj_ingest_dist.v  Ingest distributor and run forming
// ----------------------------------------------------------------------------
module smj_ingest_dist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,
    input  wire         job_start,
    input  wire         tin_valid,
    output wire         tin_ready,
    input  wire [255:0] tin_data,
    input  wire [3:0]   tin_keep,
    input  wire         tin_side,
    input  wire         tin_last,
    output wire [3:0]   lane_valid,
    output wire [255:0] lane_data,
    output wire [3:0]   lane_side,
    output wire [3:0]   lane_last,
    input  wire [3:0]   lane_credit,
    output wire [3:0]   slot_push,
    output wire [31:0]  slot_number,
    output wire [3:0]   slot_side,
    input  wire [3:0]   slot_full,
    output wire         input_done,
    output wire         overflow,
    output wire [16:0]  tuples_placed
);

    // ------------------------------------------------------------------------
    // Ingest capture
    // ------------------------------------------------------------------------
    reg         tin_ready_q;
    reg         beat_valid;
    reg [255:0] beat_data;
    reg [3:0]   beat_keep;
    reg         beat_side;
    reg         beat_last;

    wire accepted = tin_valid & tin_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accepted;
        end
    end

    always @(posedge clk) begin
        beat_data <= tin_data;
        beat_keep <= tin_keep;
        beat_side <= tin_side;
        beat_last <= tin_last;
    end

    // ------------------------------------------------------------------------
    // Job state
    // ------------------------------------------------------------------------
    reg        taking;
    reg        discard;
    reg        ended;
    reg        overflow_q;
    reg        last_side;
    reg [8:0]  next_slot;
    reg [8:0]  slots_left;
    reg [16:0] tuples;

    // ------------------------------------------------------------------------
    // Lane state
    // ------------------------------------------------------------------------
    reg  [3:0] open;
    reg  [3:0] sealed;
    reg  [7:0] run_count [0:3];
    reg  [3:0] held_side;
    wire [3:0] can_send;
    wire [3:0] credit_ok;

    // ------------------------------------------------------------------------
    // Run forming
    // ------------------------------------------------------------------------
    wire       live        = beat_valid & ~discard;
    wire       side_change = live & (beat_side != last_side);
    wire [3:0] open_kept   = open & {4{~side_change}};
    wire [3:0] need        = beat_keep & ~open_kept;

    wire [1:0] need_before_1 = {1'b0, need[0]};
    wire [1:0] need_before_2 = {1'b0, need[0]} + {1'b0, need[1]};
    wire [1:0] need_before_3 = need_before_2 + {1'b0, need[2]};
    wire [2:0] new_runs      = {1'b0, need_before_3} + {2'd0, need[3]};

    wire       over  = live & ({6'd0, new_runs} > slots_left);
    wire       place = live & ~over;

    wire [2:0] keep_count = {2'd0, beat_keep[0]} + {2'd0, beat_keep[1]}
                          + {2'd0, beat_keep[2]} + {2'd0, beat_keep[3]};

    wire [3:0] close_early = open & {4{side_change | over}};
    wire [3:0] append      = beat_keep & {4{place}};
    wire [3:0] close_idle  = open_kept & ~beat_keep & {4{place & beat_last}};
    wire [3:0] full_run;
    wire [3:0] close_new;
    wire [3:0] emit;
    wire [3:0] emit_last;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_form
            assign full_run[k]  = open_kept[k] & (run_count[k] == 8'd255);
            assign close_new[k] = append[k] & (beat_last | full_run[k]);

            // A held tuple that already closed its run waits for a credit.
            // Any other emission comes with a beat, and tin_ready has
            // reserved a credit for it.
            assign emit[k]      = open[k] & (close_early[k] | append[k] | close_idle[k])
                                | sealed[k] & can_send[k];
            assign emit_last[k] = sealed[k] | close_early[k] | close_idle[k];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Held tuples and lane outputs
    // ------------------------------------------------------------------------
    reg [3:0] lane_valid_q;
    reg [3:0] lane_side_q;
    reg [3:0] lane_last_q;
    reg [3:0] slot_push_q;
    reg [7:0] slot_number_q [0:3];
    reg       slot_side_q;

    wire [1:0] offset [0:3];

    assign offset[0] = 2'd0;
    assign offset[1] = need_before_1;
    assign offset[2] = need_before_2;
    assign offset[3] = need_before_3;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            wire        held_clk;
            wire        out_clk;
            wire [3:0]  available;
            reg  [63:0] held_data;
            reg  [63:0] out_data;

            smj_clock_gate u_held_gate (
                .clk       (clk),
                .enable    (append[k]),
                .scan_en   (scan_en),
                .gated_clk (held_clk)
            );

            always @(posedge held_clk) begin
                held_data <= beat_data[64*k +: 64];
            end

            smj_clock_gate u_out_gate (
                .clk       (clk),
                .enable    (emit[k]),
                .scan_en   (scan_en),
                .gated_clk (out_clk)
            );

            always @(posedge out_clk) begin
                out_data <= held_data;
            end

            assign lane_data[64*k +: 64] = out_data;

            smj_top_credit_sender u_credit (
                .clk       (clk),
                .rst_n     (rst_n),
                .credit    (lane_credit[k]),
                .send      (emit[k]),
                .available (available)
            );

            assign can_send[k]  = (available != 4'd0);
            assign credit_ok[k] = (available >= 4'd3);
            assign slot_number[8*k +: 8] = slot_number_q[k];
        end
    endgenerate

    integer lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            open         <= 4'd0;
            sealed       <= 4'd0;
            lane_valid_q <= 4'd0;
            slot_push_q  <= 4'd0;
        end else begin
            open         <= append & ~close_new | ~append & open & ~close_early & ~close_idle;
            sealed       <= append & close_new | ~append & sealed & ~emit;
            lane_valid_q <= emit;
            slot_push_q  <= need & {4{place}};
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (append[lane]) begin
                run_count[lane] <= open_kept[lane] ? run_count[lane] + 8'd1 : 8'd1;
                held_side[lane] <= beat_side;
            end
            if (emit[lane]) begin
                lane_side_q[lane] <= held_side[lane];
                lane_last_q[lane] <= emit_last[lane];
            end
            slot_number_q[lane] <= next_slot[7:0] + {6'd0, offset[lane]};
        end
        slot_side_q <= beat_side;
    end

    // ------------------------------------------------------------------------
    // Job control
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            taking     <= 1'b0;
            discard    <= 1'b0;
            ended      <= 1'b0;
            overflow_q <= 1'b0;
            last_side  <= 1'b0;
            next_slot  <= 9'd0;
            slots_left <= 9'd256;
            tuples     <= 17'd0;
        end else if (job_start) begin
            taking     <= 1'b1;
            discard    <= 1'b0;
            ended      <= 1'b0;
            overflow_q <= 1'b0;
            next_slot  <= 9'd0;
            slots_left <= 9'd256;
            tuples     <= 17'd0;
        end else begin
            if (accepted && tin_last) begin
                taking <= 1'b0;
            end
            if (over) begin
                discard    <= 1'b1;
                overflow_q <= 1'b1;
            end
            if (beat_valid && beat_last) begin
                ended <= 1'b1;
            end
            if (place) begin
                last_side  <= beat_side;
                next_slot  <= next_slot + {6'd0, new_runs};
                slots_left <= slots_left - {6'd0, new_runs};
                tuples     <= tuples + {14'd0, keep_count};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ingest flow control
    // ------------------------------------------------------------------------
    // tin_ready is decided two cycles before the beat it admits is formed,
    // so every lane needs three credits and a slot FIFO with room. The pins
    // tin_valid and tin_last reach this register so that tin_ready falls in
    // the cycle after the last beat.
    wire taking_next = job_start | taking & ~(accepted & tin_last);
    wire room        = (&credit_ok) & ~(|slot_full);

    always @(posedge clk) begin
        if (!port_rst_n) begin
            tin_ready_q <= 1'b0;
        end else begin
            tin_ready_q <= taking_next & (discard | room);
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign tin_ready     = tin_ready_q;
    assign lane_valid    = lane_valid_q;
    assign lane_side     = lane_side_q;
    assign lane_last     = lane_last_q;
    assign slot_push     = slot_push_q;
    assign slot_side     = {4{slot_side_q}};
    assign input_done    = ended & ~(|open) & ~(|sealed);
    assign overflow      = overflow_q;
    assign tuples_placed = tuples;

endmodule
