// ----------------------------------------------------------------------------
// smj_sched_run_flags.v  Side bit per run and candidate mask
// ----------------------------------------------------------------------------
module smj_sched_run_flags (
    input  wire         clk,
    input  wire         commit,
    input  wire [7:0]   commit_id,
    input  wire         commit_side,
    input  wire [7:0]   query_id,
    input  wire         query_side,
    output wire [255:0] candidates
);

    // ------------------------------------------------------------------------
    // Decoders, split into high and low nibbles
    // ------------------------------------------------------------------------
    wire [15:0] commit_high;
    wire [15:0] commit_low;
    wire [15:0] query_high_below;
    wire [15:0] query_high_equal;
    wire [15:0] query_low_below;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : gen_nibble
            assign commit_high[n]      = commit & (commit_id[7:4] == n);
            assign commit_low[n]       = commit_id[3:0] == n;
            assign query_high_below[n] = n < query_id[7:4];
            assign query_high_equal[n] = query_id[7:4] == n;
            assign query_low_below[n]  = n < query_id[3:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Side bits and mask
    // ------------------------------------------------------------------------
    reg  [255:0] side_q;
    wire [255:0] written;
    wire [255:0] below;

    genvar h;
    generate
        for (h = 0; h < 16; h = h + 1) begin : gen_group
            assign written[16*h +: 16] = {16{commit_high[h]}} & commit_low;
            assign below[16*h +: 16]   = {16{query_high_below[h]}} | ({16{query_high_equal[h]}} & query_low_below);
        end
    endgenerate

    // Run IDs are handed out densely from zero in each job, and a request
    // names a committed run, so every run below it has committed in the
    // same job. No valid bit per run is kept for that reason.
    assign candidates = (side_q ^ {256{query_side}}) & below;

    always @(posedge clk) begin
        side_q <= (written & {256{commit_side}}) | (side_q & ~written);
    end

endmodule
