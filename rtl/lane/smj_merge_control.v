// ----------------------------------------------------------------------------
// smj_merge_control.v  Merge selection and output register of a cell
// ----------------------------------------------------------------------------
module smj_merge_control #(
    parameter LENGTH_LOG2 = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        a_valid,
    input  wire [63:0] a_data,
    input  wire        a_last,
    output wire        a_pop,

    input  wire        b_valid,
    input  wire [63:0] b_data,
    input  wire        b_last,
    output wire        b_pop,

    input  wire        group_valid,
    input  wire        group_paired,
    output wire        group_pop,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [63:0] out_data,
    output reg         out_last
);

    localparam COUNT_WIDTH = (LENGTH_LOG2 > 0) ? LENGTH_LOG2 : 1;
    localparam [COUNT_WIDTH-1:0] COUNT_END = (1 << LENGTH_LOG2) - 1;

    reg                   a_done;
    reg                   b_done;
    reg [COUNT_WIDTH-1:0] a_count;
    reg [COUNT_WIDTH-1:0] b_count;
    reg                   run_end_seen;

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    // A head of a finished side, or a B head while the group has no partner,
    // already belongs to a later group and is left alone.
    wire a_wanted = ~a_done;
    wire b_wanted = ~b_done & group_paired;

    // key compare, ties to side A
    wire a_not_above_b = (a_data[63:32] <= b_data[63:32]);

    wire take_a = group_valid & a_wanted & a_valid & (~b_wanted | (b_valid & a_not_above_b));
    wire take_b = group_valid & b_wanted & b_valid & (~a_wanted | (a_valid & ~a_not_above_b));

    // output register free
    wire advance = ~out_valid | out_ready;

    assign a_pop = take_a & advance;
    assign b_pop = take_b & advance;

    // sub-run and group ends
    wire a_end = a_last | (a_count == COUNT_END);
    wire b_end = b_last | (b_count == COUNT_END);

    wire group_end = (a_pop & a_end & ~b_wanted) | (b_pop & b_end & ~a_wanted);

    assign group_pop = group_end;

    wire taken_last = take_a ? a_last : b_last;

    // ------------------------------------------------------------------------
    // Group state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n || group_end) begin
            a_done       <= 1'b0;
            b_done       <= 1'b0;
            a_count      <= {COUNT_WIDTH{1'b0}};
            b_count      <= {COUNT_WIDTH{1'b0}};
            run_end_seen <= 1'b0;
        end else begin
            if (a_pop) begin
                a_done  <= a_end;
                a_count <= a_count + 1'b1;
            end
            if (b_pop) begin
                b_done  <= b_end;
                b_count <= b_count + 1'b1;
            end
            if ((a_pop & a_last) | (b_pop & b_last)) begin
                run_end_seen <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= take_a | take_b;
        end
    end

    always @(posedge clk) begin
        if (a_pop | b_pop) begin
            out_data <= take_a ? a_data : b_data;
            out_last <= group_end & (run_end_seen | taken_last);
        end
    end

endmodule
