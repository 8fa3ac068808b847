// ----------------------------------------------------------------------------
// smj_scoreboard.sv  Checks run writes and result pairs against the model
// ----------------------------------------------------------------------------
module smj_scoreboard
    import smj_tb_pkg::*;
(
    input  logic         core_clk,

    input  logic         rw_valid,
    input  logic         rw_ready,
    input  logic [31:0]  rw_addr,
    input  logic [255:0] rw_data,
    input  logic         rw_last,

    input  logic         pair_valid,
    input  logic         pair_ready,
    input  logic [255:0] pair_data,
    input  logic [3:0]   pair_keep
);

    // ------------------------------------------------------------------------
    // Expected results of the loaded case
    // ------------------------------------------------------------------------
    logic [63:0] pairs_file  [0:MAX_PAIRS-1];
    logic [63:0] runs_file   [0:MAX_TUPLES-1];
    logic [31:0] slots_file  [0:SLOTS-1];
    logic [31:0] counts      [0:COUNT_FIELDS-1];

    int          expected_count [logic [63:0]];
    int          slot_of        [logic [31:0]];
    logic [31:0] key_of         [logic [31:0]];
    int          group_size     [logic [39:0]];

    int          run_count;
    int          pair_total;
    int          slot_lane   [0:SLOTS-1];
    int          slot_length [0:SLOTS-1];
    int          slot_offset [0:SLOTS-1];

    // ------------------------------------------------------------------------
    // Job state
    // ------------------------------------------------------------------------
    bit          active;
    bit          aborted;
    bit          group_check;
    logic [31:0] base;
    logic [63:0] written [0:SLOTS-1][0:RUN_LENGTH-1];
    int          beats_seen   [0:SLOTS-1];
    int          commit_index [0:SLOTS-1];
    int          commits;
    int          delivered;
    int          errors;
    longint      cycle;

    // Result rate records
    int          history [0:63];
    int          history_index;
    int          history_sum;
    int          peak_pairs;
    longint      window_start_cycle;
    longint      window_end_cycle;
    int          window_start_count;
    int          window_end_count;

    // Group emission records, one per lane
    logic [31:0] last_key   [0:LANES-1];
    int          last_older [0:LANES-1];
    int          last_fresh [0:LANES-1];
    longint      last_cycle [0:LANES-1];
    int          group_pairs;
    int          group_bubbles;

    initial begin
        active      = 1'b0;
        aborted     = 1'b0;
        group_check = 1'b0;
        base        = '0;
        run_count   = 0;
        pair_total  = 0;
        errors      = 0;
        cycle       = 0;
        clear_job();
    end

    function automatic void fail(string text);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("%t scoreboard: %s", $realtime, text);
        end
    endfunction

    task automatic clear_job();
        for (int slot = 0; slot < SLOTS; slot++) begin
            beats_seen[slot]   = 0;
            commit_index[slot] = -1;
        end
        for (int i = 0; i < 64; i++) begin
            history[i] = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            last_key[lane]   = '0;
            last_older[lane] = -1;
            last_fresh[lane] = -1;
            last_cycle[lane] = -10;
        end
        commits            = 0;
        delivered          = 0;
        history_index      = 0;
        history_sum        = 0;
        peak_pairs         = 0;
        window_start_cycle = -1;
        window_end_cycle   = -1;
        window_start_count = 0;
        window_end_count   = 0;
        group_pairs        = 0;
        group_bubbles      = 0;
    endtask

    task automatic load(string name);
        int          offset;
        logic [31:0] ident;
        logic [31:0] key;

        $readmemh({CASE_ROOT, name, "/counts.hex"}, counts);
        run_count  = int'(counts[COUNT_RUNS]);
        pair_total = int'(counts[COUNT_PAIRS]);
        if (pair_total > 0) begin
            $readmemh({CASE_ROOT, name, "/pairs.hex"}, pairs_file);
        end
        if (run_count > 0) begin
            $readmemh({CASE_ROOT, name, "/runs.hex"}, runs_file);
            $readmemh({CASE_ROOT, name, "/slots.hex"}, slots_file);
        end

        expected_count.delete();
        slot_of.delete();
        key_of.delete();
        group_size.delete();
        for (int i = 0; i < pair_total; i++) begin
            if (expected_count.exists(pairs_file[i])) begin
                expected_count[pairs_file[i]] = expected_count[pairs_file[i]] + 1;
            end else begin
                expected_count[pairs_file[i]] = 1;
            end
        end

        offset = 0;
        for (int slot = 0; slot < run_count; slot++) begin
            slot_length[slot] = int'(slots_file[slot][15:0]);
            slot_lane[slot]   = int'(slots_file[slot][17:16]);
            slot_offset[slot] = offset;
            for (int i = 0; i < slot_length[slot]; i++) begin
                key   = runs_file[offset + i][63:32];
                ident = runs_file[offset + i][31:0];
                slot_of[ident] = slot;
                key_of[ident]  = key;
                if (group_size.exists({slot[7:0], key})) begin
                    group_size[{slot[7:0], key}] = group_size[{slot[7:0], key}] + 1;
                end else begin
                    group_size[{slot[7:0], key}] = 1;
                end
            end
            offset = offset + slot_length[slot];
        end
    endtask

    task automatic begin_job(logic [31:0] run_base);
        base    = run_base;
        active  = 1'b1;
        aborted = 1'b0;
        clear_job();
    endtask

    // Pairs of an aborted job may still leave until the next job begins, and
    // must then be a part of the expected result.
    task automatic abort_job();
        aborted = 1'b1;
    endtask

    // Every expected pair delivered and every run committed
    task automatic finish();
        int missing;
        missing = 0;
        foreach (expected_count[pair]) begin
            if (expected_count[pair] != 0) begin
                if (missing < 5) begin
                    fail($sformatf("pair %h missing", pair));
                end
                missing = missing + expected_count[pair];
            end
        end
        if (missing > 0) begin
            fail($sformatf("%0d of %0d pairs missing", missing, pair_total));
        end
        if (commits != run_count) begin
            fail($sformatf("%0d runs committed, %0d expected", commits, run_count));
        end
    endtask

    // ------------------------------------------------------------------------
    // Run contents
    // ------------------------------------------------------------------------
    task automatic check_run(int slot);
        logic [63:0] seen [$];
        int          length;
        length = slot_length[slot];
        for (int i = 0; i < length; i++) begin
            if (i > 0 && written[slot][i][63:32] < written[slot][i - 1][63:32]) begin
                fail($sformatf("run in slot %0d is not sorted at tuple %0d", slot, i));
                return;
            end
            seen.push_back(written[slot][i]);
        end
        seen.sort();
        for (int i = 0; i < length; i++) begin
            if (seen[i] !== runs_file[slot_offset[slot] + i]) begin
                fail($sformatf("run in slot %0d holds %h where the model has %h", slot, seen[i],
                               runs_file[slot_offset[slot] + i]));
                return;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------------
    always @(posedge core_clk) begin
        logic [31:0] offset;
        int          slot;
        int          beat;
        int          index;
        int          taken;
        bit          last_expected;
        logic [63:0] pair;
        logic [31:0] s_id;
        logic [31:0] r_id;
        int          s_slot;
        int          r_slot;
        int          fresh;
        int          older;

        cycle = cycle + 1;
        taken = 0;

        // Run write beat
        if (rw_valid && rw_ready) begin
            offset = rw_addr - base;
            slot   = int'(offset / SLOT_BYTES);
            beat   = int'((offset % SLOT_BYTES) / BEAT_BYTES);
            if (!active) begin
                fail($sformatf("run write to %h with no job", rw_addr));
            end else if (offset >= SLOTS * SLOT_BYTES || offset[4:0] != 5'd0) begin
                fail($sformatf("run write to %h, outside the slots at %h", rw_addr, base));
            end else if (slot >= run_count) begin
                if (!aborted) begin
                    fail($sformatf("run write to slot %0d, the job has %0d runs", slot, run_count));
                end
            end else if (commit_index[slot] >= 0) begin
                fail($sformatf("run write to slot %0d after its run committed", slot));
            end else if (beat != beats_seen[slot]) begin
                fail($sformatf("run write of beat %0d of slot %0d, beat %0d expected", beat, slot, beats_seen[slot]));
            end else begin
                for (int t = 0; t < 4; t++) begin
                    index = beat * 4 + t;
                    if (index < slot_length[slot]) begin
                        written[slot][index] = rw_data[64 * t +: 64];
                    end
                end
                beats_seen[slot] = beats_seen[slot] + 1;
                last_expected    = (beat == (slot_length[slot] + 3) / 4 - 1);
                if (rw_last != last_expected) begin
                    fail($sformatf("run in slot %0d: last flag %0d on beat %0d of %0d", slot, rw_last, beat,
                                   (slot_length[slot] + 3) / 4));
                end
                if (rw_last) begin
                    if (!aborted) begin
                        check_run(slot);
                    end
                    commit_index[slot] = commits;
                    commits            = commits + 1;
                end
            end
        end

        // Result beat
        if (pair_valid && pair_ready) begin
            if (pair_keep == 4'd0) begin
                fail("result beat with no pair");
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (pair_keep[lane]) begin
                    pair  = pair_data[64 * lane +: 64];
                    s_id  = pair[63:32];
                    r_id  = pair[31:0];
                    taken = taken + 1;
                    if (!active) begin
                        fail($sformatf("pair %h with no job", pair));
                    end else if (!expected_count.exists(pair) || expected_count[pair] == 0) begin
                        fail($sformatf("pair %h in slot %0d is not expected or came twice", pair, lane));
                    end else begin
                        expected_count[pair] = expected_count[pair] - 1;
                        delivered            = delivered + 1;
                        s_slot               = slot_of[s_id];
                        r_slot               = slot_of[r_id];
                        if (commit_index[s_slot] < 0 || commit_index[r_slot] < 0) begin
                            fail($sformatf("pair %h before both its runs committed", pair));
                        end else begin
                            fresh = (commit_index[s_slot] > commit_index[r_slot]) ? s_slot : r_slot;
                            older = (fresh == s_slot) ? r_slot : s_slot;
                            if (slot_lane[fresh] != lane) begin
                                fail($sformatf("pair %h in slot %0d, its fresher run is of lane %0d", pair, lane,
                                               slot_lane[fresh]));
                            end
                            // One pair per cycle inside a group that fits the group buffer
                            if (group_check && group_size[{older[7:0], key_of[r_id]}] <= GROUP_DEPTH) begin
                                if (last_key[lane] == key_of[r_id] && last_older[lane] == older
                                    && last_fresh[lane] == fresh) begin
                                    group_pairs = group_pairs + 1;
                                    if (last_cycle[lane] != cycle - 1) begin
                                        group_bubbles = group_bubbles + 1;
                                        if (group_bubbles <= 5) begin
                                            $display("%t scoreboard: lane %0d left %0d idle cycles inside a group of key %h",
                                                     $realtime, lane, cycle - last_cycle[lane] - 1, key_of[r_id]);
                                        end
                                    end
                                end
                            end
                            last_key[lane]   = key_of[r_id];
                            last_older[lane] = older;
                            last_fresh[lane] = fresh;
                            last_cycle[lane] = cycle;
                        end
                    end
                end
            end
        end

        // Pairs in the last 64 cycles, and the middle three quarters of the job
        history_sum            = history_sum + taken - history[history_index];
        history[history_index] = taken;
        history_index          = (history_index + 1) % 64;
        if (history_sum > peak_pairs) begin
            peak_pairs = history_sum;
        end
        if (window_start_cycle < 0 && pair_total > 0 && delivered * 8 >= pair_total) begin
            window_start_cycle = cycle;
            window_start_count = delivered;
        end
        if (window_end_cycle < 0 && pair_total > 0 && delivered * 8 >= pair_total * 7) begin
            window_end_cycle = cycle;
            window_end_count = delivered;
        end
    end

endmodule
