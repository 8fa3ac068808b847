// ----------------------------------------------------------------------------
// smj_result_arb.v  Result beat assembly from the four lanes
// ----------------------------------------------------------------------------
module smj_result_arb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,
    input  wire         job_start,
    input  wire [3:0]   res_valid,
    input  wire [255:0] res_data,
    output wire [3:0]   res_credit,
    output wire         pair_valid,
    input  wire         pair_ready,
    output wire [255:0] pair_data,
    output wire [3:0]   pair_keep,
    output wire [31:0]  pairs_delivered,
    output wire         idle
);

    // ------------------------------------------------------------------------
    // Receive FIFOs
    // ------------------------------------------------------------------------
    wire         stage_ready;
    wire [3:0]   head_valid;
    wire [255:0] head_data;
    wire [3:0]   fifo_empty;
    wire         stage_valid;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            smj_credit_fifo #(
                .WIDTH (64)
            ) u_fifo (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .port_valid  (res_valid[k]),
                .port_data   (res_data[64*k +: 64]),
                .port_credit (res_credit[k]),
                .out_valid   (head_valid[k]),
                .out_ready   (stage_ready),
                .out_data    (head_data[64*k +: 64]),
                .empty       (fifo_empty[k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result output
    // ------------------------------------------------------------------------
    smj_top_output_stage #(
        .WIDTH (260)
    ) u_output (
        .clk        (clk),
        .port_rst_n (port_rst_n),
        .scan_en    (scan_en),
        .in_valid   (stage_ready & (|head_valid)),
        .in_ready   (stage_ready),
        .in_data    ({head_valid, head_data}),
        .out_valid  (stage_valid),
        .out_ready  (pair_ready),
        .out_data   ({pair_keep, pair_data})
    );

    // The output register has a synchronous reset, so before the first
    // clock edge it may hold valid with an empty keep. The keep bits mask
    // the valid to keep that beat off the port, and after reset every
    // valid beat has at least one pair.
    assign pair_valid = stage_valid & (|pair_keep);

    // ------------------------------------------------------------------------
    // Delivered pairs
    // ------------------------------------------------------------------------
    // The transfer is registered first and counted a cycle later, which
    // keeps pair_ready off the adder.
    reg        delivered;
    reg [3:0]  delivered_keep;
    reg [31:0] pairs;

    wire [2:0] delivered_count = {2'd0, delivered_keep[0]} + {2'd0, delivered_keep[1]}
                               + {2'd0, delivered_keep[2]} + {2'd0, delivered_keep[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            delivered <= 1'b0;
            pairs     <= 32'd0;
        end else begin
            delivered <= pair_valid & pair_ready;
            if (job_start) begin
                pairs <= 32'd0;
            end else if (delivered) begin
                pairs <= pairs + {29'd0, delivered_count};
            end
        end
    end

    always @(posedge clk) begin
        delivered_keep <= pair_keep;
    end

    assign pairs_delivered = pairs;
    assign idle            = (&fifo_empty) & ~pair_valid & ~delivered;

endmodule
