// ----------------------------------------------------------------------------
// smj_fabric_model.sv  Memory fabric model for run writes and reads
// ----------------------------------------------------------------------------
module smj_fabric_model
    import smj_tb_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         rw_valid,
    output logic         rw_ready,
    input  logic [31:0]  rw_addr,
    input  logic [255:0] rw_data,
    input  logic         rw_last,

    input  logic         rr_req_valid,
    output logic         rr_req_ready,
    input  logic [31:0]  rr_req_addr,
    input  logic [6:0]   rr_req_beats,
    input  logic [5:0]   rr_req_tag,

    output logic         rr_rsp_valid,
    input  logic         rr_rsp_ready,
    output logic [255:0] rr_rsp_data,
    output logic [5:0]   rr_rsp_tag,
    output logic         rr_rsp_last
);

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    int          write_ready_percent;
    bit          armed;
    int          request_ready_percent;
    int          latency_min;
    int          latency_max;
    int          fixed_latency;
    int          gap_percent;
    bit          hold_stale;
    logic [3:0]  job_number;
    logic [3:0]  job_earlier;
    bit          renumbered;
    int          epoch;
    logic [31:0] random_state;
    int          buffer_beats;

    // ------------------------------------------------------------------------
    // Memory and response queue
    // ------------------------------------------------------------------------
    typedef struct {
        logic [255:0] data;
        logic [5:0]   tag;
        bit           last;
        bit           first;
        bit           held;
        bit           run_end;
        bit           fixed;
        int           epoch;
        longint       earliest;
        longint       deadline;
    } response_t;

    logic [255:0] memory [int unsigned];
    int           written_epoch [int unsigned];
    bit           written_last [int unsigned];
    response_t    queue [$];
    int           outstanding [0:LANES-1];

    longint       cycle;
    int           errors;
    int           requests;
    int           stale_after_request;
    int           stale_taken;
    bit           stale_waiting;
    bit           reset_seen;
    int           write_beats;
    int           read_beats;
    int           late_cycles;

    // Older run streams per lane, from the first to the last beat of a fetch
    bit           streaming    [0:LANES-1];
    longint       stream_start [0:LANES-1];
    int           stream_beats [0:LANES-1];
    int           fetches      [0:LANES-1];
    longint       fetch_beats  [0:LANES-1];
    longint       fetch_cycles [0:LANES-1];

    initial begin
        rw_ready              = 1'b0;
        rr_req_ready          = 1'b0;
        armed                 = 1'b0;
        rr_rsp_valid          = 1'b0;
        rr_rsp_data           = '0;
        rr_rsp_tag            = '0;
        rr_rsp_last           = 1'b0;
        write_ready_percent   = 100;
        request_ready_percent = 100;
        latency_min           = 1;
        latency_max           = 1;
        fixed_latency         = 0;
        gap_percent           = 0;
        hold_stale            = 1'b0;
        job_number            = '0;
        job_earlier           = '0;
        renumbered            = 1'b0;
        epoch                 = 0;
        random_state          = 32'hFAB0_0001;
        cycle                 = 0;
        errors                = 0;
        requests              = 0;
        stale_after_request   = 0;
        stale_taken           = 0;
        stale_waiting         = 1'b0;
        reset_seen            = 1'b0;
        write_beats           = 0;
        read_beats            = 0;
        late_cycles           = 0;
        buffer_beats          = RESPONSE_BUFFER;
        for (int lane = 0; lane < LANES; lane++) begin
            outstanding[lane] = 0;
        end
        clear_streams();
    end

    task automatic clear_streams();
        for (int lane = 0; lane < LANES; lane++) begin
            streaming[lane]    = 1'b0;
            stream_start[lane] = 0;
            stream_beats[lane] = 0;
            fetches[lane]      = 0;
            fetch_beats[lane]  = 0;
            fetch_cycles[lane] = 0;
        end
    endtask

    // A new job: reads may only touch beats that this job wrote
    task automatic begin_job(logic [3:0] number);
        job_number          = number;
        renumbered          = 1'b0;
        epoch               = epoch + 1;
        requests            = 0;
        stale_taken         = 0;
        stale_after_request = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            outstanding[lane] = 0;
        end
        clear_streams();
    endtask

    // The job counter cleared in mid-job: the running job owns the tags of
    // its old number and of the new one until the next job begins.
    task automatic renumber(logic [3:0] number);
        job_earlier = job_number;
        job_number  = number;
        renumbered  = 1'b1;
    endtask

    function automatic bit own_job(logic [3:0] number);
        return number == job_number || (renumbered && number == job_earlier);
    endfunction

    // Requests of the running job whose first beat has not been taken
    function automatic int unanswered();
        int count;
        count = 0;
        foreach (queue[i]) begin
            if (queue[i].first && queue[i].epoch == epoch) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    function automatic void fail(string text);
        errors = errors + 1;
        $display("%t fabric: %s", $realtime, text);
    endfunction

    function automatic int next_in(int low, int high);
        random_state = next_random(random_state);
        if (high <= low) begin
            return low;
        end
        return low + int'(random_state % (high - low + 1));
    endfunction

    // A lane streams an older run from the first beat of a fetch to the beat
    // that the run's last write left, both cycles included. The window thus
    // leaves out the first request's latency.
    function automatic void stream_beat(int lane, bit run_end);
        if (!streaming[lane]) begin
            streaming[lane]    = 1'b1;
            stream_start[lane] = cycle;
            stream_beats[lane] = 0;
        end
        stream_beats[lane] = stream_beats[lane] + 1;
        if (run_end) begin
            streaming[lane]    = 1'b0;
            fetches[lane]      = fetches[lane] + 1;
            fetch_beats[lane]  = fetch_beats[lane] + stream_beats[lane];
            fetch_cycles[lane] = fetch_cycles[lane] + (cycle - stream_start[lane] + 1);
        end
    endfunction

    // Tuples per cycle over a lane's fetches, four to a beat
    function automatic real stream_rate(int lane);
        if (fetch_cycles[lane] == 0) begin
            return 0.0;
        end
        return 4.0 * real'(fetch_beats[lane]) / real'(fetch_cycles[lane]);
    endfunction

    // Slack of the queue's most urgent request if the next beat is delayed.
    // A beat of fixed latency keeps its own time, so the scan ends there.
    function automatic longint slack();
        longint best;
        int     ahead;
        best  = 1 << 30;
        ahead = 0;
        foreach (queue[i]) begin
            if (queue[i].fixed) begin
                break;
            end
            if (queue[i].first && !queue[i].held) begin
                if (queue[i].deadline - cycle - ahead < best) begin
                    best = queue[i].deadline - cycle - ahead;
                end
            end
            ahead = ahead + 1;
        end
        return best;
    endfunction

    // ------------------------------------------------------------------------
    // Fabric
    // ------------------------------------------------------------------------
    always @(posedge core_clk) begin
        response_t   item;
        int unsigned word;
        int          lane;
        int          latency;
        bit          send;
        bit          current;

        cycle        = cycle + 1;
        random_state = next_random(random_state);

        // Run write
        if (rw_valid && rw_ready) begin
            word                = rw_addr >> 5;
            memory[word]        = rw_data;
            written_epoch[word] = epoch;
            written_last[word]  = rw_last;
            write_beats         = write_beats + 1;
            if (rw_addr[4:0] != 5'd0) begin
                fail($sformatf("write address %h is not beat aligned", rw_addr));
            end
        end

        // Responses owed to a job that a core reset ended are held back
        // until the next job's first request, so that they arrive after it.
        if (!core_rst_n) begin
            reset_seen = 1'b1;
        end
        if (hold_stale && reset_seen && core_rst_n) begin
            reset_seen = 1'b0;
            foreach (queue[i]) begin
                queue[i].held = 1'b1;
            end
            stale_waiting = (queue.size() > 0);
        end

        // Read response transfer. A beat owed to an earlier job may carry the
        // running job's tag, after a power-on reset or once the job number
        // comes round, so the beat's own job decides.
        if (rr_rsp_valid && rr_rsp_ready) begin
            lane    = int'(rr_rsp_tag[1:0]);
            current = own_job(rr_rsp_tag[5:2]) && queue[0].epoch == epoch;
            if (current && outstanding[lane] > 0) begin
                outstanding[lane] = outstanding[lane] - 1;
            end
            if (queue[0].epoch != epoch) begin
                stale_taken = stale_taken + 1;
                if (requests > 0) begin
                    stale_after_request = stale_after_request + 1;
                end
            end
            if (current) begin
                stream_beat(lane, queue[0].run_end);
            end
            read_beats = read_beats + 1;
            void'(queue.pop_front());
        end

        // Read request
        if (rr_req_valid && rr_req_ready) begin
            lane    = int'(rr_req_tag[1:0]);
            latency = next_in(latency_min, latency_max);
            requests = requests + 1;
            if (!own_job(rr_req_tag[5:2])) begin
                fail($sformatf("read tag %h does not carry job %0d", rr_req_tag, job_number));
            end
            if (rr_req_beats < 7'd1 || rr_req_beats > 7'd64) begin
                fail($sformatf("read of %0d beats", rr_req_beats));
            end
            if (rr_req_addr[4:0] != 5'd0) begin
                fail($sformatf("read address %h is not beat aligned", rr_req_addr));
            end
            if (outstanding[lane] + int'(rr_req_beats) > buffer_beats) begin
                fail($sformatf("lane %0d asks for %0d beats with %0d outstanding", lane, rr_req_beats,
                               outstanding[lane]));
            end
            outstanding[lane] = outstanding[lane] + int'(rr_req_beats);
            for (int beat = 0; beat < int'(rr_req_beats); beat++) begin
                word = (rr_req_addr >> 5) + beat;
                if (!written_epoch.exists(word) || written_epoch[word] != epoch) begin
                    fail($sformatf("read of address %h, which this job has not written", word << 5));
                    item.data = {8{32'hDEAD_BEEF}};
                end else begin
                    item.data = memory[word];
                end
                item.run_end  = written_last.exists(word) && written_last[word];
                item.tag      = rr_req_tag;
                item.last     = (beat == int'(rr_req_beats) - 1);
                item.first    = (beat == 0);
                item.held     = 1'b0;
                item.fixed    = (fixed_latency > 0);
                item.epoch    = epoch;
                item.earliest = cycle + (item.fixed ? fixed_latency : latency);
                item.deadline = item.fixed ? item.earliest : cycle + READ_LATENCY_MAX;
                queue.push_back(item);
            end
            if (stale_waiting) begin
                foreach (queue[i]) begin
                    queue[i].held = 1'b0;
                end
            end
        end

        // Present the next response beat. A beat on the port is held until
        // it is taken.
        if (!(rr_rsp_valid && !rr_rsp_ready)) begin
            send = 1'b0;
            if (queue.size() > 0 && !queue[0].held) begin
                if (queue[0].fixed) begin
                    send = !queue[0].first || queue[0].earliest <= cycle;
                end else if (slack() <= 1) begin
                    send = 1'b1;
                end else if (!queue[0].first || queue[0].earliest <= cycle) begin
                    send = !chance(random_state, gap_percent);
                end
                if (slack() < 1) begin
                    late_cycles = late_cycles + 1;
                end
            end
            rr_rsp_valid <= send;
            if (send) begin
                rr_rsp_data <= queue[0].data;
                rr_rsp_tag  <= queue[0].tag;
                rr_rsp_last <= queue[0].last;
            end
        end

        // Readiness
        random_state  = next_random(random_state);
        rw_ready     <= armed && !chance(random_state, 100 - write_ready_percent);
        random_state  = next_random(random_state);
        rr_req_ready <= armed && !chance(random_state, 100 - request_ready_percent);
    end

endmodule
