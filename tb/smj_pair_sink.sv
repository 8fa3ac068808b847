// ----------------------------------------------------------------------------
// smj_pair_sink.sv  Result port ready for the top testbench
// ----------------------------------------------------------------------------
module smj_pair_sink
    import smj_tb_pkg::*;
(
    input  logic core_clk,
    output logic pair_ready
);

    int          ready_percent;
    bit          hold;
    bit          armed;
    logic [31:0] random_state;

    initial begin
        pair_ready    = 1'b0;
        ready_percent = 100;
        hold          = 1'b0;
        armed         = 1'b0;
        random_state  = 32'h0051_4C01;
    end

    always @(posedge core_clk) begin
        random_state = next_random(random_state);
        pair_ready  <= armed && !hold && !chance(random_state, 100 - ready_percent);
    end

endmodule
