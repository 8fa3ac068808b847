// ----------------------------------------------------------------------------
// smj_top_credit_sender.v  Credit counter for a lane data port
// ----------------------------------------------------------------------------
module smj_top_credit_sender (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       credit,
    input  wire       send,
    output wire [3:0] available
);

    reg       credit_q;
    reg [3:0] count;

    // A returned credit counts in the cycle after its capture.
    assign available = count + {3'd0, credit_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            count    <= 4'd8;
        end else begin
            credit_q <= credit;
            count    <= available - {3'd0, send};
        end
    end

endmodule
