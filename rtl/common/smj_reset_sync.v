// ----------------------------------------------------------------------------
// smj_reset_sync.v  Reset synchronizer with port and logic resets
// ----------------------------------------------------------------------------
module smj_reset_sync (
    input  wire clk,
    input  wire rst_n_pin,
    input  wire test_mode,
    output wire port_rst_n,
    output wire logic_rst_n
);

    wire sync_rst_n;
    reg  logic_rst_q;

    // assertion and release both synchronous
    smj_sync u_sync (
        .clk (clk),
        .d   (rst_n_pin),
        .q   (sync_rst_n)
    );

    always @(posedge clk) begin
        logic_rst_q <= sync_rst_n;
    end

    // Handshake outputs drop one cycle before the logic behind them is reset,
    // and come back one cycle after it is released.
    assign port_rst_n  = test_mode ? rst_n_pin : (sync_rst_n & logic_rst_q);
    assign logic_rst_n = test_mode ? rst_n_pin : logic_rst_q;

endmodule
