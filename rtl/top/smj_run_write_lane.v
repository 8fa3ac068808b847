// ----------------------------------------------------------------------------
// smj_run_write_lane.v  Receive FIFO, beat packer and run record
// ----------------------------------------------------------------------------
module smj_run_write_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run_valid,
    input  wire [63:0]  run_data,
    input  wire         run_last,
    output wire         run_credit,
    input  wire         slot_push,
    input  wire [7:0]   slot_number,
    input  wire         slot_side,
    output wire         slot_full,
    input  wire         commit_space,
    output wire         beat_ready,
    output wire         beat_last,
    output wire [255:0] beat_data,
    output wire [13:0]  beat_offset,
    input  wire         grant,
    output wire [7:0]   run_slot,
    output wire         run_side,
    output wire [8:0]   run_count,
    output wire [31:0]  run_min_key,
    output wire [31:0]  run_max_key,
    output wire         idle
);

    // ------------------------------------------------------------------------
    // Receive FIFO
    // ------------------------------------------------------------------------
    wire        head_valid;
    wire [64:0] head;
    wire        head_last = head[64];
    wire        fifo_empty;
    wire        fill_pop;

    smj_credit_fifo #(
        .WIDTH (65)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .port_valid  (run_valid),
        .port_data   ({run_last, run_data}),
        .port_credit (run_credit),
        .out_valid   (head_valid),
        .out_ready   (fill_pop),
        .out_data    (head),
        .empty       (fifo_empty)
    );

    // ------------------------------------------------------------------------
    // Slot FIFO
    // ------------------------------------------------------------------------
    reg  [8:0] slot_entry [0:7];
    reg  [3:0] slot_write_ptr;
    reg  [3:0] slot_read_ptr;
    reg        slot_full_q;
    wire [3:0] slot_count = slot_write_ptr - slot_read_ptr;
    wire       slot_valid = (slot_count != 4'd0);
    wire       slot_pop;

    always @(posedge clk) begin
        if (slot_push) begin
            slot_entry[slot_write_ptr[2:0]] <= {slot_side, slot_number};
        end
    end

    // Up to four more pushes can arrive before the distributor reacts to
    // this flag, so it rises while four entries are still free.
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_write_ptr <= 4'd0;
            slot_read_ptr  <= 4'd0;
            slot_full_q    <= 1'b0;
        end else begin
            slot_write_ptr <= slot_write_ptr + {3'd0, slot_push};
            slot_read_ptr  <= slot_read_ptr + {3'd0, slot_pop};
            slot_full_q    <= (slot_count + {3'd0, slot_push}) >= 4'd5;
        end
    end

    assign slot_full = slot_full_q;
    assign run_slot  = slot_entry[slot_read_ptr[2:0]][7:0];
    assign run_side  = slot_entry[slot_read_ptr[2:0]][8];

    // ------------------------------------------------------------------------
    // Beat packer
    // ------------------------------------------------------------------------
    reg  [2:0]  fill;
    reg         closing;
    reg  [8:0]  taken;
    reg  [5:0]  beat;
    wire [63:0] pack [0:3];
    wire        loaded    = (fill == 3'd4) | closing;
    wire [1:0]  position  = grant ? 2'd0 : fill[1:0];
    wire        run_first = grant ? closing : (taken == 9'd0);

    assign fill_pop   = head_valid & (~loaded | grant);
    assign beat_last  = closing;
    assign beat_ready = slot_valid & loaded & (commit_space | ~closing);
    assign slot_pop   = grant & closing;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_pack
            wire        gated_clk;
            reg  [63:0] data;

            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (fill_pop && (position == i)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= head[63:0];
            end

            assign pack[i] = data;
        end
    endgenerate

    // A granted beat leaves the packer in the same cycle, and the next tuple
    // is taken into slot 0 at once.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill    <= 3'd0;
            closing <= 1'b0;
            taken   <= 9'd0;
            beat    <= 6'd0;
        end else if (grant) begin
            fill    <= {2'd0, fill_pop};
            closing <= fill_pop & head_last;
            taken   <= (closing ? 9'd0 : taken) + {8'd0, fill_pop};
            beat    <= closing ? 6'd0 : beat + 6'd1;
        end else if (fill_pop) begin
            fill    <= fill + 3'd1;
            closing <= head_last;
            taken   <= taken + 9'd1;
        end
    end

    assign beat_data   = {pack[3], pack[2], pack[1], pack[0]};
    assign beat_offset = {run_slot, beat};

    // ------------------------------------------------------------------------
    // Run record
    // ------------------------------------------------------------------------
    wire        min_clk;
    reg  [31:0] min_key;

    smj_clock_gate u_min_gate (
        .clk       (clk),
        .enable    (fill_pop && run_first),
        .scan_en   (scan_en),
        .gated_clk (min_clk)
    );

    always @(posedge min_clk) begin
        min_key <= head[63:32];
    end

    assign run_count   = taken;
    assign run_min_key = min_key;
    assign run_max_key = pack[fill[1:0] - 2'd1][63:32];

    assign idle = fifo_empty & (fill == 3'd0) & ~slot_valid;

endmodule
