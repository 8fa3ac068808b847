// ----------------------------------------------------------------------------
// smj_sched_arbiter.v  Round-robin pick of lane pair requests
// ----------------------------------------------------------------------------
module smj_sched_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] req_valid,
    input  wire [3:0] req_bank,
    input  wire       take,
    output wire       pick_valid,
    output wire [1:0] pick_lane,
    output wire       pick_bank,
    output wire       pending
);

    reg  [3:0] pending_q;
    reg  [3:0] bank_q;
    reg  [1:0] pointer_q;

    wire [3:0] requests = pending_q | req_valid;
    wire [3:0] banks    = (req_valid & req_bank) | (~req_valid & bank_q);

    // first request at or after the pointer
    reg  [2:0] ahead;
    wire [1:0] offset;

    always @(*) begin
        case (pointer_q)
            2'd0:    ahead = requests[2:0];
            2'd1:    ahead = requests[3:1];
            2'd2:    ahead = {requests[0], requests[3:2]};
            default: ahead = {requests[1:0], requests[3]};
        endcase
    end

    assign offset[1] = ~ahead[0] & ~ahead[1];
    assign offset[0] = ~ahead[0] & (ahead[1] | ~ahead[2]);

    assign pick_valid = |requests;
    assign pick_lane  = pointer_q + offset;
    assign pick_bank  = banks[pick_lane];
    assign pending    = |pending_q;

    wire [3:0] picked = {4{take}} & (4'b0001 << pick_lane);

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_q <= 4'b0000;
            pointer_q <= 2'd0;
        end else begin
            pending_q <= requests & ~picked;
            if (take) begin
                pointer_q <= pick_lane + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        bank_q <= banks;
    end

endmodule
