// ----------------------------------------------------------------------------
// smj_merge_join.v  Merge join of a stored run against an older run
// ----------------------------------------------------------------------------
module smj_merge_join #(
    parameter GROUP_DEPTH = 16,
    parameter INDEX_WIDTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        old_valid,
    output wire        old_ready,
    input  wire [63:0] old_data,
    input  wire        old_last,

    input  wire        fresh_active,
    input  wire [8:0]  fresh_count,
    input  wire [7:0]  fresh_last,
    input  wire        fresh_side,
    input  wire        fresh_flush,

    output wire        read_enable,
    output wire [7:0]  read_address,
    input  wire [63:0] read_data,

    output wire        pair_valid,
    input  wire        pair_ready,
    output wire [63:0] pair_data,

    output wire        run_done,
    output wire        idle
);

    // ------------------------------------------------------------------------
    // Older run look-ahead and group loading
    // ------------------------------------------------------------------------

    reg         ahead_valid;
    reg  [64:0] ahead;
    reg         load_select;

    wire        ahead_clk;
    wire        ahead_take;
    wire [31:0] ahead_key;
    wire        ahead_last;
    wire        same_key;
    wire        target_ready;
    wire        target_at_end;
    wire        append;
    wire        close;
    wire        close_more;

    wire [1:0]             buffer_loading;
    wire [1:0]             buffer_ready;
    wire [1:0]             buffer_at_end;
    wire [1:0]             buffer_more;
    wire [1:0]             buffer_last;
    wire [31:0]            buffer_key [0:1];
    wire [31:0]            buffer_id [0:1];
    wire [INDEX_WIDTH-1:0] buffer_last_index [0:1];

    assign ahead_key  = ahead[63:32];
    assign ahead_last = ahead[64];

    // A group closes as its final ID goes in, so the next tuple of the
    // stream must be visible unless the run ends here.
    assign target_ready  = buffer_ready[load_select];
    assign target_at_end = buffer_at_end[load_select];
    assign same_key      = old_data[63:32] == ahead_key;
    assign append        = ahead_valid && (ahead_last || old_valid) && !target_ready;
    assign close         = ahead_last || !same_key || target_at_end;
    assign close_more    = !ahead_last && same_key;

    // look-ahead register
    assign ahead_take = old_valid && (!ahead_valid || append);
    assign old_ready  = ahead_take;

    always @(posedge clk) begin
        if (!rst_n) begin
            ahead_valid <= 1'b0;
            load_select <= 1'b0;
        end else begin
            if (ahead_take) begin
                ahead_valid <= 1'b1;
            end else if (append) begin
                ahead_valid <= 1'b0;
            end
            if (append && close) begin
                load_select <= !load_select;
            end
        end
    end

    smj_clock_gate u_ahead_gate (
        .clk       (clk),
        .enable    (ahead_take),
        .scan_en   (scan_en),
        .gated_clk (ahead_clk)
    );

    always @(posedge ahead_clk) begin
        ahead <= {old_last, old_data};
    end

    // ------------------------------------------------------------------------
    // Group buffers
    // ------------------------------------------------------------------------

    reg                    emit_select;
    reg  [INDEX_WIDTH-1:0] pair_index;

    wire                   done;

    // two buffers in turn
    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : gen_group
            smj_group_buffer #(
                .GROUP_DEPTH (GROUP_DEPTH),
                .INDEX_WIDTH (INDEX_WIDTH)
            ) u_group (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .append     (append && load_select == index),
                .append_key (ahead_key),
                .append_id  (ahead[31:0]),
                .close      (close),
                .close_more (close_more),
                .close_last (ahead_last),
                .retire     (done && emit_select == index),
                .read_index (pair_index),
                .read_id    (buffer_id[index]),
                .loading    (buffer_loading[index]),
                .ready      (buffer_ready[index]),
                .at_end     (buffer_at_end[index]),
                .last_index (buffer_last_index[index]),
                .key        (buffer_key[index]),
                .more       (buffer_more[index]),
                .last       (buffer_last[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fresh run reader
    // ------------------------------------------------------------------------

    // Three entries cover the read in flight plus the one being paired, so
    // the run can be read at one tuple per cycle.
    reg  [8:0]  read_pointer;
    reg         pending;
    reg  [1:0]  queue_count;
    reg  [63:0] entry0;
    reg  [63:0] entry1;
    reg  [63:0] entry2;
    reg  [8:0]  head_index;
    reg  [8:0]  mark;

    wire        issue;
    wire        pop;
    wire [8:0]  head_plus_one;
    wire [8:0]  head_next;
    wire        flush;
    wire [8:0]  flush_target;
    wire        queue_write;
    wire [2:0]  entry_enable;
    wire [2:0]  entry_clk;

    assign issue         = fresh_active && read_pointer != fresh_count &&
                           ({1'b0, queue_count} + {2'd0, pending}) < 3'd3;
    assign read_enable   = issue;
    assign read_address  = read_pointer[7:0];
    assign queue_write   = pending && !flush;
    assign head_plus_one = head_index + 9'd1;
    assign head_next     = pop ? head_plus_one : head_index;

    // read and head pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
            head_index   <= 9'd0;
            pending      <= 1'b0;
            queue_count  <= 2'd0;
        end else if (flush) begin
            read_pointer <= flush_target;
            head_index   <= flush_target;
            pending      <= 1'b0;
            queue_count  <= 2'd0;
        end else begin
            read_pointer <= issue ? read_pointer + 9'd1 : read_pointer;
            head_index   <= head_next;
            pending      <= issue;
            queue_count  <= queue_count + {1'b0, queue_write} - {1'b0, pop};
        end
    end

    // Each entry takes the one behind it, or the read data when nothing
    // valid is behind it, so only the clock enable depends on the pop.
    assign entry_enable[0] = pop || (queue_write && queue_count == 2'd0);
    assign entry_enable[1] = pop || (queue_write && queue_count == 2'd1);
    assign entry_enable[2] = pop || (queue_write && queue_count == 2'd2);

    generate
        for (index = 0; index < 3; index = index + 1) begin : gen_entry_gate
            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_enable[index]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk[index])
            );
        end
    endgenerate

    // queue entries
    always @(posedge entry_clk[0]) begin
        entry0 <= queue_count > 2'd1 ? entry1 : read_data;
    end

    always @(posedge entry_clk[1]) begin
        entry1 <= queue_count > 2'd2 ? entry2 : read_data;
    end

    always @(posedge entry_clk[2]) begin
        entry2 <= read_data;
    end

    // ------------------------------------------------------------------------
    // Compare and emit
    // ------------------------------------------------------------------------

    wire                   group_ready;
    wire [INDEX_WIDTH-1:0] group_last_index;
    wire                   group_more;
    wire                   group_last;
    wire                   fresh_present;
    wire                   fresh_end;
    wire                   next_end;
    wire                   next_differs;
    wire [31:0]            fresh_key;
    wire [31:0]            next_key;
    wire [1:0]             below_each;
    wire [1:0]             equal_each;
    wire [1:0]             next_equal_each;
    wire                   below;
    wire                   equal;
    wire                   skip;
    wire                   emit;
    wire                   last_pair;
    wire                   advance;
    wire [31:0]            older_id;
    wire [31:0]            fresh_id;

    // active group
    assign group_ready      = buffer_ready[emit_select];
    assign group_last_index = buffer_last_index[emit_select];
    assign group_more       = buffer_more[emit_select];
    assign group_last       = buffer_last[emit_select];

    // Both buffer keys are compared, so that the buffer select, which has
    // a large fan-out, picks the results late instead of the key early.
    assign fresh_key = entry0[63:32];
    assign next_key  = entry1[63:32];

    generate
        for (index = 0; index < 2; index = index + 1) begin : gen_compare
            assign below_each[index]      = fresh_key < buffer_key[index];
            assign equal_each[index]      = fresh_key == buffer_key[index];
            assign next_equal_each[index] = next_key == buffer_key[index];
        end
    endgenerate

    // fresh run position
    assign below         = below_each[emit_select];
    assign equal         = equal_each[emit_select];
    assign fresh_present = queue_count != 2'd0;
    assign fresh_end     = head_index == fresh_count;
    assign next_end      = head_index == {1'b0, fresh_last};
    assign next_differs  = queue_count[1] && !next_equal_each[emit_select];

    // skip, emit and advance
    assign skip      = group_ready && !fresh_end && fresh_present && below;
    assign emit      = group_ready && !fresh_end && fresh_present && equal && pair_ready;
    assign last_pair = pair_index == group_last_index;
    assign advance   = emit && last_pair;
    assign pop       = skip || advance;

    // group end, with look-ahead
    assign done = group_ready &&
                  (fresh_end ||
                   (fresh_present && !below && !equal) ||
                   (advance && (next_end || next_differs)));

    // A chunk of a larger group reads the fresh tuples of its key again,
    // and the end of the older run restarts the fresh run.
    assign flush        = fresh_flush || (done && (group_last || group_more));
    assign flush_target = (fresh_flush || group_last) ? 9'd0 : mark;

    // emit state and mark
    always @(posedge clk) begin
        if (!rst_n) begin
            emit_select <= 1'b0;
            pair_index  <= {INDEX_WIDTH{1'b0}};
            mark        <= 9'd0;
        end else begin
            if (done) begin
                emit_select <= !emit_select;
            end

            if (done || advance) begin
                pair_index <= {INDEX_WIDTH{1'b0}};
            end else if (emit) begin
                pair_index <= pair_index + 1'b1;
            end

            if (fresh_flush || (done && group_last)) begin
                mark <= 9'd0;
            end else if (done && !group_more) begin
                mark <= head_next;
            end else if (skip) begin
                mark <= head_plus_one;
            end
        end
    end

    // pair output
    assign older_id   = buffer_id[emit_select];
    assign fresh_id   = entry0[31:0];
    assign pair_valid = emit;
    assign pair_data  = fresh_side ? {fresh_id, older_id} : {older_id, fresh_id};

    // run end and idle
    assign run_done = done && group_last;
    assign idle     = !ahead_valid && buffer_loading == 2'b00 && buffer_ready == 2'b00;

endmodule
