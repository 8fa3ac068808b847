// ----------------------------------------------------------------------------
// smj_merge_index_queue.v  Shift queue of buffer slot indexes
// ----------------------------------------------------------------------------
module smj_merge_index_queue #(
    parameter DEPTH = 2,
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_index,
    input  wire             pop,
    output wire             valid,
    output wire [WIDTH-1:0] head
);

    // Entries move towards position 0 on a pop, so the head is a register.
    // The fill level is kept as a thermometer code.
    reg  [WIDTH*DEPTH-1:0] entries;
    reg  [DEPTH-1:0]       occupied;

    wire [WIDTH*DEPTH-1:0] shifted     = {push_index, entries[WIDTH*DEPTH-1:WIDTH]};
    wire [DEPTH-1:0]       last_filled = occupied & ~{1'b0, occupied[DEPTH-1:1]};
    wire [DEPTH-1:0]       first_empty = ~occupied & {occupied[DEPTH-2:0], 1'b1};

    integer position;

    // shift, write at the tail

    always @(posedge clk) begin
        for (position = 0; position < DEPTH; position = position + 1) begin
            if (pop) begin
                if (push && last_filled[position]) begin
                    entries[WIDTH*position +: WIDTH] <= push_index;
                end else begin
                    entries[WIDTH*position +: WIDTH] <= shifted[WIDTH*position +: WIDTH];
                end
            end else if (push && first_empty[position]) begin
                entries[WIDTH*position +: WIDTH] <= push_index;
            end
        end
    end

    // fill level
    always @(posedge clk) begin
        if (!rst_n) begin
            occupied <= {DEPTH{1'b0}};
        end else if (pop && !push) begin
            occupied <= occupied >> 1;
        end else if (push && !pop) begin
            occupied <= {occupied[DEPTH-2:0], 1'b1};
        end
    end

    assign valid = occupied[0];
    assign head  = entries[WIDTH-1:0];

endmodule
