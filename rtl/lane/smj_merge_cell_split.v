// ----------------------------------------------------------------------------
// smj_merge_cell_split.v  Merge cell with two fixed register file queues
// ----------------------------------------------------------------------------
module smj_merge_cell_split (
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

    // side 0 owns entries 0 to 31, side 1 entries 32 to 63
    localparam LENGTH_LOG2 = 5;

    wire        in_side;
    wire        group_full;
    wire        group_valid;
    wire        group_paired;
    wire        group_pop;

    wire        a_pop;
    wire        b_pop;
    wire        a_want;
    wire        b_want;
    wire        a_urgent;
    wire        b_urgent;
    wire        a_room;
    wire        b_room;
    wire        a_valid;
    wire [63:0] a_data;
    wire        a_last;
    wire        b_valid;
    wire [63:0] b_data;
    wire        b_last;
    wire        a_empty;
    wire        b_empty;

    wire [63:0] read_data;
    reg         read_last;

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    reg [4:0] a_write_pointer;
    reg [4:0] b_write_pointer;
    reg [4:0] a_read_pointer;
    reg [4:0] b_read_pointer;
    reg [5:0] a_count;
    reg [5:0] b_count;

    // An entry counts as free from the cycle after its read is issued, when
    // its word already sits in the read data of the register file.
    assign in_ready = ~group_full & (in_side ? ~b_count[5] : ~a_count[5]);

    wire in_fire = in_valid & in_ready;

    wire a_stored = (a_count != 6'd0);
    wire b_stored = (b_count != 6'd0);

    // tuples that skip the register file
    wire a_bypass = in_fire & ~in_side & ~a_stored & a_room;
    wire b_bypass = in_fire & in_side & ~b_stored & b_room;
    wire a_write  = in_fire & ~in_side & ~a_bypass;
    wire b_write  = in_fire & in_side & ~b_bypass;

    // reads go to the side that runs dry first
    wire a_read = a_want & (~b_want | a_urgent | ~b_urgent);
    wire b_read = b_want & ~a_read;

    wire [5:0] write_address = in_side ? {1'b1, b_write_pointer} : {1'b0, a_write_pointer};
    wire [5:0] read_address  = a_read  ? {1'b0, a_read_pointer}  : {1'b1, b_read_pointer};

    // queue pointers and unread counts
    always @(posedge clk) begin
        if (!rst_n) begin
            a_write_pointer <= 5'd0;
            b_write_pointer <= 5'd0;
            a_read_pointer  <= 5'd0;
            b_read_pointer  <= 5'd0;
            a_count         <= 6'd0;
            b_count         <= 6'd0;
        end else begin
            if (a_write) begin
                a_write_pointer <= a_write_pointer + 1'b1;
            end
            if (b_write) begin
                b_write_pointer <= b_write_pointer + 1'b1;
            end
            if (a_read) begin
                a_read_pointer <= a_read_pointer + 1'b1;
            end
            if (b_read) begin
                b_read_pointer <= b_read_pointer + 1'b1;
            end
            a_count <= a_count + {5'd0, a_write} - {5'd0, a_read};
            b_count <= b_count + {5'd0, b_write} - {5'd0, b_read};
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
    // Storage
    // ------------------------------------------------------------------------

    // Every input tuple is written, also one that skips the register file,
    // which keeps the merge decision out of the write enables. The entry
    // stays free in that case.
    smj_rf_64x64 u_buf (
        .clk     (clk),
        .scan_en (scan_en),
        .write   (in_fire),
        .waddr   (write_address),
        .wdata   (in_data),
        .read    (a_read | b_read),
        .raddr   (read_address),
        .rdata   (read_data)
    );

    // The run-end marks sit beside the register file and are looked up one
    // cycle after the read, while the entry cannot yet have been written.
    reg [63:0] last_mark;
    reg [5:0]  read_address_q;

    always @(posedge clk) begin
        if (in_fire) begin
            last_mark[write_address] <= in_last;
        end
        if (a_read | b_read) begin
            read_address_q <= read_address;
        end
    end

    always @(*) begin
        read_last = last_mark[read_address_q];
    end

    // ------------------------------------------------------------------------
    // Prefetch and merge
    // ------------------------------------------------------------------------

    smj_merge_prefetch u_prefetch_a (
        .clk         (clk),
        .rst_n       (rst_n),
        .stored      (a_stored),
        .want        (a_want),
        .urgent      (a_urgent),
        .read        (a_read),
        .read_data   (read_data),
        .read_last   (read_last),
        .room        (a_room),
        .bypass      (a_bypass),
        .bypass_data (in_data),
        .bypass_last (in_last),
        .head_valid  (a_valid),
        .head_data   (a_data),
        .head_last   (a_last),
        .pop         (a_pop),
        .empty       (a_empty)
    );

    smj_merge_prefetch u_prefetch_b (
        .clk         (clk),
        .rst_n       (rst_n),
        .stored      (b_stored),
        .want        (b_want),
        .urgent      (b_urgent),
        .read        (b_read),
        .read_data   (read_data),
        .read_last   (read_last),
        .room        (b_room),
        .bypass      (b_bypass),
        .bypass_data (in_data),
        .bypass_last (in_last),
        .head_valid  (b_valid),
        .head_data   (b_data),
        .head_last   (b_last),
        .pop         (b_pop),
        .empty       (b_empty)
    );

    smj_merge_control #(
        .LENGTH_LOG2 (LENGTH_LOG2)
    ) u_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .a_valid      (a_valid),
        .a_data       (a_data),
        .a_last       (a_last),
        .a_pop        (a_pop),
        .b_valid      (b_valid),
        .b_data       (b_data),
        .b_last       (b_last),
        .b_pop        (b_pop),
        .group_valid  (group_valid),
        .group_paired (group_paired),
        .group_pop    (group_pop),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last)
    );

    assign idle = ~a_stored & ~b_stored & a_empty & b_empty & ~out_valid;

endmodule
