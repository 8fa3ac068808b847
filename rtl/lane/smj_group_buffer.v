// ----------------------------------------------------------------------------
// smj_group_buffer.v  Equal-key group of older record IDs
// ----------------------------------------------------------------------------
module smj_group_buffer #(
    parameter GROUP_DEPTH = 16,
    parameter INDEX_WIDTH = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   append,
    input  wire [31:0]            append_key,
    input  wire [31:0]            append_id,
    input  wire                   close,
    input  wire                   close_more,
    input  wire                   close_last,
    input  wire                   retire,

    input  wire [INDEX_WIDTH-1:0] read_index,
    output wire [31:0]            read_id,

    output wire                   loading,
    output wire                   ready,
    output wire                   at_end,
    output wire [INDEX_WIDTH-1:0] last_index,
    output wire [31:0]            key,
    output wire                   more,
    output wire                   last
);

    localparam integer LAST_SLOT = GROUP_DEPTH - 1;

    reg  [INDEX_WIDTH-1:0] fill;
    reg                    started;
    reg                    closed;
    reg  [31:0]            group_key;
    reg                    group_more;
    reg                    group_last;

    wire                   key_clk;

    wire [32*GROUP_DEPTH-1:0] ids;

    // fill state
    // A closing append leaves fill on the slot it wrote, which is then the
    // index of the group's last ID.
    always @(posedge clk) begin
        if (!rst_n || retire) begin
            fill    <= {INDEX_WIDTH{1'b0}};
            started <= 1'b0;
            closed  <= 1'b0;
        end else if (append) begin
            fill    <= close ? fill : fill + 1'b1;
            started <= 1'b1;
            closed  <= close;
        end
    end

    always @(posedge clk) begin
        if (append && close) begin
            group_more <= close_more;
            group_last <= close_last;
        end
    end

    // key register
    smj_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (append && !started),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    always @(posedge key_clk) begin
        group_key <= append_key;
    end

    // ID slots
    genvar slot;
    generate
        for (slot = 0; slot < GROUP_DEPTH; slot = slot + 1) begin : gen_slot
            wire        slot_clk;
            reg  [31:0] id;

            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (append && fill == slot),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                id <= append_id;
            end

            assign ids[slot*32 +: 32] = id;
        end
    endgenerate

    // group outputs
    assign read_id    = ids[read_index*32 +: 32];
    assign loading    = started && !closed;
    assign ready      = closed;
    assign at_end     = fill == LAST_SLOT[INDEX_WIDTH-1:0];
    assign last_index = fill;
    assign key        = group_key;
    assign more       = group_more;
    assign last       = group_last;

endmodule
