// ----------------------------------------------------------------------------
// smj_merge_cell_shared64.v  Merge cell 7 with its 64-entry register file
// ----------------------------------------------------------------------------
module smj_merge_cell_shared64 (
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

    wire         buffer_write;
    wire [5:0]   buffer_write_address;
    wire [63:0]  buffer_write_data;
    wire         buffer_read;
    wire [5:0]   buffer_read_address;
    wire [63:0]  buffer_read_data;

    smj_merge_cell_shared #(
        .LENGTH_LOG2 (6)
    ) u_logic (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_data              (in_data),
        .in_last              (in_last),
        .out_valid            (out_valid),
        .out_ready            (out_ready),
        .out_data             (out_data),
        .out_last             (out_last),
        .idle                 (idle),
        .buffer_write         (buffer_write),
        .buffer_write_address (buffer_write_address),
        .buffer_write_data    (buffer_write_data),
        .buffer_read          (buffer_read),
        .buffer_read_address  (buffer_read_address),
        .buffer_read_data     (buffer_read_data)
    );

    // The register file sits at this level so that the floorplan finds it
    // as u_cell7.u_buf.
    smj_rf_64x64 u_buf (
        .clk     (clk),
        .scan_en (scan_en),
        .write   (buffer_write),
        .waddr   (buffer_write_address),
        .wdata   (buffer_write_data),
        .read    (buffer_read),
        .raddr   (buffer_read_address),
        .rdata   (buffer_read_data)
    );

endmodule
