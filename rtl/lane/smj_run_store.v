// ----------------------------------------------------------------------------
// smj_run_store.v  Two-bank store of sorted fresh runs
// ----------------------------------------------------------------------------
module smj_run_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        fill_write,
    input  wire [63:0] fill_data,
    input  wire        fill_last,
    input  wire        fill_side,
    output wire        fill_ready,

    input  wire        commit,
    input  wire        free_bank,

    output wire        join_valid,
    output wire        join_bank,
    output wire [8:0]  join_count,
    output wire [7:0]  join_last,
    output wire        join_side,

    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [63:0] read_data,

    output wire        empty
);

    reg        fill_bank;
    reg  [7:0] fill_address;
    reg        join_pointer;
    reg  [1:0] commits;
    reg  [1:0] full;
    reg  [1:0] side;
    reg  [8:0] count0;
    reg  [8:0] count1;
    reg  [7:0] last0;
    reg  [7:0] last1;
    reg        join_ready;
    reg  [8:0] join_count_q;
    reg  [7:0] join_last_q;
    reg        join_side_q;
    reg        read_bank;

    wire        fill_done;
    wire        pointer_next;
    wire [1:0]  full_next;
    wire [1:0]  commits_next;
    wire [1:0]  bank_enable;
    wire [1:0]  bank_write;
    wire [7:0]  address0;
    wire [7:0]  address1;
    wire [63:0] read_data0;
    wire [63:0] read_data1;

    // fill side
    assign fill_ready = !full[fill_bank];
    assign fill_done  = fill_write && fill_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_bank    <= 1'b0;
            fill_address <= 8'd0;
        end else if (fill_write) begin
            fill_bank    <= fill_bank ^ fill_last;
            fill_address <= fill_last ? 8'd0 : fill_address + 8'd1;
        end
    end

    // length and side per bank
    always @(posedge clk) begin
        if (fill_done && !fill_bank) begin
            count0 <= {1'b0, fill_address} + 9'd1;
            last0  <= fill_address;
        end
        if (fill_done && fill_bank) begin
            count1 <= {1'b0, fill_address} + 9'd1;
            last1  <= fill_address;
        end
        if (fill_done) begin
            side[fill_bank] <= fill_side;
        end
    end

    // bank states
    assign pointer_next = join_pointer ^ free_bank;
    assign full_next    = (full | {fill_done && fill_bank, fill_done && !fill_bank}) &
                          ~{free_bank && join_pointer, free_bank && !join_pointer};
    assign commits_next = commits + {1'b0, commit} - {1'b0, free_bank};

    always @(posedge clk) begin
        if (!rst_n) begin
            full         <= 2'b00;
            join_pointer <= 1'b0;
            commits      <= 2'd0;
            join_ready   <= 1'b0;
        end else begin
            full         <= full_next;
            join_pointer <= pointer_next;
            commits      <= commits_next;
            join_ready   <= commits_next != 2'd0 && full_next[pointer_next];
        end
    end

    // The join bank's length and side are registered to keep the bank
    // choice off the reader's paths. A bank that has just been filled
    // cannot be committed yet, so taking its old length and side for
    // one cycle is harmless.
    always @(posedge clk) begin
        join_last_q  <= pointer_next ? last1 : last0;
        join_count_q <= pointer_next ? count1 : count0;
        join_side_q  <= side[pointer_next];
    end

    assign join_valid = join_ready;
    assign join_bank  = join_pointer;
    assign join_count = join_count_q;
    assign join_last  = join_last_q;
    assign join_side  = join_side_q;

    // A full bank is only read and a bank that is not full is only written,
    // so the state of each bank picks its port.
    assign bank_enable[0] = full[0] ? read_enable && !join_pointer : fill_write && !fill_bank;
    assign bank_enable[1] = full[1] ? read_enable &&  join_pointer : fill_write &&  fill_bank;
    assign bank_write[0]  = !full[0] && fill_write && !fill_bank;
    assign bank_write[1]  = !full[1] && fill_write &&  fill_bank;
    assign address0       = full[0] ? read_address : fill_address;
    assign address1       = full[1] ? read_address : fill_address;

    // banks
    smj_sram_256x64 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bank_enable[0]),
        .write   (bank_write[0]),
        .addr    (address0),
        .wdata   (fill_data),
        .rdata   (read_data0)
    );

    smj_sram_256x64 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bank_enable[1]),
        .write   (bank_write[1]),
        .addr    (address1),
        .wdata   (fill_data),
        .rdata   (read_data1)
    );

    // read return
    always @(posedge clk) begin
        if (read_enable) begin
            read_bank <= join_pointer;
        end
    end

    assign read_data = read_bank ? read_data1 : read_data0;
    assign empty     = full == 2'b00 && fill_address == 8'd0 && commits == 2'd0;

endmodule
