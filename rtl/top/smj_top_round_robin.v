// ----------------------------------------------------------------------------
// smj_top_round_robin.v  Round-robin pick among four requesters
// ----------------------------------------------------------------------------
module smj_top_round_robin (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] request,
    input  wire       advance,
    output reg  [1:0] pick,
    output wire       any
);

    reg [1:0] last_pick;
    reg [1:0] candidate;
    reg       found;
    integer   step;

    assign any = |request;

    // first requester after the one served last
    always @* begin
        pick      = last_pick;
        found     = 1'b0;
        candidate = last_pick;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last_pick + step[1:0];
            if (!found && request[candidate]) begin
                pick  = candidate;
                found = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_pick <= 2'd3;
        end else if (advance && any) begin
            last_pick <= pick;
        end
    end

endmodule
