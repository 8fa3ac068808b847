// ----------------------------------------------------------------------------
// smj_reg_port.v  Register port and its crossings to the core
// ----------------------------------------------------------------------------
module smj_reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,
    input  wire        csr_req,
    output wire        csr_ack,
    input  wire        csr_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] csr_addr,
    input  wire [31:0] csr_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] csr_rdata,
    output wire        start_request,
    input  wire        start_ack,
    output wire [1:0]  start_key_format,
    output wire [31:5] start_run_base,
    output wire        status_request,
    input  wire        status_ack,
    input  wire        snapshot_busy,
    input  wire        snapshot_done,
    input  wire        snapshot_started,
    input  wire        snapshot_overflow,
    input  wire [3:0]  snapshot_job,
    input  wire [16:0] snapshot_tuples,
    input  wire [31:0] snapshot_pairs,
    input  wire [8:0]  snapshot_runs,
    input  wire [7:0]  snapshot_loop_max
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [13:0] INDEX_ID       = 14'h0000;
    localparam [13:0] INDEX_CTRL     = 14'h0001;
    localparam [13:0] INDEX_RUN_BASE = 14'h0002;
    localparam [13:0] INDEX_STATUS   = 14'h0003;
    localparam [13:0] INDEX_JOB      = 14'h0004;
    localparam [13:0] INDEX_TUPLES   = 14'h0005;
    localparam [13:0] INDEX_PAIRS    = 14'h0006;
    localparam [13:0] INDEX_RUNS     = 14'h0007;
    localparam [13:0] INDEX_LOOP_MAX = 14'h0008;

    localparam [31:0] ENGINE_ID      = 32'h534D_4A01;

    // ------------------------------------------------------------------------
    // Access pipeline
    // ------------------------------------------------------------------------
    reg  [2:0]  request_history;
    reg         armed;
    reg         access;
    reg         access_write;
    reg  [13:0] access_index;
    reg  [2:0]  access_ctrl;
    reg  [31:5] access_base;
    reg         respond;
    reg  [31:0] read_data;
    reg         ack_q;
    reg  [31:0] rdata_q;

    wire        access_start = csr_req & armed;

    always @(posedge clk) begin
        request_history <= {request_history[1:0], csr_req};
    end

    // The request level is delayed by the depth of the reset synchronizer.
    // During reset the engine is armed by the level seen when the reset pin
    // was last low, so that a request held through the reset is never served
    // and one raised after the pin rises is served once the logic is out.
    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= ~request_history[2];
        end else if (access_start) begin
            armed <= 1'b0;
        end else if (!csr_req) begin
            armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            access  <= 1'b0;
            respond <= 1'b0;
        end else begin
            access  <= access_start;
            respond <= access;
        end
    end

    always @(posedge clk) begin
        if (access_start) begin
            access_write <= csr_we;
            access_index <= csr_addr[15:2];
            access_ctrl  <= csr_wdata[2:0];
            access_base  <= csr_wdata[31:5];
        end
    end

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------
    reg  [1:0]  key_format;
    reg  [31:5] run_base;

    wire        write_ctrl     = access & access_write & (access_index == INDEX_CTRL);
    wire        write_run_base = access & access_write & (access_index == INDEX_RUN_BASE);

    always @(posedge clk) begin
        if (!rst_n) begin
            key_format <= 2'd0;
            run_base   <= 27'd0;
        end else begin
            if (write_ctrl) begin
                key_format <= access_ctrl[2:1];
            end
            if (write_run_base) begin
                run_base <= access_base;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge synchronizers
    // ------------------------------------------------------------------------
    wire        start_ack_level;
    wire        status_ack_level;

    smj_sync u_start_ack_sync (
        .clk (clk),
        .d   (start_ack),
        .q   (start_ack_level)
    );

    smj_sync u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_level)
    );

    // ------------------------------------------------------------------------
    // Start request
    // ------------------------------------------------------------------------
    reg         request_q;
    reg         start_waiting;
    reg         start_acked;
    reg         job_running;
    reg         aborted;
    reg  [1:0]  hold_key_format;
    reg  [31:5] hold_run_base;

    reg         snap_busy;
    reg         snap_done;
    reg         snap_overflow;
    reg  [3:0]  snap_job;
    reg  [16:0] snap_tuples;
    reg  [31:0] snap_pairs;
    reg  [8:0]  snap_runs;
    reg  [7:0]  snap_loop_max;

    reg         status_q;
    reg         status_after_ack;

    wire        start_pending  = request_q | start_ack_level | start_waiting;
    wire        start_accept   = write_ctrl & access_ctrl[0] & ~snap_busy & ~start_pending;
    wire        start_answered = request_q & start_ack_level;
    wire        status_take    = status_q & status_ack_level;
    wire        snapshot_take  = status_take & (~start_waiting | status_after_ack);

    // The hold registers are read by the core only while the request is high
    always @(posedge clk) begin
        if (start_accept) begin
            hold_key_format <= access_ctrl[2:1];
            hold_run_base   <= run_base;
        end
    end

    // START_PENDING stays set until a snapshot requested after the
    // acknowledge arrives, so that BUSY is never read stale after a START.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_q     <= 1'b0;
            start_waiting <= 1'b0;
            start_acked   <= 1'b0;
        end else begin
            if (start_accept) begin
                request_q <= 1'b1;
            end else if (start_ack_level) begin
                request_q <= 1'b0;
            end

            if (start_accept) begin
                start_waiting <= 1'b1;
            end else if (snapshot_take) begin
                start_waiting <= 1'b0;
            end

            if (start_answered) begin
                start_acked <= 1'b1;
            end else if (snapshot_take) begin
                start_acked <= 1'b0;
            end
        end
    end

    // Abort detection
    always @(posedge clk) begin
        if (!rst_n) begin
            job_running <= 1'b0;
            aborted     <= 1'b0;
        end else begin
            if (start_answered) begin
                job_running <= 1'b1;
            end else if (snapshot_take & (~snapshot_started | snapshot_done)) begin
                job_running <= 1'b0;
            end

            if (start_accept) begin
                aborted <= 1'b0;
            end else if (snapshot_take & job_running & ~snapshot_started) begin
                aborted <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status snapshot
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            status_q         <= 1'b0;
            status_after_ack <= 1'b0;
        end else if (status_take) begin
            status_q <= 1'b0;
        end else if (!status_q & !status_ack_level) begin
            status_q         <= 1'b1;
            status_after_ack <= start_acked;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            snap_busy     <= 1'b0;
            snap_done     <= 1'b0;
            snap_overflow <= 1'b0;
            snap_job      <= 4'd0;
            snap_tuples   <= 17'd0;
            snap_pairs    <= 32'd0;
            snap_runs     <= 9'd0;
            snap_loop_max <= 8'd0;
        end else if (snapshot_take) begin
            snap_busy     <= snapshot_busy;
            snap_done     <= snapshot_done;
            snap_overflow <= snapshot_overflow;
            snap_job      <= snapshot_job;
            snap_tuples   <= snapshot_tuples;
            snap_pairs    <= snapshot_pairs;
            snap_runs     <= snapshot_runs;
            snap_loop_max <= snapshot_loop_max;
        end
    end

    // ------------------------------------------------------------------------
    // Read data and acknowledge
    // ------------------------------------------------------------------------
    reg  [31:0] read_value;

    always @(*) begin
        case (access_index)
            INDEX_ID:       read_value = ENGINE_ID;
            INDEX_CTRL:     read_value = {29'd0, key_format, 1'b0};
            INDEX_RUN_BASE: read_value = {run_base, 5'd0};
            INDEX_STATUS:   read_value = {27'd0, start_pending, snap_overflow, aborted, snap_done, snap_busy};
            INDEX_JOB:      read_value = {28'd0, snap_job};
            INDEX_TUPLES:   read_value = {15'd0, snap_tuples};
            INDEX_PAIRS:    read_value = snap_pairs;
            INDEX_RUNS:     read_value = {23'd0, snap_runs};
            INDEX_LOOP_MAX: read_value = {24'd0, snap_loop_max};
            default:        read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        read_data <= access_write ? 32'd0 : read_value;
    end

    always @(posedge clk) begin
        if (!port_rst_n) begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            ack_q   <= respond;
            rdata_q <= respond ? read_data : 32'd0;
        end
    end

    assign csr_ack          = ack_q;
    assign csr_rdata        = rdata_q;
    assign start_request    = request_q;
    assign start_key_format = hold_key_format;
    assign start_run_base   = hold_run_base;
    assign status_request   = status_q;

endmodule
