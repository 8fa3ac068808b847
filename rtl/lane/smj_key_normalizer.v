// ----------------------------------------------------------------------------
// smj_key_normalizer.v  Order-preserving key normalization stage
// ----------------------------------------------------------------------------
module smj_key_normalizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  key_format,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        in_side,
    input  wire        in_last,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_side,
    output wire        out_last
);

    localparam [1:0] FORMAT_SIGNED = 2'd1;
    localparam [1:0] FORMAT_IEEE   = 2'd2;

    reg         valid;
    reg  [65:0] held;

    wire        load;
    wire        data_clk;
    wire [31:0] key;
    wire        invert_sign;
    wire        invert_rest;
    wire [31:0] normal_key;

    // key mapping
    assign key         = in_data[63:32];
    assign invert_sign = key_format == FORMAT_SIGNED || key_format == FORMAT_IEEE;
    assign invert_rest = key_format == FORMAT_IEEE && key[31];
    assign normal_key  = {key[31] ^ invert_sign, key[30:0] ^ {31{invert_rest}}};

    // pipeline register
    assign in_ready = !valid || out_ready;
    assign load     = in_valid && in_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else if (in_ready) begin
            valid <= in_valid;
        end
    end

    smj_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        held <= {in_side, in_last, normal_key, in_data[31:0]};
    end

    // stage outputs
    assign out_valid = valid;
    assign out_data  = held[63:0];
    assign out_last  = held[64];
    assign out_side  = held[65];

endmodule
