// ----------------------------------------------------------------------------
// smj_sram_256x64.v  Single-port 256x64 memory wrapper
// ----------------------------------------------------------------------------
module smj_sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire memory_clk;

    // The macro draws its clock power on every edge, accessed or not, so
    // its clock runs only in the cycles in which it is enabled. A cycle
    // without the enable leaves the macro and its read data as they are,
    // with or without the edge.
    smj_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (memory_clk)
    );

    fakeram_256x64 u_mem (
        .clk     (memory_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
