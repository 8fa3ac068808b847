// ----------------------------------------------------------------------------
// smj_csr_host.sv  Register port host for the top testbench
// ----------------------------------------------------------------------------
module smj_csr_host (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    output logic        csr_req,
    input  logic        csr_ack,
    output logic        csr_we,
    output logic [15:0] csr_addr,
    output logic [31:0] csr_wdata,
    input  logic [31:0] csr_rdata
);

    // ------------------------------------------------------------------------
    // Commands from the test sequence
    // ------------------------------------------------------------------------
    int          requested;
    int          completed;
    bit          command_write;
    logic [15:0] command_address;
    logic [31:0] command_data;
    int          command_hold;
    bit          command_withdraw;

    // Outcome of the last access, and the edges at which the host had seen
    // reg_rst_n low when it raised the request
    logic [31:0] read_data;
    bit          acked;
    int          ack_edges;
    int          reset_edges;

    bit          busy;
    int          edges;
    int          low_edges;
    int          draining;
    bit          withdrawn;

    initial begin
        csr_req         = 1'b0;
        csr_we          = 1'b0;
        csr_addr        = '0;
        csr_wdata       = '0;
        requested       = 0;
        completed       = 0;
        command_write   = 1'b0;
        command_address = '0;
        command_data    = '0;
        command_hold    = 0;
        command_withdraw = 1'b0;
        read_data       = '0;
        acked           = 1'b0;
        ack_edges       = 0;
        busy            = 1'b0;
        edges           = 0;
        low_edges       = 0;
        reset_edges     = 0;
        draining        = 0;
        withdrawn       = 1'b0;
    end

    // An access holds csr_req until csr_ack, then lowers it for one cycle. A
    // hold command raises csr_req for command_hold cycles whatever happens.
    // With command_withdraw set, the host drops its request when it sees
    // reg_rst_n low, as a host in the same reset domain does, and then still
    // listens for three edges for an acknowledge that was already on its way.
    always @(posedge reg_clk) begin
        low_edges = reg_rst_n ? 0 : low_edges + 1;
        if (busy) begin
            edges = edges + 1;
            if (csr_ack === 1'b1) begin
                acked     = 1'b1;
                ack_edges = edges;
                read_data = csr_rdata;
            end
            if (draining > 0) begin
                draining = draining - 1;
            end else if (command_withdraw && !reg_rst_n && !acked) begin
                draining   = 3;
                csr_req   <= 1'b0;
                csr_we    <= 1'b0;
            end
            if ((command_hold == 0 && acked) || (command_hold > 0 && edges >= command_hold)
                || (command_hold == 0 && edges >= 100) || (draining == 0 && withdrawn)) begin
                busy       = 1'b0;
                completed  = completed + 1;
                csr_req   <= 1'b0;
                csr_we    <= 1'b0;
                csr_addr  <= '0;
                csr_wdata <= '0;
            end
            withdrawn = (draining > 0);
        end else if (requested != completed) begin
            busy       = 1'b1;
            edges      = 0;
            acked      = 1'b0;
            ack_edges  = 0;
            draining    = 0;
            withdrawn   = 1'b0;
            reset_edges = low_edges;
            csr_req    <= 1'b1;
            csr_we    <= command_write;
            csr_addr  <= command_address;
            csr_wdata <= command_data;
        end
    end

endmodule
