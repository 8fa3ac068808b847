// ----------------------------------------------------------------------------
// smj_passthru.v  Two-stage neighbor bus pass-through
// ----------------------------------------------------------------------------
module smj_passthru (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,
    input  wire         pw_valid,
    input  wire [511:0] pw_data,
    output wire         pe_valid,
    output wire [511:0] pe_data
);

    wire         mid_valid;
    wire [511:0] mid_data;
    wire [511:0] east_data;

    // The west stage is placed at the pw_ pins and the east stage at the pe_
    // pins. The wire between them is given the whole fab_clk cycle.
    smj_passthru_stage u_west (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (pw_valid),
        .in_data   (pw_data),
        .out_valid (mid_valid),
        .out_data  (mid_data)
    );

    // The east stage holds the complement of the data. The kit's flip-flops
    // have only an inverted output, and this way neither stage needs an
    // inverter behind it. It is cleared by the port reset.
    smj_passthru_stage u_east (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .scan_en   (scan_en),
        .in_valid  (mid_valid),
        .in_data   (~mid_data),
        .out_valid (pe_valid),
        .out_data  (east_data)
    );

    assign pe_data = ~east_data;

endmodule
