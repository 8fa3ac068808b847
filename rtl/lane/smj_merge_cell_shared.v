// ----------------------------------------------------------------------------
// smj_merge_cell_shared.v  Merge cell logic around a shared register file
// ----------------------------------------------------------------------------
module smj_merge_cell_shared #(
    parameter LENGTH_LOG2 = 7
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   in_valid,
    output wire                   in_ready,
    input  wire [63:0]            in_data,
    input  wire                   in_last,

    output wire                   out_valid,
    input  wire                   out_ready,
    output wire [63:0]            out_data,
    output wire                   out_last,

    output wire                   idle,

    output wire                   buffer_write,
    output wire [LENGTH_LOG2-1:0] buffer_write_address,
    output wire [63:0]            buffer_write_data,
    output wire                   buffer_read,
    output wire [LENGTH_LOG2-1:0] buffer_read_address,
    input  wire [63:0]            buffer_read_data
);

    // one sub-run of entries for both sides
    localparam ENTRIES = 1 << LENGTH_LOG2;
    localparam WIDTH   = LENGTH_LOG2;

    wire             in_side;
    wire             group_full;
    wire             group_valid;
    wire             group_paired;
    wire             group_pop;

    wire             a_pop;
    wire             b_pop;
    wire             a_want;
    wire             b_want;
    wire             a_urgent;
    wire             b_urgent;
    wire             a_room;
    wire             b_room;
    wire             a_valid;
    wire [63:0]      a_data;
    wire             a_last;
    wire             b_valid;
    wire [63:0]      b_data;
    wire             b_last;
    wire             a_empty;
    wire             b_empty;

    reg              read_last;

    wire [WIDTH*ENTRIES-1:0] free_word;
    wire [WIDTH*ENTRIES-1:0] link_word;

    // ------------------------------------------------------------------------
    // Input
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] write_address;
    reg              write_address_valid;
    reg  [WIDTH:0]   a_count;
    reg  [WIDTH:0]   b_count;

    assign in_ready = write_address_valid & ~group_full;

    wire in_fire  = in_valid & in_ready;
    wire a_stored = (a_count != {(WIDTH+1){1'b0}});
    wire b_stored = (b_count != {(WIDTH+1){1'b0}});

    // tuples that skip the register file
    wire a_bypass    = in_fire & ~in_side & ~a_stored & a_room;
    wire b_bypass    = in_fire & in_side & ~b_stored & b_room;
    wire write_issue = in_fire & ~a_bypass & ~b_bypass;
    wire a_append    = write_issue & ~in_side;
    wire b_append    = write_issue & in_side;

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
    // Reads
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] a_head;
    reg  [WIDTH-1:0] b_head;

    // reads go to the side that runs dry first
    wire a_read = a_want & (~b_want | a_urgent | ~b_urgent);
    wire b_read = b_want & ~a_read;

    wire             read_issue   = a_read | b_read;
    wire [WIDTH-1:0] read_address = a_read ? a_head : b_head;

    // ------------------------------------------------------------------------
    // Free-entry queue
    // ------------------------------------------------------------------------

    // An entry is free from the cycle its read is issued. It goes back into
    // the queue, or straight into the write address register when the queue
    // is empty, so an entry freed next to an input bubble is not lost.
    reg  [WIDTH-1:0] free_read_pointer;
    reg  [WIDTH-1:0] free_write_pointer;
    reg  [WIDTH:0]   free_count;

    wire refill      = ~write_address_valid | write_issue;
    wire free_listed = (free_count != {(WIDTH+1){1'b0}});
    wire from_queue  = refill & free_listed;
    wire recycle     = refill & ~free_listed & read_issue;
    wire free_push   = read_issue & ~recycle;

    // Entry 0 starts in the write address register, the others in the queue.
    always @(posedge clk) begin
        if (!rst_n) begin
            free_read_pointer   <= {{(WIDTH-1){1'b0}}, 1'b1};
            free_write_pointer  <= {WIDTH{1'b0}};
            free_count          <= ENTRIES - 1;
            write_address       <= {WIDTH{1'b0}};
            write_address_valid <= 1'b1;
        end else begin
            if (from_queue) begin
                free_read_pointer <= free_read_pointer + 1'b1;
                write_address     <= free_word[WIDTH*free_read_pointer +: WIDTH];
            end else if (recycle) begin
                write_address     <= read_address;
            end
            if (free_push) begin
                free_write_pointer <= free_write_pointer + 1'b1;
            end
            free_count          <= free_count + {{WIDTH{1'b0}}, free_push} - {{WIDTH{1'b0}}, from_queue};
            write_address_valid <= from_queue | recycle | (write_address_valid & ~write_issue);
        end
    end

    // ------------------------------------------------------------------------
    // Side lists
    // ------------------------------------------------------------------------

    // linked from the oldest unread entry to the newest
    reg  [WIDTH-1:0] a_tail;
    reg  [WIDTH-1:0] b_tail;

    wire a_single = (a_count == {{WIDTH{1'b0}}, 1'b1});
    wire b_single = (b_count == {{WIDTH{1'b0}}, 1'b1});

    wire [WIDTH-1:0] a_follower = link_word[WIDTH*a_head +: WIDTH];
    wire [WIDTH-1:0] b_follower = link_word[WIDTH*b_head +: WIDTH];

    // link from the tail of a list that is not empty
    wire             link_write   = in_side ? (b_append & b_stored) : (a_append & a_stored);
    wire [WIDTH-1:0] link_address = in_side ? b_tail : a_tail;

    // unread entries per side
    always @(posedge clk) begin
        if (!rst_n) begin
            a_count <= {(WIDTH+1){1'b0}};
            b_count <= {(WIDTH+1){1'b0}};
        end else begin
            a_count <= a_count + {{WIDTH{1'b0}}, a_append} - {{WIDTH{1'b0}}, a_read};
            b_count <= b_count + {{WIDTH{1'b0}}, b_append} - {{WIDTH{1'b0}}, b_read};
        end
    end

    // When the only stored entry is read while a new one is appended, the
    // new one becomes the head, because the link to it is written only now.
    always @(posedge clk) begin
        if (a_read) begin
            a_head <= (a_append & a_single) ? write_address : a_follower;
        end else if (a_append & ~a_stored) begin
            a_head <= write_address;
        end
        if (a_append) begin
            a_tail <= write_address;
        end

        if (b_read) begin
            b_head <= (b_append & b_single) ? write_address : b_follower;
        end else if (b_append & ~b_stored) begin
            b_head <= write_address;
        end
        if (b_append) begin
            b_tail <= write_address;
        end
    end

    // ------------------------------------------------------------------------
    // Free-entry queue and link words
    // ------------------------------------------------------------------------

    // Each word is written once in many cycles and gets its own clock gate.
    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            localparam [WIDTH-1:0] INDEX = entry;

            wire             free_clk;
            wire             link_clk;
            reg  [WIDTH-1:0] free_value;
            reg  [WIDTH-1:0] link_value;

            smj_clock_gate u_free_gate (
                .clk       (clk),
                .enable    (~rst_n | (free_push & (free_write_pointer == INDEX))),
                .scan_en   (scan_en),
                .gated_clk (free_clk)
            );

            smj_clock_gate u_link_gate (
                .clk       (clk),
                .enable    (link_write & (link_address == INDEX)),
                .scan_en   (scan_en),
                .gated_clk (link_clk)
            );

            // the queue starts full, in entry order
            always @(posedge free_clk) begin
                if (!rst_n) begin
                    free_value <= INDEX;
                end else begin
                    free_value <= read_address;
                end
            end

            always @(posedge link_clk) begin
                link_value <= write_address;
            end

            assign free_word[WIDTH*entry +: WIDTH] = free_value;
            assign link_word[WIDTH*entry +: WIDTH] = link_value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Storage ports and run-end marks
    // ------------------------------------------------------------------------

    // Every input tuple is written, also one that skips the register file,
    // which keeps the merge decision out of the write enables. The entry
    // stays free in that case.
    assign buffer_write         = in_fire;
    assign buffer_write_address = write_address;
    assign buffer_write_data    = in_data;
    assign buffer_read          = read_issue;
    assign buffer_read_address  = read_address;

    // The marks are looked up one cycle after the read. A freed entry is
    // written again at the end of that cycle at the earliest.
    reg [ENTRIES-1:0] last_mark;
    reg [WIDTH-1:0]   read_address_q;

    always @(posedge clk) begin
        if (in_fire) begin
            last_mark[write_address] <= in_last;
        end
        if (read_issue) begin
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
        .read_data   (buffer_read_data),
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
        .read_data   (buffer_read_data),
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
