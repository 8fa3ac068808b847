// ----------------------------------------------------------------------------
// smj_rf_64x64.v  Two-port 64x64 register file wrapper
// ----------------------------------------------------------------------------
module smj_rf_64x64 (
    input  wire        clk,
    input  wire        write,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        read,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_64x64 u_mem (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (write),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (read),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
