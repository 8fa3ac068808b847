// ----------------------------------------------------------------------------
// smj_merge_prefetch.v  Head and spare registers of one side
// ----------------------------------------------------------------------------
module smj_merge_prefetch (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        stored,
    output wire        want,
    output wire        urgent,
    input  wire        read,
    input  wire [63:0] read_data,
    input  wire        read_last,
    output wire        room,
    input  wire        bypass,
    input  wire [63:0] bypass_data,
    input  wire        bypass_last,

    output reg         head_valid,
    output reg  [63:0] head_data,
    output reg         head_last,
    input  wire        pop,

    output wire        empty
);

    // At most two tuples are held or on their way: the head, the spare and
    // a read in flight. Room is counted after this cycle's pop, so a side
    // that is popped every cycle can be refilled every cycle.
    reg        spare_valid;
    reg [63:0] spare_data;
    reg        spare_last;
    reg        arriving;

    wire held_none = ~head_valid & ~arriving;
    wire held_two  = (head_valid & spare_valid) | (head_valid & arriving);

    // read request, and whether the head runs dry without it
    assign room   = ~held_two | pop;
    assign want   = stored & room;
    assign urgent = held_none | (head_valid & ~spare_valid & ~arriving & pop);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Tuples move up in age order: spare, read data, then an input tuple
    // that skips the register file.
    wire head_keep  = head_valid & ~pop;
    wire head_fill  = ~head_keep & (spare_valid | arriving | bypass);
    wire spare_fill = head_keep ? (~spare_valid & (arriving | bypass)) :
                                  (bypass & (spare_valid | arriving));

    // newest tuple of the cycle
    wire [63:0] fresh_data = arriving ? read_data : bypass_data;
    wire        fresh_last = arriving ? read_last : bypass_last;
    wire        spare_read = head_keep & arriving;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            arriving    <= 1'b0;
        end else begin
            head_valid  <= head_keep | head_fill;
            spare_valid <= spare_fill | (head_keep & spare_valid);
            arriving    <= read;
        end
    end

    always @(posedge clk) begin
        if (head_fill) begin
            head_data <= spare_valid ? spare_data : fresh_data;
            head_last <= spare_valid ? spare_last : fresh_last;
        end
        if (spare_fill) begin
            spare_data <= spare_read ? read_data : bypass_data;
            spare_last <= spare_read ? read_last : bypass_last;
        end
    end

    assign empty = ~head_valid & ~arriving;

endmodule
