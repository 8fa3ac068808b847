// ----------------------------------------------------------------------------
// smj_passthru_stage.v  One register stage of the neighbor bus
// ----------------------------------------------------------------------------
module smj_passthru_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    output wire         out_valid,
    output wire [511:0] out_data
);

    reg         valid_q;
    reg [511:0] data_q;
    wire        data_clk;

    // Valid bit
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
        end
    end

    // Data, clocked only for valid beats
    smj_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= in_data;
    end

    assign out_valid = valid_q;
    assign out_data  = data_q;

endmodule
