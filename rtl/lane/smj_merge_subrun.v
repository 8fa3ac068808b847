// ----------------------------------------------------------------------------
// smj_merge_subrun.v  Input sub-run tracking and group queue
// ----------------------------------------------------------------------------
module smj_merge_subrun #(
    parameter LENGTH_LOG2 = 0
) (
    input  wire clk,
    input  wire rst_n,

    input  wire in_fire,
    input  wire in_last,
    output reg  in_side,

    output wire group_full,
    output wire group_valid,
    output wire group_paired,
    input  wire group_pop
);

    localparam INDEX_WIDTH = (LENGTH_LOG2 > 0) ? LENGTH_LOG2 : 1;
    localparam [INDEX_WIDTH-1:0] INDEX_END = (1 << LENGTH_LOG2) - 1;

    reg [INDEX_WIDTH-1:0] index;

    // ------------------------------------------------------------------------
    // Sub-run position of the next input tuple
    // ------------------------------------------------------------------------

    // Side 0 takes the first sub-run of a pair, side 1 the second. A run's
    // last tuple ends its sub-run early and sends the next run to side 0.
    wire subrun_end = in_last | (index == INDEX_END);

    always @(posedge clk) begin
        if (!rst_n) begin
            index   <= {INDEX_WIDTH{1'b0}};
            in_side <= 1'b0;
        end else if (in_fire) begin
            if (subrun_end) begin
                index   <= {INDEX_WIDTH{1'b0}};
                in_side <= ~in_side & ~in_last;
            end else begin
                index   <= index + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group queue
    // ------------------------------------------------------------------------

    // One entry per group, written when its first sub-run is complete. It
    // tells the merge whether a second sub-run follows, which the merge must
    // know before it passes a lone sub-run at the end of a run.
    reg [3:0] paired;
    reg [1:0] read_pointer;
    reg [2:0] count;

    // write at the end of a first sub-run
    wire       push          = in_fire & subrun_end & ~in_side;
    wire [1:0] write_pointer = read_pointer + count[1:0];

    always @(posedge clk) begin
        if (push) begin
            paired[write_pointer] <= ~in_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            count        <= 3'd0;
        end else begin
            if (group_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + {2'd0, push} - {2'd0, group_pop};
        end
    end

    assign group_full   = count[2];
    assign group_valid  = (count != 3'd0);
    assign group_paired = paired[read_pointer];

endmodule
