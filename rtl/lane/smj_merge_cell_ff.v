// ----------------------------------------------------------------------------
// smj_merge_cell_ff.v  Merge cell with a flip-flop buffer
// ----------------------------------------------------------------------------
module smj_merge_cell_ff #(
    parameter LENGTH_LOG2 = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        in_last,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_last,

    output wire        idle
);

    localparam SLOTS      = (1 << LENGTH_LOG2) + 1;
    localparam SLOT_WIDTH = (SLOTS <= 2)  ? 1 :
                            (SLOTS <= 4)  ? 2 :
                            (SLOTS <= 8)  ? 3 :
                            (SLOTS <= 16) ? 4 : 5;

    wire        in_side;
    wire        group_full;
    wire        group_valid;
    wire        group_paired;
    wire        group_pop;

    wire        a_pop;
    wire        b_pop;
    reg         a_valid;
    reg  [64:0] a_word;
    reg         b_valid;
    reg  [64:0] b_word;

    // ------------------------------------------------------------------------
    // Slot allocation
    // ------------------------------------------------------------------------

    // A write takes the lowest slot that was free at the start of the cycle.
    // Slots released in the same cycle are taken from the next cycle on.
    reg  [SLOTS-1:0]      slot_free;
    reg  [SLOT_WIDTH-1:0] write_index;

    wire [SLOTS-1:0] first_free = slot_free & (~slot_free + 1'b1);

    assign in_ready = (|slot_free) & ~group_full;

    wire             in_fire    = in_valid & in_ready;
    wire [SLOTS-1:0] slot_write = first_free & {SLOTS{in_fire}};

    integer slot_number;

    // index of the slot written
    always @(*) begin
        write_index = {SLOT_WIDTH{1'b0}};
        for (slot_number = 0; slot_number < SLOTS; slot_number = slot_number + 1) begin
            if (first_free[slot_number]) begin
                write_index = write_index | slot_number[SLOT_WIDTH-1:0];
            end
        end
    end

    smj_merge_subrun #(
        .LENGTH_LOG2 (LENGTH_LOG2)
    ) u_subrun (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_fire      (in_fire),
        .in_last      (in_last),
        .in_side      (in_side),
        .group_full   (group_full),
        .group_valid  (group_valid),
        .group_paired (group_paired),
        .group_pop    (group_pop)
    );

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    wire [65*SLOTS-1:0] slot_word;

    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [64:0] word;

            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (slot_write[slot]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= {in_last, in_data};
            end

            assign slot_word[65*slot +: 65] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Side order and head registers
    // ------------------------------------------------------------------------

    wire                  a_queued;
    wire                  b_queued;
    wire [SLOT_WIDTH-1:0] a_slot;
    wire [SLOT_WIDTH-1:0] b_slot;

    // An input tuple goes straight to a free head when nothing of its side
    // is queued. Its slot is written anyway but not taken, which keeps the
    // pop out of the clock gate enables.
    wire a_open   = ~a_valid | a_pop;
    wire b_open   = ~b_valid | b_pop;
    wire a_load   = a_queued & a_open;
    wire b_load   = b_queued & b_open;
    wire a_bypass = in_fire & ~in_side & ~a_queued & a_open;
    wire b_bypass = in_fire & in_side & ~b_queued & b_open;

    smj_merge_index_queue #(
        .DEPTH (SLOTS),
        .WIDTH (SLOT_WIDTH)
    ) u_queue_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (in_fire & ~in_side & ~a_bypass),
        .push_index (write_index),
        .pop        (a_load),
        .valid      (a_queued),
        .head       (a_slot)
    );

    smj_merge_index_queue #(
        .DEPTH (SLOTS),
        .WIDTH (SLOT_WIDTH)
    ) u_queue_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (in_fire & in_side & ~b_bypass),
        .push_index (write_index),
        .pop        (b_load),
        .valid      (b_queued),
        .head       (b_slot)
    );

    // head registers
    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            a_valid <= a_load | a_bypass | (a_valid & ~a_pop);
            b_valid <= b_load | b_bypass | (b_valid & ~b_pop);
        end
    end

    // slot reads
    reg [64:0] a_slot_word;
    reg [64:0] b_slot_word;

    integer read_number;

    always @(*) begin
        a_slot_word = 65'd0;
        b_slot_word = 65'd0;
        for (read_number = 0; read_number < SLOTS; read_number = read_number + 1) begin
            a_slot_word = a_slot_word | (slot_word[65*read_number +: 65] & {65{a_slot == read_number[SLOT_WIDTH-1:0]}});
            b_slot_word = b_slot_word | (slot_word[65*read_number +: 65] & {65{b_slot == read_number[SLOT_WIDTH-1:0]}});
        end
    end

    always @(posedge clk) begin
        if (a_load | a_bypass) begin
            a_word <= a_queued ? a_slot_word : {in_last, in_data};
        end
        if (b_load | b_bypass) begin
            b_word <= b_queued ? b_slot_word : {in_last, in_data};
        end
    end

    // slot release
    // The load masks the decoded head instead of being shifted by it,
    // because the head of an empty queue is unknown in four-state simulation.
    localparam [SLOTS-1:0] SLOT_ZERO = 1;

    wire [SLOTS-1:0] a_release = {SLOTS{a_load}} & (SLOT_ZERO << a_slot);
    wire [SLOTS-1:0] b_release = {SLOTS{b_load}} & (SLOT_ZERO << b_slot);

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_free <= {SLOTS{1'b1}};
        end else begin
            slot_free <= (slot_free & ~(slot_write & {SLOTS{~a_bypass & ~b_bypass}})) | a_release | b_release;
        end
    end

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    smj_merge_control #(
        .LENGTH_LOG2 (LENGTH_LOG2)
    ) u_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .a_valid      (a_valid),
        .a_data       (a_word[63:0]),
        .a_last       (a_word[64]),
        .a_pop        (a_pop),
        .b_valid      (b_valid),
        .b_data       (b_word[63:0]),
        .b_last       (b_word[64]),
        .b_pop        (b_pop),
        .group_valid  (group_valid),
        .group_paired (group_paired),
        .group_pop    (group_pop),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last)
    );

    assign idle = (&slot_free) & ~a_valid & ~b_valid & ~out_valid;

endmodule
