// ----------------------------------------------------------------------------
// smj_run_read_lane.v  Fetch state, response buffer and tuple unpacker
// ----------------------------------------------------------------------------
module smj_run_read_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         fetch,
    input  wire [7:0]   fetch_slot,
    input  wire [7:0]   fetch_last,
    output wire         want,
    output wire [2:0]   want_beats,
    output wire [13:0]  want_offset,
    input  wire         grant,
    output wire         expecting,
    input  wire         beat_valid,
    input  wire [255:0] beat_data,
    output wire         old_valid,
    output wire [63:0]  old_data,
    output wire         old_last,
    input  wire         old_credit,
    output wire         busy
);

    // ------------------------------------------------------------------------
    // Fetch and request state
    // ------------------------------------------------------------------------
    reg        active;
    reg  [7:0] slot;
    reg  [7:0] last_index;
    reg  [6:0] unrequested;
    reg  [5:0] next_beat;
    reg  [2:0] outstanding;
    reg  [2:0] reserved;

    // Beats requested and not yet unpacked never exceed the five entries of
    // the buffer, so a response always finds room.
    wire [2:0] free  = 3'd5 - reserved;
    wire       fewer = (unrequested < {4'd0, free});

    assign want        = active & (unrequested != 7'd0) & (reserved != 3'd5);
    assign want_beats  = fewer ? unrequested[2:0] : free;
    assign want_offset = {slot, next_beat};
    assign expecting   = (outstanding != 3'd0);

    // ------------------------------------------------------------------------
    // Response buffer
    // ------------------------------------------------------------------------
    // Pointers count 0 to 4. Beats reserved and not yet arrived are the
    // outstanding ones, so the buffer holds the difference.
    reg  [2:0]   write_ptr;
    reg  [2:0]   read_ptr;
    wire [255:0] entry [0:4];
    wire         stored     = (reserved != outstanding);
    wire [2:0]   write_next = (write_ptr == 3'd4) ? 3'd0 : write_ptr + 3'd1;
    wire [2:0]   read_next  = (read_ptr == 3'd4) ? 3'd0 : read_ptr + 3'd1;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_entry
            wire         gated_clk;
            reg  [255:0] data;

            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (beat_valid && (write_ptr == i)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= beat_data;
            end

            assign entry[i] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Unpacker
    // ------------------------------------------------------------------------
    reg  [1:0]   word;
    reg  [7:0]   sent;
    wire         can_send;
    wire [255:0] head      = entry[read_ptr];
    wire         emit      = stored & can_send;
    wire         run_end   = (sent == last_index);
    wire         retire    = emit & ((word == 2'd3) | run_end);

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------
    wire [2:0] granted = grant ? want_beats : 3'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            active      <= 1'b0;
            unrequested <= 7'd0;
            outstanding <= 3'd0;
            reserved    <= 3'd0;
            write_ptr   <= 3'd0;
            read_ptr    <= 3'd0;
            word        <= 2'd0;
            sent        <= 8'd0;
        end else begin
            outstanding <= outstanding + granted - {2'd0, beat_valid};
            reserved    <= reserved + granted - {2'd0, retire};
            if (beat_valid) begin
                write_ptr <= write_next;
            end
            if (retire) begin
                read_ptr  <= read_next;
            end

            if (fetch) begin
                active      <= 1'b1;
                unrequested <= {1'b0, fetch_last[7:2]} + 7'd1;
                word        <= 2'd0;
                sent        <= 8'd0;
            end else begin
                unrequested <= unrequested - {4'd0, granted};
                if (emit) begin
                    word <= retire ? 2'd0 : word + 2'd1;
                    sent <= sent + 8'd1;
                end
                if (emit && run_end) begin
                    active <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (fetch) begin
            slot       <= fetch_slot;
            last_index <= fetch_last;
            next_beat  <= 6'd0;
        end else if (grant) begin
            next_beat  <= next_beat + {3'd0, want_beats};
        end
    end

    // ------------------------------------------------------------------------
    // Lane output register
    // ------------------------------------------------------------------------
    wire sender_empty;

    smj_credit_sender #(
        .WIDTH (65)
    ) u_sender (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .send        (emit),
        .send_data   ({run_end, head[64*word +: 64]}),
        .can_send    (can_send),
        .port_valid  (old_valid),
        .port_data   ({old_last, old_data}),
        .port_credit (old_credit),
        .empty       (sender_empty)
    );

    assign busy = active | expecting | stored | ~sender_empty;

endmodule
