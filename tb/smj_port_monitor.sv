// ----------------------------------------------------------------------------
// smj_port_monitor.sv  Reset, handshake and unknown-value checks at the ports
// ----------------------------------------------------------------------------
module smj_port_monitor
    import smj_tb_pkg::*;
(
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic         reg_clk,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,
    input  logic         reg_rst_n,

    input  logic         tin_valid,
    input  logic         tin_ready,
    input  logic [255:0] tin_data,
    input  logic [3:0]   tin_keep,
    input  logic         tin_side,
    input  logic         tin_last,

    input  logic         pair_valid,
    input  logic         pair_ready,
    input  logic [255:0] pair_data,
    input  logic [3:0]   pair_keep,

    input  logic         rw_valid,
    input  logic         rw_ready,
    input  logic [31:0]  rw_addr,
    input  logic [255:0] rw_data,
    input  logic         rw_last,

    input  logic         rr_req_valid,
    input  logic         rr_req_ready,
    input  logic [31:0]  rr_req_addr,
    input  logic [6:0]   rr_req_beats,
    input  logic [5:0]   rr_req_tag,

    input  logic         rr_rsp_valid,
    input  logic         rr_rsp_ready,
    input  logic [255:0] rr_rsp_data,
    input  logic [5:0]   rr_rsp_tag,
    input  logic         rr_rsp_last,

    input  logic         csr_req,
    input  logic         csr_ack,
    input  logic [31:0]  csr_rdata,

    input  logic         pe_valid,
    input  logic [51:0]  scan_out
);

    int errors;
    int unknown_edges;
    int core_low;
    int core_high;
    int fab_low;
    int fab_high;
    int reg_low;
    int reg_high;
    bit core_acted;
    bit fab_acted;
    bit reg_acted;

    // Set at the first edge of a domain's clock with its reset pin low. The
    // outputs sampled at that edge still show the state from before it, so
    // they are judged from the next edge on.
    bit core_defined;
    bit fab_defined;
    bit reg_defined;

    // Previous edge of every valid and its beat
    logic         tin_pending;
    logic [261:0] tin_beat;
    logic         pair_pending;
    logic [259:0] pair_beat;
    logic         rw_pending;
    logic [288:0] rw_beat;
    logic         req_pending;
    logic [44:0]  req_beat;
    logic         rsp_pending;
    logic [262:0] rsp_beat;
    logic [1:0]   req_history;
    logic         ack_before;

    initial begin
        errors        = 0;
        unknown_edges = 0;
        core_low      = 0;
        core_high    = 0;
        fab_low      = 0;
        fab_high     = 0;
        reg_low      = 0;
        reg_high     = 0;
        core_acted   = 1'b0;
        fab_acted    = 1'b0;
        reg_acted    = 1'b0;
        core_defined = 1'b0;
        fab_defined  = 1'b0;
        reg_defined  = 1'b0;
        tin_pending  = 1'b0;
        tin_beat     = '0;
        pair_pending = 1'b0;
        pair_beat    = '0;
        rw_pending   = 1'b0;
        rw_beat      = '0;
        req_pending  = 1'b0;
        req_beat     = '0;
        rsp_pending  = 1'b0;
        rsp_beat     = '0;
        req_history  = '0;
        ack_before   = 1'b0;
    end

    function automatic void fail(string text);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("%t monitor: %s", $realtime, text);
        end
    endfunction

    // A valid that was not taken must stay, with its beat, until it is taken
    function automatic void held(string name, logic pending, logic valid, logic [299:0] earlier, logic [299:0] current);
        if (pending && !valid) begin
            fail($sformatf("%s valid fell before the transfer", name));
        end else if (pending && earlier !== current) begin
            fail($sformatf("%s beat changed before the transfer: %h -> %h", name, earlier[19:0], current[19:0]));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------
    always @(posedge core_clk) begin
        bit quiet;
        bit settled;
        bit judged;

        judged = core_defined;
        if (!core_rst_n) begin
            core_defined = 1'b1;
            core_low     = core_low + 1;
            core_high    = 0;
            if (core_low >= 4) begin
                core_acted = 1'b1;
            end
        end else begin
            core_low  = 0;
            core_high = core_high + 1;
        end
        quiet   = judged && core_acted && (core_low > RESET_GRACE || (core_high > 0 && core_high <= RELEASE_HOLD));
        settled = judged && core_acted && core_high > 0;

        // No port offers or accepts a transfer while its logic is in reset
        if (quiet) begin
            if (tin_ready === 1'b1) fail("tin_ready high while core_rst_n holds the core in reset");
            if (pair_valid === 1'b1) fail("pair_valid high while core_rst_n holds the core in reset");
            if (rw_valid === 1'b1) fail("rw_valid high while core_rst_n holds the core in reset");
            if (rr_req_valid === 1'b1) fail("rr_req_valid high while core_rst_n holds the core in reset");
            if (rr_rsp_ready === 1'b1) fail("rr_rsp_ready high while core_rst_n holds the core in reset");
        end

        // Response buffer never full
        if (settled && core_high > RSP_READY_EDGES && rr_rsp_ready !== 1'b1) begin
            fail("rr_rsp_ready low while the core is out of reset");
        end

        // Valid held with its beat until the transfer
        if (settled && core_high > 1) begin
            held("tin", tin_pending, tin_valid, 300'(tin_beat), 300'({tin_data, tin_keep, tin_side, tin_last}));
            held("pair", pair_pending, pair_valid, 300'(pair_beat), 300'({pair_data, pair_keep}));
            held("rw", rw_pending, rw_valid, 300'(rw_beat), 300'({rw_addr, rw_data, rw_last}));
            held("rr_req", req_pending, rr_req_valid, 300'(req_beat), 300'({rr_req_addr, rr_req_beats, rr_req_tag}));
            held("rr_rsp", rsp_pending, rr_rsp_valid, 300'(rsp_beat), 300'({rr_rsp_data, rr_rsp_tag, rr_rsp_last}));
        end
        if (judged && pair_valid === 1'b1 && pair_keep === 4'd0) begin
            fail("pair_valid high with pair_keep zero");
        end

        // Known control outputs
        if (settled && core_high >= XCHECK_EDGES) begin
            if ($isunknown({tin_ready, pair_valid, pair_keep, rw_valid, rw_last, rr_req_valid, rr_rsp_ready})) begin
                unknown_edges = unknown_edges + 1;
                fail($sformatf("unknown core control output: tin_ready %b pair_valid %b pair_keep %b rw_valid %b rw_last %b rr_req_valid %b rr_rsp_ready %b",
                               tin_ready, pair_valid, pair_keep, rw_valid, rw_last, rr_req_valid, rr_rsp_ready));
            end
            if ($isunknown(scan_out[49:0])) begin
                unknown_edges = unknown_edges + 1;
                fail($sformatf("unknown core scan output %b", scan_out[49:0]));
            end
        end

        tin_pending  = tin_valid && !tin_ready;
        tin_beat     = {tin_data, tin_keep, tin_side, tin_last};
        pair_pending = pair_valid && !pair_ready;
        pair_beat    = {pair_data, pair_keep};
        rw_pending   = rw_valid && !rw_ready;
        rw_beat      = {rw_addr, rw_data, rw_last};
        req_pending  = rr_req_valid && !rr_req_ready;
        req_beat     = {rr_req_addr, rr_req_beats, rr_req_tag};
        rsp_pending  = rr_rsp_valid && !rr_rsp_ready;
        rsp_beat     = {rr_rsp_data, rr_rsp_tag, rr_rsp_last};
    end

    // ------------------------------------------------------------------------
    // Register domain
    // ------------------------------------------------------------------------
    always @(posedge reg_clk) begin
        bit quiet;
        bit settled;
        bit judged;

        judged = reg_defined;
        if (!reg_rst_n) begin
            reg_defined = 1'b1;
            reg_low     = reg_low + 1;
            reg_high    = 0;
            if (reg_low >= 4) begin
                reg_acted = 1'b1;
            end
        end else begin
            reg_low  = 0;
            reg_high = reg_high + 1;
        end
        quiet   = judged && reg_acted && (reg_low > RESET_GRACE || (reg_high > 0 && reg_high <= RELEASE_HOLD));
        settled = judged && reg_acted && reg_high > 0;

        if (quiet && csr_ack === 1'b1) begin
            fail("csr_ack high while reg_rst_n holds the register port in reset");
        end

        // Acknowledge exactly once, two cycles after the request was sampled
        if (settled) begin
            if (csr_ack === 1'b1 && ack_before) begin
                fail("csr_ack high for more than one cycle");
            end
            if (csr_ack === 1'b1 && !(csr_req && req_history == 2'b11)) begin
                fail("csr_ack without a request held for two cycles");
            end
        end
        if (settled && reg_high > RELEASE_HOLD + 1 && csr_ack === 1'b0 && csr_rdata !== 32'd0) begin
            fail($sformatf("csr_rdata %h outside csr_ack", csr_rdata));
        end

        if (settled && reg_high >= XCHECK_EDGES) begin
            if ($isunknown({csr_ack, scan_out[51]})) begin
                unknown_edges = unknown_edges + 1;
                fail($sformatf("unknown register port output: csr_ack %b scan_out[51] %b", csr_ack, scan_out[51]));
            end
        end

        ack_before  = (csr_ack === 1'b1);
        req_history = {req_history[0], csr_req};
    end

    // ------------------------------------------------------------------------
    // Pass-through domain
    // ------------------------------------------------------------------------
    always @(posedge fab_clk) begin
        bit quiet;
        bit settled;
        bit judged;

        judged = fab_defined;
        if (!fab_rst_n) begin
            fab_defined = 1'b1;
            fab_low     = fab_low + 1;
            fab_high    = 0;
            if (fab_low >= 4) begin
                fab_acted = 1'b1;
            end
        end else begin
            fab_low  = 0;
            fab_high = fab_high + 1;
        end
        quiet   = judged && fab_acted && (fab_low > RESET_GRACE || (fab_high > 0 && fab_high <= RELEASE_HOLD));
        settled = judged && fab_acted && fab_high > 0;

        if (quiet && pe_valid === 1'b1) begin
            fail("pe_valid high while fab_rst_n holds the pass-through in reset");
        end
        if (settled && fab_high >= XCHECK_EDGES && $isunknown({pe_valid, scan_out[50]})) begin
            unknown_edges = unknown_edges + 1;
            fail($sformatf("unknown pass-through output: pe_valid %b scan_out[50] %b", pe_valid, scan_out[50]));
        end
    end

endmodule
