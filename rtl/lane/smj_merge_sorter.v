// ----------------------------------------------------------------------------
// smj_merge_sorter.v  Eight-cell merge sorter for runs of up to 256
// ----------------------------------------------------------------------------
module smj_merge_sorter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        in_last,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_last,
    output wire        idle
);

    // Stage k carries sub-runs of 2^k tuples into cell k+1.
    wire [8:0]  stage_valid;
    wire [8:0]  stage_ready;
    wire [63:0] stage_data [0:8];
    wire [8:0]  stage_last;
    wire [8:1]  cell_idle;

    assign stage_valid[0] = in_valid;
    assign in_ready       = stage_ready[0];
    assign stage_data[0]  = in_data;
    assign stage_last[0]  = in_last;

    // ------------------------------------------------------------------------
    // Cells 1 to 5, flip-flop buffers
    // ------------------------------------------------------------------------

    smj_merge_cell_ff #(
        .LENGTH_LOG2 (0)
    ) u_cell1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[0]),
        .in_ready  (stage_ready[0]),
        .in_data   (stage_data[0]),
        .in_last   (stage_last[0]),
        .out_valid (stage_valid[1]),
        .out_ready (stage_ready[1]),
        .out_data  (stage_data[1]),
        .out_last  (stage_last[1]),
        .idle      (cell_idle[1])
    );

    smj_merge_cell_ff #(
        .LENGTH_LOG2 (1)
    ) u_cell2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[1]),
        .in_ready  (stage_ready[1]),
        .in_data   (stage_data[1]),
        .in_last   (stage_last[1]),
        .out_valid (stage_valid[2]),
        .out_ready (stage_ready[2]),
        .out_data  (stage_data[2]),
        .out_last  (stage_last[2]),
        .idle      (cell_idle[2])
    );

    smj_merge_cell_ff #(
        .LENGTH_LOG2 (2)
    ) u_cell3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[2]),
        .in_ready  (stage_ready[2]),
        .in_data   (stage_data[2]),
        .in_last   (stage_last[2]),
        .out_valid (stage_valid[3]),
        .out_ready (stage_ready[3]),
        .out_data  (stage_data[3]),
        .out_last  (stage_last[3]),
        .idle      (cell_idle[3])
    );

    smj_merge_cell_ff #(
        .LENGTH_LOG2 (3)
    ) u_cell4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[3]),
        .in_ready  (stage_ready[3]),
        .in_data   (stage_data[3]),
        .in_last   (stage_last[3]),
        .out_valid (stage_valid[4]),
        .out_ready (stage_ready[4]),
        .out_data  (stage_data[4]),
        .out_last  (stage_last[4]),
        .idle      (cell_idle[4])
    );

    smj_merge_cell_ff #(
        .LENGTH_LOG2 (4)
    ) u_cell5 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[4]),
        .in_ready  (stage_ready[4]),
        .in_data   (stage_data[4]),
        .in_last   (stage_last[4]),
        .out_valid (stage_valid[5]),
        .out_ready (stage_ready[5]),
        .out_data  (stage_data[5]),
        .out_last  (stage_last[5]),
        .idle      (cell_idle[5])
    );

    // ------------------------------------------------------------------------
    // Cell 6, register file split between the sides
    // ------------------------------------------------------------------------

    smj_merge_cell_split u_cell6 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[5]),
        .in_ready  (stage_ready[5]),
        .in_data   (stage_data[5]),
        .in_last   (stage_last[5]),
        .out_valid (stage_valid[6]),
        .out_ready (stage_ready[6]),
        .out_data  (stage_data[6]),
        .out_last  (stage_last[6]),
        .idle      (cell_idle[6])
    );

    // ------------------------------------------------------------------------
    // Cells 7 and 8, register files shared by the sides
    // ------------------------------------------------------------------------

    smj_merge_cell_shared64 u_cell7 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[6]),
        .in_ready  (stage_ready[6]),
        .in_data   (stage_data[6]),
        .in_last   (stage_last[6]),
        .out_valid (stage_valid[7]),
        .out_ready (stage_ready[7]),
        .out_data  (stage_data[7]),
        .out_last  (stage_last[7]),
        .idle      (cell_idle[7])
    );

    smj_merge_cell_shared128 u_cell8 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[7]),
        .in_ready  (stage_ready[7]),
        .in_data   (stage_data[7]),
        .in_last   (stage_last[7]),
        .out_valid (stage_valid[8]),
        .out_ready (stage_ready[8]),
        .out_data  (stage_data[8]),
        .out_last  (stage_last[8]),
        .idle      (cell_idle[8])
    );

    assign out_valid      = stage_valid[8];
    assign stage_ready[8] = out_ready;
    assign out_data       = stage_data[8];
    assign out_last       = stage_last[8];

    assign idle = &cell_idle;

endmodule
