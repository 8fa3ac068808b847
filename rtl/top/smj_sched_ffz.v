// ----------------------------------------------------------------------------
// smj_sched_ffz.v  First open candidate in one bitmap word
// ----------------------------------------------------------------------------
module smj_sched_ffz (
    input  wire [63:0] word,
    input  wire [63:0] mask,
    output wire        found,
    output wire [5:0]  index
);

    // Lowest set bit of eight, by halving. The top bit is never needed,
    // because an empty group is ignored.
    function [2:0] first_of_eight;
        input [6:0] bits;
        reg   [2:0] quarter;
        begin
            first_of_eight[2] = ~|bits[3:0];
            quarter           = first_of_eight[2] ? bits[6:4] : bits[2:0];
            first_of_eight[1] = ~|quarter[1:0];
            first_of_eight[0] = first_of_eight[1] ? ~quarter[2] : ~quarter[0];
        end
    endfunction

    wire [63:0] open_bits = mask & ~word;

    // search within groups of eight
    wire [7:0]  group_any;
    wire [23:0] group_first;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_group
            assign group_any[g]          = |open_bits[8*g +: 8];
            assign group_first[3*g +: 3] = first_of_eight(open_bits[8*g +: 7]);
        end
    endgenerate

    // pick the first group
    wire [2:0] group = first_of_eight(group_any[6:0]);

    assign found = |group_any;
    assign index = {group, group_first[3*group +: 3]};

endmodule
