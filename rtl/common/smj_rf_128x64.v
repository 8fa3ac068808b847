// ----------------------------------------------------------------------------
// smj_rf_128x64.v  Two-port 128x64 register file wrapper
// ----------------------------------------------------------------------------
module smj_rf_128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        read,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    wire write_clk;
    wire read_clk;

    // The macro draws its clock power on every edge of each port's clock,
    // used or not, so each port's clock runs only in the cycles in which
    // that port is enabled. A cycle without the enable leaves the words and
    // the read data as they are, with or without the edge.
    smj_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    smj_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    fakeregfile_128x64 u_mem (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .wen_in    (write),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (read),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
