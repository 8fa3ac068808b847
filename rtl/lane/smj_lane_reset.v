// ----------------------------------------------------------------------------
// smj_lane_reset.v  Lane reset retiming stage
// ----------------------------------------------------------------------------
module smj_lane_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire lane_rst_n
);

    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    // bypass in test mode
    assign lane_rst_n = test_mode ? rst_n : rst_q;

endmodule
