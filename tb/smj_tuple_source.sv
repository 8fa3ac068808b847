// ----------------------------------------------------------------------------
// smj_tuple_source.sv  Ingest beat source for the top testbench
// ----------------------------------------------------------------------------
module smj_tuple_source
    import smj_tb_pkg::*;
(
    input  logic         core_clk,
    input  logic         tin_ready,
    output logic         tin_valid,
    output logic [255:0] tin_data,
    output logic [3:0]   tin_keep,
    output logic         tin_side,
    output logic         tin_last
);

    // ------------------------------------------------------------------------
    // Case and controls
    // ------------------------------------------------------------------------
    logic [263:0] beats  [0:MAX_BEATS-1];
    logic [31:0]  counts [0:COUNT_FIELDS-1];

    int          beat_count;
    int          gap_beat;
    int          gap_cycles;
    int          gap_percent;
    logic [31:0] random_state;

    bit          start_request;
    bit          flush_request;
    bit          running;
    bit          done;

    // ------------------------------------------------------------------------
    // State and records
    // ------------------------------------------------------------------------
    int          next_beat;
    int          pause;
    bit          pause_taken;
    longint      tuples_sent;
    int          beats_sent;
    int          history [0:63];
    int          history_index;
    int          history_sum;
    int          peak_tuples;

    initial begin
        tin_valid     = 1'b0;
        tin_data      = '0;
        tin_keep      = '0;
        tin_side      = 1'b0;
        tin_last      = 1'b0;
        beat_count    = 0;
        gap_beat      = 0;
        gap_cycles    = 0;
        gap_percent   = 0;
        random_state  = 32'h0BEA_7001;
        start_request = 1'b0;
        flush_request = 1'b0;
        running       = 1'b0;
        done          = 1'b0;
        next_beat     = 0;
        pause         = 0;
        pause_taken   = 1'b0;
        tuples_sent   = 0;
        beats_sent    = 0;
        clear_records();
    end

    task automatic clear_records();
        for (int i = 0; i < 64; i++) begin
            history[i] = 0;
        end
        history_index = 0;
        history_sum   = 0;
        peak_tuples   = 0;
    endtask

    task automatic load(string name);
        $readmemh({CASE_ROOT, name, "/beats.hex"}, beats);
        $readmemh({CASE_ROOT, name, "/counts.hex"}, counts);
        beat_count = int'(counts[COUNT_BEATS]);
        gap_beat   = int'(counts[COUNT_GAP_BEAT]);
        gap_cycles = int'(counts[COUNT_GAP_CYCLES]);
    endtask

    // Present the loaded case from its first beat at the next edge
    task automatic start();
        start_request = 1'b1;
        flush_request = 1'b0;
    endtask

    // Withdraw the beat on the port, as the host does when its job is aborted
    task automatic flush();
        flush_request = 1'b1;
        start_request = 1'b0;
    endtask

    function automatic int kept(logic [3:0] keep);
        return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
    endfunction

    // ------------------------------------------------------------------------
    // Source
    // ------------------------------------------------------------------------
    always @(posedge core_clk) begin
        int accepted;

        random_state = next_random(random_state);
        accepted     = 0;

        // Transfer
        if (tin_valid && tin_ready) begin
            accepted    = kept(tin_keep);
            tuples_sent = tuples_sent + accepted;
            beats_sent  = beats_sent + 1;
            if (tin_last) begin
                done    = 1'b1;
                running = 1'b0;
            end
        end

        // Tuples in the last 64 cycles
        history_sum            = history_sum + accepted - history[history_index];
        history[history_index] = accepted;
        history_index          = (history_index + 1) % 64;
        if (history_sum > peak_tuples) begin
            peak_tuples = history_sum;
        end

        // Drive
        if (flush_request) begin
            flush_request = 1'b0;
            running       = 1'b0;
            tin_valid    <= 1'b0;
        end else if (start_request) begin
            start_request = 1'b0;
            running       = 1'b1;
            done          = 1'b0;
            next_beat     = 0;
            pause         = 0;
            pause_taken   = 1'b0;
            beats_sent    = 0;
            tuples_sent   = 0;
            clear_records();
            tin_valid    <= 1'b0;
        end else if (tin_valid && !tin_ready) begin
            // hold the beat
        end else if (running && next_beat < beat_count) begin
            if (next_beat == gap_beat && gap_beat != 0 && !pause_taken) begin
                pause_taken = 1'b1;
                pause       = gap_cycles;
            end
            if (pause > 0) begin
                pause      = pause - 1;
                tin_valid <= 1'b0;
            end else if (chance(random_state, gap_percent)) begin
                tin_valid <= 1'b0;
            end else begin
                tin_valid <= 1'b1;
                tin_last  <= beats[next_beat][261];
                tin_side  <= beats[next_beat][260];
                tin_keep  <= beats[next_beat][259:256];
                tin_data  <= beats[next_beat][255:0];
                next_beat  = next_beat + 1;
            end
        end else begin
            tin_valid <= 1'b0;
        end
    end

endmodule
