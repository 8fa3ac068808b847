// ----------------------------------------------------------------------------
// smj_credit_fifo.v  Receive FIFO of a credit port
// ----------------------------------------------------------------------------
module smj_credit_fifo #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             port_valid,
    input  wire [WIDTH-1:0] port_data,
    output wire             port_credit,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data,

    output wire             empty
);

    // The depth equals the sender's starting credit, and a credit goes back
    // only when an entry is read, so a write never finds the FIFO full.
    localparam DEPTH = 8;

    reg              capture_valid;
    reg  [WIDTH-1:0] capture_data;
    reg  [2:0]       write_pointer;
    reg  [2:0]       read_pointer;
    reg  [3:0]       count;
    reg              credit;

    wire [WIDTH*DEPTH-1:0] entries;
    wire                   pop;

    // port capture
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= port_valid;
        end
    end

    always @(posedge clk) begin
        capture_data <= port_data;
    end

    // storage
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            smj_clock_gate u_gate (
                .clk       (clk),
                .enable    (capture_valid && write_pointer == slot),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= capture_data;
            end

            assign entries[slot*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // pointers
    assign pop = out_valid && out_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
            credit        <= 1'b0;
        end else begin
            if (capture_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count  <= count + {3'd0, capture_valid} - {3'd0, pop};
            credit <= pop;
        end
    end

    // head and status
    assign out_valid   = count != 4'd0;
    assign out_data    = entries[read_pointer*WIDTH +: WIDTH];
    assign port_credit = credit;
    assign empty       = !capture_valid && count == 4'd0;

endmodule
