// ----------------------------------------------------------------------------
// smj_sched_fresh_table.v  Committed run per lane and run store bank
// ----------------------------------------------------------------------------
module smj_sched_fresh_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [1:0]  write_lane,
    input  wire [7:0]  write_id,
    input  wire        write_side,
    input  wire [31:0] write_min_key,
    input  wire [31:0] write_max_key,
    input  wire [1:0]  read_lane,
    input  wire        read_bank,
    output wire [7:0]  read_id,
    output wire        read_side,
    output wire [31:0] read_min_key,
    output wire [31:0] read_max_key
);

    localparam WIDTH = 73;

    // next bank of each lane
    reg  [3:0] next_bank_q;
    wire [3:0] lane_written = {4{write}} & (4'b0001 << write_lane);
    wire [7:0] entry_written;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_bank_q <= 4'b0000;
        end else begin
            next_bank_q <= next_bank_q ^ lane_written;
        end
    end

    // ------------------------------------------------------------------------
    // Entries, indexed by {lane, bank}
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] write_data = {write_id, write_side, write_min_key, write_max_key};
    wire [WIDTH-1:0] entries [0:7];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_lane
            assign entry_written[2*k]     = lane_written[k] & ~next_bank_q[k];
            assign entry_written[2*k + 1] = lane_written[k] & next_bank_q[k];
        end
    endgenerate

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : gen_entry
            wire              entry_clk;
            reg  [WIDTH-1:0]  entry_q;

            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_written[e]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= write_data;
            end

            assign entries[e] = entry_q;
        end
    endgenerate

    // read
    wire [WIDTH-1:0] read_data = entries[{read_lane, read_bank}];

    assign read_id      = read_data[72:65];
    assign read_side    = read_data[64];
    assign read_min_key = read_data[63:32];
    assign read_max_key = read_data[31:0];

endmodule
