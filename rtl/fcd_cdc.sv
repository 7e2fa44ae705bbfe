// =============================================================================
// fcd_cdc.sv    Command, status and result crossing between clocks
// =============================================================================

module fcd_cdc (
    input  logic        clk_fab,
    input  logic        rst_fab_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_mode,

    // Fabric side
    input  logic        cmd_issue,
    input  logic        cmd_flush,
    output logic        cmd_done,
    output logic        cmd_ok,
    input  logic        reg_mode,
    input  logic [8:0]  reg_k,
    input  logic [9:0]  reg_num_rx,
    input  logic [7:0]  reg_sym_beats,
    input  logic [15:0] reg_repair_first,
    input  logic [9:0]  reg_repair_count,
    input  logic [6:0]  reg_limit,
    output logic        core_in_reset,
    output logic        core_busy,
    output logic        core_error,
    output logic        core_paused,
    output logic        core_flushing,
    output logic [3:0]  result_error_code,
    output logic [6:0]  result_inact_count,
    output logic [10:0] result_sched_words,
    output logic [31:0] result_op_trace,
    output logic [31:0] result_block_cycles,

    // Core side
    output logic        cmd_start,
    output logic        cmd_flush_done,
    input  logic        cmd_reply,
    input  logic        cmd_accepted,
    output logic        cmd_mode,
    output logic [8:0]  cmd_k,
    output logic [9:0]  cmd_num_rx,
    output logic [7:0]  cmd_sym_beats,
    output logic [15:0] cmd_repair_first,
    output logic [9:0]  cmd_repair_count,
    output logic [6:0]  cmd_limit,
    input  logic        busy,
    input  logic        error,
    input  logic        paused,
    input  logic        flushing,
    input  logic [3:0]  error_code,
    input  logic [6:0]  inact_count,
    input  logic [10:0] sched_words,
    input  logic [31:0] op_trace,
    input  logic [31:0] block_cycles
);

    // -------------------------------------------------------------------------
    // Fabric side: synchronizers
    // -------------------------------------------------------------------------

    // Each reset must be held for at least 55 ns (four clk_fab periods). The
    // other domain takes up to one period to sample it, two edges in its
    // synchronizer and one edge to clear its half of the handshakes. For the
    // core reset this has to end before the core request synchronizer samples
    // again, two core edges after release (4 x 13.333 - 2 x 8.474 = 36.4 ns).
    // For the fabric reset the core must clear its acknowledge and request
    // state before the fabric samples them again (3 x 8.474 = 25.4 ns).

    logic core_reset_n_sync;
    logic core_reset_n_delay;
    logic busy_sync;
    logic error_sync;
    logic paused_sync;
    logic flushing_sync;
    logic acknowledge;
    logic acknowledge_sync;
    logic acknowledge_delay;

    fcd_sync u_core_reset_sync (
        .clk      (clk_fab),
        .rst_n    (rst_fab_n),
        .data_in  (rst_core_n),
        .data_out (core_reset_n_sync)
    );

    fcd_sync u_busy_sync (
        .clk      (clk_fab),
        .rst_n    (rst_fab_n),
        .data_in  (busy),
        .data_out (busy_sync)
    );

    fcd_sync u_error_sync (
        .clk      (clk_fab),
        .rst_n    (rst_fab_n),
        .data_in  (error),
        .data_out (error_sync)
    );

    fcd_sync u_paused_sync (
        .clk      (clk_fab),
        .rst_n    (rst_fab_n),
        .data_in  (paused),
        .data_out (paused_sync)
    );

    fcd_sync u_flushing_sync (
        .clk      (clk_fab),
        .rst_n    (rst_fab_n),
        .data_in  (flushing),
        .data_out (flushing_sync)
    );

    fcd_sync u_acknowledge_sync (
        .clk      (clk_fab),
        .rst_n    (rst_fab_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // Levels and the acknowledge take one stage more than the core reset, so
    // a core reset is seen no later than the edges it causes. The core reset
    // is also released one stage late, which holds off the fabric side for
    // three cycles after its own reset until every synchronizer has refilled.
    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            core_reset_n_delay <= 1'b0;
            core_busy          <= 1'b0;
            core_error         <= 1'b0;
            core_paused        <= 1'b0;
            core_flushing      <= 1'b0;
            acknowledge_delay  <= 1'b0;
        end else begin
            core_reset_n_delay <= core_reset_n_sync;
            core_busy          <= busy_sync;
            core_error         <= error_sync;
            core_paused        <= paused_sync;
            core_flushing      <= flushing_sync;
            acknowledge_delay  <= acknowledge_sync;
        end
    end

    assign core_in_reset = ~(core_reset_n_sync & core_reset_n_delay);

    // -------------------------------------------------------------------------
    // Fabric side: reset seen by the core
    // -------------------------------------------------------------------------

    // The core samples this flop and not the port, so the crossing starts at
    // a clk_fab register instead of behind the bus reset's input delay and
    // its buffer tree. The assertion still reaches the core at once.
    logic fab_reset_n;

    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            fab_reset_n <= 1'b0;
        end else begin
            fab_reset_n <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Fabric side: command request
    // -------------------------------------------------------------------------

    logic request;
    logic command_pending;
    logic verdict;
    logic payload_clk;
    logic payload_flush;

    // The fabric half of the handshake is cleared while the core is in reset.
    // A command issued or waiting then ends with ERROR.
    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            request         <= 1'b0;
            command_pending <= 1'b0;
            cmd_done        <= 1'b0;
            cmd_ok          <= 1'b0;
        end else begin
            cmd_done <= 1'b0;
            if (core_in_reset) begin
                request         <= 1'b0;
                command_pending <= 1'b0;
                cmd_done        <= cmd_issue | command_pending;
                cmd_ok          <= 1'b0;
            end else if (cmd_issue) begin
                request         <= ~request;
                command_pending <= 1'b1;
            end else if (command_pending & (acknowledge_delay == request)) begin
                command_pending <= 1'b0;
                cmd_done        <= 1'b1;
                cmd_ok          <= verdict;
            end
        end
    end

    fcd_clock_gate u_payload_gate (
        .clk         (clk_fab),
        .enable      (cmd_issue),
        .test_enable (scan_mode),
        .gated_clk   (payload_clk)
    );

    // Payload without reset, so that a fabric reset cannot change it while
    // the core samples it
    always_ff @(posedge payload_clk) begin
        payload_flush    <= cmd_flush;
        cmd_mode         <= reg_mode;
        cmd_k            <= reg_k;
        cmd_num_rx       <= reg_num_rx;
        cmd_sym_beats    <= reg_sym_beats;
        cmd_repair_first <= reg_repair_first;
        cmd_repair_count <= reg_repair_count;
        cmd_limit        <= reg_limit;
    end

    // -------------------------------------------------------------------------
    // Fabric side: result capture
    // -------------------------------------------------------------------------

    logic blocked;
    logic blocked_delay;
    logic capture;
    logic result_clk;

    // The core changes its results only while busy or just after its reset,
    // and a command is outstanding before busy is seen. The results are
    // taken once, in the cycle after all three have cleared.
    assign blocked = core_in_reset | core_busy | command_pending;
    assign capture = blocked_delay & ~blocked;

    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            blocked_delay <= 1'b1;
        end else begin
            blocked_delay <= blocked;
        end
    end

    fcd_clock_gate u_result_gate (
        .clk         (clk_fab),
        .enable      (capture),
        .test_enable (scan_mode),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            result_error_code   <= 4'd0;
            result_inact_count  <= 7'd0;
            result_sched_words  <= 11'd0;
            result_op_trace     <= 32'd0;
            result_block_cycles <= 32'd0;
        end else begin
            result_error_code   <= error_code;
            result_inact_count  <= inact_count;
            result_sched_words  <= sched_words;
            result_op_trace     <= op_trace;
            result_block_cycles <= block_cycles;
        end
    end

    // -------------------------------------------------------------------------
    // Core side: request and acknowledge
    // -------------------------------------------------------------------------

    logic       request_sync;
    logic       request_delay;
    logic       request_seen;
    logic       fab_reset_n_sync;
    logic       fab_in_reset;
    logic       command_event;
    logic       reply_wanted;
    logic       reply_taken;
    logic [2:0] reply_delay;

    fcd_sync u_request_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    fcd_sync u_fab_reset_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (fab_reset_n),
        .data_out (fab_reset_n_sync)
    );

    assign fab_in_reset   = ~fab_reset_n_sync;
    assign command_event  = (request_delay != request_seen) & ~fab_in_reset;
    assign cmd_start      = command_event & ~payload_flush;
    assign cmd_flush_done = command_event & payload_flush;
    assign reply_taken    = cmd_reply & reply_wanted & ~fab_in_reset;

    // The acknowledge follows the reply by three cycles, so the fabric sees
    // the level changes of an accepted command (BUSY set, FLUSHING cleared)
    // no later than the acknowledge.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_delay <= 1'b0;
            request_seen  <= 1'b0;
            reply_wanted  <= 1'b0;
            reply_delay   <= 3'd0;
            acknowledge   <= 1'b0;
        end else begin
            request_delay <= request_sync;
            if (fab_in_reset) begin
                request_seen <= 1'b0;
                reply_wanted <= 1'b0;
                reply_delay  <= 3'd0;
                acknowledge  <= 1'b0;
            end else begin
                if (command_event) begin
                    request_seen <= request_delay;
                    reply_wanted <= 1'b1;
                end else if (cmd_reply) begin
                    reply_wanted <= 1'b0;
                end
                reply_delay <= {reply_delay[1:0], reply_taken};
                if (reply_delay[2]) begin
                    acknowledge <= request_seen;
                end
            end
        end
    end

    // Verdict without reset, read by the fabric under the acknowledge
    always_ff @(posedge clk_core) begin
        if (reply_taken) begin
            verdict <= cmd_accepted;
        end
    end

endmodule
