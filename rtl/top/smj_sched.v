// ----------------------------------------------------------------------------
// smj_sched.v  Run-pair scheduler of the top level
// ----------------------------------------------------------------------------
module smj_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        job_start,
    input  wire        commit_valid,
    output wire        commit_ready,
    input  wire [1:0]  commit_lane,
    input  wire [7:0]  commit_slot,
    input  wire [8:0]  commit_count,
    input  wire        commit_side,
    input  wire [31:0] commit_min_key,
    input  wire [31:0] commit_max_key,
    input  wire [3:0]  req_valid,
    input  wire [3:0]  req_bank,
    output wire [3:0]  gnt_valid,
    output wire [3:0]  gnt_none,
    output wire [3:0]  gnt_commit,
    output wire        fetch_valid,
    output wire [1:0]  fetch_lane,
    output wire [7:0]  fetch_slot,
    output wire [8:0]  fetch_count,
    output wire        idle,
    output wire [8:0]  runs_committed
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] SEARCH    = 3'd1;
    localparam [2:0] COMBINE   = 3'd2;
    localparam [2:0] COMPARE   = 3'd3;
    localparam [2:0] WRITEBACK = 3'd4;

    reg  [2:0] state_q;

    wire at_idle      = state_q == IDLE;
    wire at_combine   = state_q == COMBINE;
    wire at_compare   = state_q == COMPARE;
    wire at_writeback = state_q == WRITEBACK;

    // ------------------------------------------------------------------------
    // Commit and run IDs
    // ------------------------------------------------------------------------
    reg  [8:0] count_q;
    reg  [3:0] gnt_commit_q;

    // Run IDs end at 255, and a further commit waits for job_start. A commit
    // in the cycle of job_start becomes run 0 of the new job.
    assign commit_ready = at_idle & ~count_q[8];

    wire       commit_fire = commit_valid & commit_ready;
    wire [7:0] commit_id   = count_q[7:0] & {8{~job_start}};

    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 9'd0;
        end else if (job_start) begin
            count_q <= {8'd0, commit_fire};
        end else begin
            count_q <= count_q + {8'd0, commit_fire};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            gnt_commit_q <= 4'b0000;
        end else begin
            gnt_commit_q <= {4{commit_fire}} & (4'b0001 << commit_lane);
        end
    end

    // ------------------------------------------------------------------------
    // Request pick and trip context
    // ------------------------------------------------------------------------
    wire       pick_valid;
    wire [1:0] pick_lane;
    wire       pick_bank;
    wire       pending;

    // commits go first between trips
    wire start = at_idle & pick_valid & ~commit_fire;

    smj_sched_arbiter u_arbiter (
        .clk        (clk),
        .rst_n      (rst_n),
        .req_valid  (req_valid),
        .req_bank   (req_bank),
        .take       (start),
        .pick_valid (pick_valid),
        .pick_lane  (pick_lane),
        .pick_bank  (pick_bank),
        .pending    (pending)
    );

    reg  [1:0] lane_q;
    reg        bank_q;

    always @(posedge clk) begin
        if (start) begin
            lane_q <= pick_lane;
            bank_q <= pick_bank;
        end
    end

    // Commits wait for idle, and the table therefore holds still during a
    // trip. The trip reads its fresh run from there and keeps no copy.
    wire [7:0]  fresh_id;
    wire        fresh_side;
    wire [31:0] fresh_min_key;
    wire [31:0] fresh_max_key;

    smj_sched_fresh_table u_fresh_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (commit_fire),
        .write_lane    (commit_lane),
        .write_id      (commit_id),
        .write_side    (commit_side),
        .write_min_key (commit_min_key),
        .write_max_key (commit_max_key),
        .read_lane     (at_idle ? pick_lane : lane_q),
        .read_bank     (at_idle ? pick_bank : bank_q),
        .read_id       (fresh_id),
        .read_side     (fresh_side),
        .read_min_key  (fresh_min_key),
        .read_max_key  (fresh_max_key)
    );

    wire [255:0] candidates;

    smj_sched_run_flags u_run_flags (
        .clk         (clk),
        .commit      (commit_fire),
        .commit_id   (commit_id),
        .commit_side (commit_side),
        .query_id    (fresh_id),
        .query_side  (fresh_side),
        .candidates  (candidates)
    );

    // ------------------------------------------------------------------------
    // Completion bitmap
    // ------------------------------------------------------------------------
    reg  [255:0] open_q;
    reg  [3:0]   dirty_q;
    reg  [7:0]   candidate_q;

    wire [255:0] row_rdata;
    wire [255:0] row_wdata;
    wire [3:0]   bitmap_enable;
    wire         bitmap_write = commit_fire | at_writeback;
    wire [7:0]   bitmap_addr  = commit_fire ? commit_id : fresh_id;

    // Bits outside the mask are written as done too. They are never
    // candidates of this row, and a commit clears the row for the next job.
    assign row_wdata     = {256{at_writeback}} & (row_rdata | ~open_q);
    assign bitmap_enable = {4{commit_fire | start}} | ({4{at_writeback}} & dirty_q);

    smj_sram_256x64 u_bitmap0 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bitmap_enable[0]),
        .write   (bitmap_write),
        .addr    (bitmap_addr),
        .wdata   (row_wdata[63:0]),
        .rdata   (row_rdata[63:0])
    );

    smj_sram_256x64 u_bitmap1 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bitmap_enable[1]),
        .write   (bitmap_write),
        .addr    (bitmap_addr),
        .wdata   (row_wdata[127:64]),
        .rdata   (row_rdata[127:64])
    );

    smj_sram_256x64 u_bitmap2 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bitmap_enable[2]),
        .write   (bitmap_write),
        .addr    (bitmap_addr),
        .wdata   (row_wdata[191:128]),
        .rdata   (row_rdata[191:128])
    );

    smj_sram_256x64 u_bitmap3 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bitmap_enable[3]),
        .write   (bitmap_write),
        .addr    (bitmap_addr),
        .wdata   (row_wdata[255:192]),
        .rdata   (row_rdata[255:192])
    );

    // ------------------------------------------------------------------------
    // Candidate search
    // ------------------------------------------------------------------------
    wire [3:0]  bank_found;
    wire [23:0] bank_index;
    reg  [3:0]  found_q;
    reg  [23:0] index_q;

    smj_sched_ffz u_ffz0 (
        .word  (row_rdata[63:0]),
        .mask  (open_q[63:0]),
        .found (bank_found[0]),
        .index (bank_index[5:0])
    );

    smj_sched_ffz u_ffz1 (
        .word  (row_rdata[127:64]),
        .mask  (open_q[127:64]),
        .found (bank_found[1]),
        .index (bank_index[11:6])
    );

    smj_sched_ffz u_ffz2 (
        .word  (row_rdata[191:128]),
        .mask  (open_q[191:128]),
        .found (bank_found[2]),
        .index (bank_index[17:12])
    );

    smj_sched_ffz u_ffz3 (
        .word  (row_rdata[255:192]),
        .mask  (open_q[255:192]),
        .found (bank_found[3]),
        .index (bank_index[23:18])
    );

    always @(posedge clk) begin
        found_q <= bank_found;
        index_q <= bank_index;
    end

    // combine the four banks
    wire [1:0] first_bank;
    wire       any_found = |found_q;

    assign first_bank[1] = ~found_q[0] & ~found_q[1];
    assign first_bank[0] = ~found_q[0] & (found_q[1] | ~found_q[2]);

    wire [7:0] candidate = {first_bank, index_q[6*first_bank +: 6]};

    always @(posedge clk) begin
        candidate_q <= candidate;
    end

    // ------------------------------------------------------------------------
    // Run directory
    // ------------------------------------------------------------------------
    wire [63:0] range_rdata;

    // side, lane and spare bits unread
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] meta_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        directory_enable = commit_fire | at_combine;
    wire [7:0]  directory_addr   = at_idle ? commit_id : candidate;

    smj_sram_256x64 u_dir_range (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (directory_enable),
        .write   (commit_fire),
        .addr    (directory_addr),
        .wdata   ({commit_min_key, commit_max_key}),
        .rdata   (range_rdata)
    );

    smj_sram_256x64 u_dir_meta (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (directory_enable),
        .write   (commit_fire),
        .addr    (directory_addr),
        .wdata   ({44'd0, commit_lane, commit_side, commit_count, commit_slot}),
        .rdata   (meta_rdata)
    );

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    wire overlap = (range_rdata[63:32] <= fresh_max_key) & (fresh_min_key <= range_rdata[31:0]);
    wire grant   = at_compare & overlap;
    wire none    = at_combine & ~any_found;

    wire [255:0] decided = {{255{1'b0}}, 1'b1} << candidate_q;

    always @(posedge clk) begin
        if (start) begin
            open_q <= candidates;
        end else if (at_compare) begin
            open_q <= open_q & ~decided;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            dirty_q <= 4'b0000;
        end else if (at_compare) begin
            dirty_q <= dirty_q | (4'b0001 << candidate_q[7:6]);
        end
    end

    // ------------------------------------------------------------------------
    // Trip sequence
    // ------------------------------------------------------------------------
    reg [2:0] state_next;

    always @(*) begin
        case (state_q)
            IDLE:      state_next = start ? SEARCH : IDLE;
            SEARCH:    state_next = COMBINE;
            COMBINE:   state_next = any_found ? COMPARE : ((|dirty_q) ? WRITEBACK : IDLE);
            COMPARE:   state_next = overlap ? WRITEBACK : SEARCH;
            WRITEBACK: state_next = IDLE;
            default:   state_next = IDLE;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else begin
            state_q <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Grant and fetch registers
    // ------------------------------------------------------------------------
    reg  [3:0] gnt_valid_q;
    reg  [3:0] gnt_none_q;
    reg        fetch_valid_q;
    reg  [1:0] fetch_lane_q;
    reg  [7:0] fetch_slot_q;
    reg  [8:0] fetch_count_q;

    wire [3:0] trip_lane = 4'b0001 << lane_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            gnt_valid_q   <= 4'b0000;
            gnt_none_q    <= 4'b0000;
            fetch_valid_q <= 1'b0;
        end else begin
            gnt_valid_q   <= {4{grant | none}} & trip_lane;
            gnt_none_q    <= {4{none}} & trip_lane;
            fetch_valid_q <= grant;
        end
    end

    always @(posedge clk) begin
        fetch_lane_q  <= lane_q;
        fetch_slot_q  <= meta_rdata[7:0];
        fetch_count_q <= meta_rdata[16:8];
    end

    assign gnt_valid      = gnt_valid_q;
    assign gnt_none       = gnt_none_q;
    assign gnt_commit     = gnt_commit_q;
    assign fetch_valid    = fetch_valid_q;
    assign fetch_lane     = fetch_lane_q;
    assign fetch_slot     = fetch_slot_q;
    assign fetch_count    = fetch_count_q;
    assign idle           = at_idle & ~pending;
    assign runs_committed = count_q;

endmodule
