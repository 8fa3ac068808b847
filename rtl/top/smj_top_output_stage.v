// ----------------------------------------------------------------------------
// smj_top_output_stage.v  Output register with skid entry for a pin port
// ----------------------------------------------------------------------------
module smj_top_output_stage #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             port_rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             out_valid_q;
    reg [WIDTH-1:0] out_data_q;
    reg             skid_valid_q;
    reg [WIDTH-1:0] skid_data;
    wire            out_clk;
    wire            skid_clk;

    // out_ready only opens the output register and moves the valid bits.
    // The sender sees in_ready, which comes from a register, so a beat that
    // arrives while the output is held waits in the skid entry.
    wire take = ~out_valid_q | out_ready;

    always @(posedge clk) begin
        if (!port_rst_n) begin
            out_valid_q  <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (take) begin
                out_valid_q <= skid_valid_q | in_valid;
            end
            skid_valid_q <= ~take & (skid_valid_q | in_valid);
        end
    end

    // data registers
    smj_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        out_data_q <= skid_valid_q ? skid_data : in_data;
    end

    smj_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (~skid_valid_q),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    assign in_ready  = port_rst_n & ~skid_valid_q;
    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;

endmodule
