// ----------------------------------------------------------------------------
// smj_tb_pkg.sv  Constants and functions of the top testbench
// ----------------------------------------------------------------------------
package smj_tb_pkg;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    localparam logic [15:0] REG_ID       = 16'h0000;
    localparam logic [15:0] REG_CTRL     = 16'h0004;
    localparam logic [15:0] REG_RUN_BASE = 16'h0008;
    localparam logic [15:0] REG_STATUS   = 16'h000C;
    localparam logic [15:0] REG_JOB      = 16'h0010;
    localparam logic [15:0] REG_TUPLES   = 16'h0014;
    localparam logic [15:0] REG_PAIRS    = 16'h0018;
    localparam logic [15:0] REG_RUNS     = 16'h001C;
    localparam logic [15:0] REG_LOOP_MAX = 16'h0020;

    localparam logic [31:0] ENGINE_ID    = 32'h534D_4A01;

    localparam int STATUS_BUSY          = 0;
    localparam int STATUS_DONE          = 1;
    localparam int STATUS_ABORTED       = 2;
    localparam int STATUS_OVERFLOW      = 3;
    localparam int STATUS_START_PENDING = 4;

    // ------------------------------------------------------------------------
    // Engine and fabric
    // ------------------------------------------------------------------------
    localparam int LANES            = 4;
    localparam int SLOTS            = 256;
    localparam int RUN_LENGTH       = 256;
    localparam int GROUP_DEPTH      = 8;
    localparam int SLOT_BYTES       = 2048;
    localparam int BEAT_BYTES       = 32;
    localparam int RESPONSE_BUFFER  = 5;
    localparam int READ_LATENCY_MAX = 12;
    localparam int LOOP_BOUND       = 7;
    localparam int SNAPSHOT_AGE     = 16;
    localparam int BACKLOG_STALL    = 200;

    // Edges at which a handshake output may still be high after its reset pin
    // is sampled low: two synchronizer stages and the output register.
    localparam int RESET_GRACE      = 3;
    // Edges after release at which the outputs must still be low
    localparam int RELEASE_HOLD     = 2;
    localparam int RSP_READY_EDGES  = 8;
    localparam int XCHECK_EDGES     = 8;

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    localparam string CASE_ROOT = "tests/cases/";

    localparam int MAX_BEATS  = 4096;
    localparam int MAX_PAIRS  = 32768;
    localparam int MAX_TUPLES = 16384;

    localparam int COUNT_BEATS        = 0;
    localparam int COUNT_PAIRS        = 1;
    localparam int COUNT_TUPLES       = 2;
    localparam int COUNT_RUNS         = 3;
    localparam int COUNT_OVERFLOW     = 4;
    localparam int COUNT_KEY_FORMAT   = 5;
    localparam int COUNT_GAP_BEAT     = 6;
    localparam int COUNT_GAP_CYCLES   = 7;
    localparam int COUNT_WINDOW_FIRST = 8;
    localparam int COUNT_WINDOW_LAST  = 9;
    localparam int COUNT_FIELDS       = 10;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // Each agent keeps its own generator, so that a run repeats exactly in
    // every simulator whatever the simulator does with $urandom.
    function automatic logic [31:0] next_random(logic [31:0] state);
        logic [31:0] value;
        value = (state == 32'd0) ? 32'h1234_5678 : state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // True with a chance of percent in 100
    function automatic bit chance(logic [31:0] state, int percent);
        return (state % 100) < percent;
    endfunction

endpackage
