// ----------------------------------------------------------------------------
// smj_credit_sender.v  Registered sender of a credit port
// ----------------------------------------------------------------------------
module smj_credit_sender #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             send,
    input  wire [WIDTH-1:0] send_data,
    output wire             can_send,

    output wire             port_valid,
    output wire [WIDTH-1:0] port_data,
    input  wire             port_credit,

    output wire             empty
);

    localparam [3:0] CREDITS = 4'd8;

    reg              valid;
    reg  [WIDTH-1:0] data;
    reg              credit;
    reg  [3:0]       credits;

    wire             data_clk;

    // credit count
    always @(posedge clk) begin
        if (!rst_n) begin
            credit  <= 1'b0;
            credits <= CREDITS;
        end else begin
            credit  <= port_credit;
            credits <= credits + {3'd0, credit} - {3'd0, send};
        end
    end

    assign can_send = credits != 4'd0;

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= send;
        end
    end

    smj_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        data <= send_data;
    end

    // port outputs
    assign port_valid = valid;
    assign port_data  = data;
    assign empty      = !valid;

endmodule
