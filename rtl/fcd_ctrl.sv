// =============================================================================
// fcd_ctrl.sv    Block sequencer over passes, errors and flushing
// =============================================================================

module fcd_ctrl #(
    parameter int NUM_BANKS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Commands from the crossing
    input  logic        cmd_start,
    input  logic        cmd_flush_done,
    output logic        cmd_reply,
    output logic        cmd_accepted,
    input  logic        cmd_mode,
    input  logic [8:0]  cmd_k,
    input  logic [9:0]  cmd_num_rx,
    input  logic [7:0]  cmd_sym_beats,
    input  logic [15:0] cmd_repair_first,
    input  logic [9:0]  cmd_repair_count,
    input  logic [6:0]  cmd_limit,

    // State and results to the crossing
    output logic        busy,
    output logic        error,
    output logic        paused,
    output logic        flushing,
    output logic [3:0]  error_code,
    output logic [6:0]  result_inact_count,
    output logic [10:0] result_sched_words,
    output logic [31:0] result_op_trace,
    output logic [31:0] block_cycles,

    // Block configuration
    output logic        cfg_mode,
    output logic [8:0]  cfg_k,
    output logic [9:0]  cfg_num_rx,
    output logic [6:0]  cfg_limit,
    input  logic [5:0]  s_rows,
    input  logic [5:0]  h_rows,

    // Scheduler
    output logic        sched_start,
    input  logic        sched_done,
    input  logic        sched_error,
    input  logic [3:0]  sched_error_code,
    input  logic [6:0]  inact_count,
    input  logic [10:0] sched_words,

    // Ingress
    output logic        pass_start,
    output logic [6:0]  pass_index,
    output logic [3:0]  pass_beats,
    output logic [9:0]  num_sym,
    output logic [8:0]  row_base,
    output logic        id_mode,
    output logic        flush,
    input  logic        pass_done,
    input  logic        framing_error,
    input  logic [31:0] id_crc,

    // Symbol engine
    output logic        zero_start,
    output logic [8:0]  zero_rows,
    input  logic        zero_done,
    output logic        replay_start,
    input  logic        replay_done,
    input  logic [31:0] op_trace,
    output logic        regen_start,
    output logic [15:0] regen_first_id,
    output logic [9:0]  regen_count,
    output logic [3:0]  regen_beats,
    input  logic        regen_done,

    // Egress
    input  logic        egress_idle
);

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam logic [7:0]  NUM_SLICES         = 8'(NUM_BANKS / 2);
    localparam logic [8:0]  K_MAX              = 9'd320;
    localparam logic [7:0]  SYM_BEATS_MAX      = 8'd128;
    localparam logic [10:0] ROWS_MAX           = 11'd511;

    // The tuple generator derives S and H from cfg_k, so the check waits
    // for them after the configuration is captured.
    localparam logic [1:0]  CHECK_LAST         = 2'd3;

    // ERROR is raised four cycles before BUSY falls, more than one clk_fab
    // period, so the fabric sees them in order. These cycles also keep the
    // shortest block busy long enough for the fabric to sample it.
    localparam logic [1:0]  END_LAST           = 2'd3;

    localparam logic [3:0]  CODE_FRAMING       = 4'd2;
    localparam logic [3:0]  CODE_ID_MISMATCH   = 4'd3;

    typedef enum logic [3:0] {
        STATE_IDLE     = 4'd0,
        STATE_CHECK    = 4'd1,
        STATE_INGRESS  = 4'd2,
        STATE_SCHEDULE = 4'd3,
        STATE_REPLAY   = 4'd4,
        STATE_REGEN    = 4'd5,
        STATE_DRAIN    = 4'd6,
        STATE_END      = 4'd7
    } state_t;

    state_t      state;

    logic [7:0]  cfg_sym_beats;
    logic [15:0] cfg_repair_first;
    logic [9:0]  cfg_repair_count;

    logic [1:0]  check_count;
    logic        config_ok;
    logic        accept;
    logic        capture_config;
    logic        config_clk;
    logic [10:0] rows_total;

    logic [7:0]  beats_left;
    logic        last_pass;
    logic [6:0]  constraint_rows;
    logic [31:0] id_crc_reference;
    logic        scheduling;
    logic        schedule_ready;
    logic        schedule_answer;
    logic        zero_seen;
    logic        zeroed;

    logic        running;
    logic        id_mismatch;
    logic        failure;
    logic [3:0]  failure_code;
    logic [1:0]  end_count;

    logic        results_cleared;
    logic        results_clear;
    logic        results_enable;
    logic        results_clk;

    // -------------------------------------------------------------------------
    // Configuration capture and check
    // -------------------------------------------------------------------------

    assign capture_config = cmd_start & (state == STATE_IDLE) & ~flushing;

    fcd_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (capture_config),
        .test_enable (scan_mode),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_mode         <= 1'b0;
            cfg_k            <= 9'd0;
            cfg_num_rx       <= 10'd0;
            cfg_sym_beats    <= 8'd0;
            cfg_repair_first <= 16'd0;
            cfg_repair_count <= 10'd0;
            cfg_limit        <= 7'd0;
        end else begin
            cfg_mode         <= cmd_mode;
            cfg_k            <= cmd_k;
            cfg_num_rx       <= cmd_mode ? {1'b0, cmd_k} : cmd_num_rx;
            cfg_sym_beats    <= cmd_sym_beats;
            cfg_repair_first <= cmd_repair_first;
            cfg_repair_count <= cmd_repair_count;
            cfg_limit        <= cmd_limit;
        end
    end

    // In encode mode N = K, and S + H + K stays within the rows by the code
    assign rows_total = 11'(s_rows) + 11'(h_rows) + 11'(cfg_num_rx);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_ok <= 1'b0;
        end else begin
            config_ok <= (cfg_k != 9'd0) & (cfg_k <= K_MAX)
                       & (cfg_sym_beats != 8'd0) & (cfg_sym_beats <= SYM_BEATS_MAX)
                       & (cfg_num_rx != 10'd0) & (rows_total <= ROWS_MAX)
                       & (~cfg_mode | (cfg_repair_count != 10'd0));
        end
    end

    assign accept = (state == STATE_CHECK) & (check_count == CHECK_LAST) & config_ok;

    // -------------------------------------------------------------------------
    // Pass parameters
    // -------------------------------------------------------------------------

    assign last_pass      = beats_left <= NUM_SLICES;
    assign pass_beats     = last_pass ? beats_left[3:0] : NUM_SLICES[3:0];
    assign regen_beats    = pass_beats;
    assign num_sym        = cfg_num_rx;
    assign row_base       = {2'd0, constraint_rows};
    assign zero_rows      = {2'd0, constraint_rows};
    assign id_mode        = cfg_mode;
    assign flush          = flushing;
    assign regen_first_id = cfg_mode ? cfg_repair_first : 16'd0;
    assign regen_count    = cfg_mode ? cfg_repair_count : {1'b0, cfg_k};
    assign paused         = 1'b0;

    // -------------------------------------------------------------------------
    // Block errors
    // -------------------------------------------------------------------------

    // A scheduler left running by a failed block can still answer after the
    // next block has started, so an answer counts only after this block's
    // sched_start, which restarts the scheduler.
    assign schedule_answer = scheduling & (sched_done | sched_error);

    // Zeroing runs beside the ingress. A done pulse in the cycle of
    // zero_start belongs to an earlier zeroing and is ignored.
    assign zeroed = zero_seen | (zero_done & ~zero_start);

    assign running     = busy & (state != STATE_END);
    assign id_mismatch = (state == STATE_INGRESS) & pass_done & (pass_index != 7'd0)
                       & (id_crc != id_crc_reference);
    assign failure     = running & (framing_error | (scheduling & sched_error) | id_mismatch);

    always_comb begin
        if (framing_error) begin
            failure_code = CODE_FRAMING;
        end else if (scheduling & sched_error) begin
            failure_code = sched_error_code;
        end else begin
            failure_code = CODE_ID_MISMATCH;
        end
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            busy             <= 1'b0;
            error            <= 1'b0;
            flushing         <= 1'b1;
            cmd_reply        <= 1'b0;
            cmd_accepted     <= 1'b0;
            check_count      <= 2'd0;
            end_count        <= 2'd0;
            beats_left       <= 8'd0;
            pass_index       <= 7'd0;
            constraint_rows  <= 7'd0;
            id_crc_reference <= 32'd0;
            scheduling       <= 1'b0;
            schedule_ready   <= 1'b0;
            zero_seen        <= 1'b0;
            zero_start       <= 1'b0;
            pass_start       <= 1'b0;
            sched_start      <= 1'b0;
            replay_start     <= 1'b0;
            regen_start      <= 1'b0;
        end else begin
            cmd_reply    <= 1'b0;
            zero_start   <= 1'b0;
            pass_start   <= 1'b0;
            sched_start  <= 1'b0;
            replay_start <= 1'b0;
            regen_start  <= 1'b0;

            if (sched_start) begin
                scheduling <= 1'b1;
            end else if (schedule_answer | ~busy) begin
                scheduling <= 1'b0;
            end
            if (sched_done & scheduling) begin
                schedule_ready <= 1'b1;
            end
            if (zero_done & ~zero_start) begin
                zero_seen <= 1'b1;
            end

            // Commands that meet a block are refused
            if ((cmd_start | cmd_flush_done) & (state != STATE_IDLE)) begin
                cmd_reply    <= 1'b1;
                cmd_accepted <= 1'b0;
            end

            if (failure) begin
                state     <= STATE_END;
                error     <= 1'b1;
                flushing  <= 1'b1;
                end_count <= 2'd0;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (cmd_flush_done) begin
                            flushing     <= 1'b0;
                            error        <= 1'b0;
                            cmd_reply    <= 1'b1;
                            cmd_accepted <= 1'b1;
                        end else if (cmd_start & flushing) begin
                            cmd_reply    <= 1'b1;
                            cmd_accepted <= 1'b0;
                        end else if (cmd_start) begin
                            state       <= STATE_CHECK;
                            check_count <= 2'd0;
                        end
                    end

                    STATE_CHECK: begin
                        check_count <= check_count + 2'd1;
                        if (check_count == CHECK_LAST) begin
                            cmd_reply    <= 1'b1;
                            cmd_accepted <= config_ok;
                            if (config_ok) begin
                                state           <= STATE_INGRESS;
                                busy            <= 1'b1;
                                zero_start      <= 1'b1;
                                zero_seen       <= 1'b0;
                                pass_start      <= 1'b1;
                                sched_start     <= 1'b1;
                                pass_index      <= 7'd0;
                                beats_left      <= cfg_sym_beats;
                                constraint_rows <= 7'(s_rows) + 7'(h_rows);
                                schedule_ready  <= 1'b0;
                            end else begin
                                state <= STATE_IDLE;
                            end
                        end
                    end

                    STATE_INGRESS: begin
                        if (pass_done) begin
                            if (pass_index == 7'd0) begin
                                id_crc_reference <= id_crc;
                            end
                            if ((pass_index != 7'd0) & zeroed) begin
                                state        <= STATE_REPLAY;
                                replay_start <= 1'b1;
                            end else begin
                                state <= STATE_SCHEDULE;
                            end
                        end
                    end

                    // Replay needs the schedule and the zeroed constraint rows
                    STATE_SCHEDULE: begin
                        if (schedule_ready & zeroed) begin
                            state        <= STATE_REPLAY;
                            replay_start <= 1'b1;
                        end
                    end

                    STATE_REPLAY: begin
                        if (replay_done) begin
                            state       <= STATE_REGEN;
                            regen_start <= 1'b1;
                        end
                    end

                    STATE_REGEN: begin
                        if (regen_done) begin
                            if (last_pass) begin
                                state <= STATE_DRAIN;
                            end else begin
                                state      <= STATE_INGRESS;
                                zero_start <= 1'b1;
                                zero_seen  <= 1'b0;
                                pass_start <= 1'b1;
                                pass_index <= pass_index + 7'd1;
                                beats_left <= beats_left - NUM_SLICES;
                            end
                        end
                    end

                    STATE_DRAIN: begin
                        if (egress_idle) begin
                            state     <= STATE_END;
                            end_count <= 2'd0;
                        end
                    end

                    STATE_END: begin
                        end_count <= end_count + 2'd1;
                        if (end_count == END_LAST) begin
                            state <= STATE_IDLE;
                            busy  <= 1'b0;
                        end
                    end

                    default: begin
                        state <= STATE_IDLE;
                    end
                endcase
            end
        end
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    // The results keep their values while the reset is asserted, since the
    // fabric can still be taking them. The clear uses the released reset as
    // data so that it falls in the first cycle after the release, while the
    // fabric still sees the reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            results_cleared <= 1'b0;
        end else begin
            results_cleared <= 1'b1;
        end
    end

    assign results_clear  = rst_n & ~results_cleared;
    assign results_enable = results_clear | accept | busy;

    fcd_clock_gate u_results_gate (
        .clk         (clk),
        .enable      (results_enable),
        .test_enable (scan_mode),
        .gated_clk   (results_clk)
    );

    // The results cross to the fabric without reset, so that a core reset
    // cannot change them under a capture. The cycle count carries between
    // two 16-bit halves to keep its adder within the cycle.
    always_ff @(posedge results_clk) begin
        if (results_clear) begin
            error_code         <= 4'd0;
            result_inact_count <= 7'd0;
            result_sched_words <= 11'd0;
            result_op_trace    <= 32'd0;
            block_cycles       <= 32'd0;
        end else if (accept) begin
            result_inact_count <= 7'd0;
            result_sched_words <= 11'd0;
            result_op_trace    <= 32'd0;
            block_cycles       <= 32'd0;
        end else begin
            if (busy & ~(&block_cycles)) begin
                block_cycles[15:0] <= block_cycles[15:0] + 16'd1;
                if (&block_cycles[15:0]) begin
                    block_cycles[31:16] <= block_cycles[31:16] + 16'd1;
                end
            end
            if (failure) begin
                error_code <= failure_code;
            end
            if (schedule_answer) begin
                result_inact_count <= inact_count;
                result_sched_words <= sched_words;
            end
            if ((state == STATE_REPLAY) & replay_done) begin
                result_op_trace <= op_trace;
            end
        end
    end

endmodule
