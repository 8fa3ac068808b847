// ----------------------------------------------------------------------------
// smj_sram_256x64.v  Single-port 256x64 memory wrapper
// ----------------------------------------------------------------------------
module smj_sram_256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    fakeram_256x64 u_mem (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
