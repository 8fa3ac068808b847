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
    wire port_release_n;
    wire test_mode_n;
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
    // and are held clear until the logic is released.
    assign port_release_n = sync_rst_n & logic_rst_q;

    // Test-mode bypass of the raw pin, built from fixed cells. A plain mux is
    // rebuilt by synthesis with a redundant term that leaves the pin wired to
    // every register even when test_mode is held low.
    (* dont_touch = "true" *)
    INVx1_ASAP7_75t_L u_test_mode_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    (* dont_touch = "true" *)
    AO22x1_ASAP7_75t_L u_port_bypass (
        .A1 (test_mode),
        .A2 (rst_n_pin),
        .B1 (test_mode_n),
        .B2 (port_release_n),
        .Y  (port_rst_n)
    );

    (* dont_touch = "true" *)
    AO22x1_ASAP7_75t_L u_logic_bypass (
        .A1 (test_mode),
        .A2 (rst_n_pin),
        .B1 (test_mode_n),
        .B2 (logic_rst_q),
        .Y  (logic_rst_n)
    );

endmodule
