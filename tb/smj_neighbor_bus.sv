// ----------------------------------------------------------------------------
// smj_neighbor_bus.sv  Pass-through traffic and its check
// ----------------------------------------------------------------------------
module smj_neighbor_bus
    import smj_tb_pkg::*;
(
    input  logic         fab_clk,
    input  logic         fab_rst_n,
    output logic         pw_valid,
    output logic [511:0] pw_data,
    input  logic         pe_valid,
    input  logic [511:0] pe_data
);

    int           valid_percent;
    logic [31:0]  random_state;
    int           errors;
    int           beats_seen;
    int           low_edges;
    int           high_edges;
    bit           acted;
    logic         sent_valid [0:1];
    logic [511:0] sent_data  [0:1];

    initial begin
        pw_valid      = 1'b0;
        pw_data       = '0;
        valid_percent = 60;
        random_state  = 32'h0EA5_7001;
        errors        = 0;
        beats_seen    = 0;
        low_edges     = 0;
        high_edges    = 0;
        acted         = 1'b0;
        for (int i = 0; i < 2; i++) begin
            sent_valid[i] = 1'b0;
            sent_data[i]  = '0;
        end
    end

    function automatic void fail(string text);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("%t pass-through: %s", $realtime, text);
        end
    endfunction

    always @(posedge fab_clk) begin
        bit near_reset;

        if (!fab_rst_n) begin
            low_edges  = low_edges + 1;
            high_edges = 0;
            if (low_edges >= 4) begin
                acted = 1'b1;
            end
        end else begin
            low_edges  = 0;
            high_edges = high_edges + 1;
        end
        // Beats that enter while the stages are in reset, or that a reset
        // catches inside the stages, are lost.
        near_reset = !fab_rst_n || high_edges <= RELEASE_HOLD + 3;

        // Two cycles through
        if (acted) begin
            if (pe_valid === 1'b1) begin
                beats_seen = beats_seen + 1;
                if (sent_valid[1] !== 1'b1) begin
                    fail("pe_valid without a pw_ beat two cycles earlier");
                end else if (pe_data !== sent_data[1]) begin
                    fail("pe_data differs from pw_data two cycles earlier");
                end
            end else if (sent_valid[1] === 1'b1 && !near_reset) begin
                fail("pw_ beat lost");
            end
        end

        sent_valid[1] = sent_valid[0];
        sent_data[1]  = sent_data[0];
        sent_valid[0] = pw_valid;
        sent_data[0]  = pw_data;

        // New beat
        random_state = next_random(random_state);
        pw_valid    <= chance(random_state, valid_percent);
        for (int word = 0; word < 16; word++) begin
            random_state        = next_random(random_state);
            pw_data[32 * word +: 32] <= random_state;
        end
    end

endmodule
