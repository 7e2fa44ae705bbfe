// =============================================================================
// fcd_sweep_flag_check.sv    Sweep flag with its peel-exhausted test inverted
// =============================================================================

module fcd_sweep_flag_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        cfg_mode,
    input  logic [8:0]  cfg_k,
    input  logic [9:0]  cfg_num_rx,
    input  logic [5:0]  s_rows,
    input  logic [5:0]  h_rows,
    input  logic [8:0]  l_cols,
    input  logic        sched_start,
    input  logic [6:0]  cfg_limit,
    input  logic        cmd_resume,
    input  logic        id_valid,
    input  logic [15:0] id_value,
    input  logic        tg_req_ready,
    input  logic        tg_col_valid,
    input  logic [8:0]  tg_col,
    input  logic        tg_col_last,
    input  logic        ax_req_valid,
    input  logic        ax_req_kind,
    input  logic [8:0]  ax_req_row,
    input  logic [15:0] ax_req_id,
    input  logic        ax_addr_ready
);

    localparam int PEEL  = 3;
    localparam int SWEEP = 4;

    logic        sched_done;
    logic        sched_error;
    logic [3:0]  sched_error_code;
    logic [6:0]  inact_count;
    logic [10:0] sched_words;
    logic        sched_paused;
    logic        id_ready;
    logic        tg_req_valid;
    logic [1:0]  tg_req_kind;
    logic [15:0] tg_req_index;
    logic        tg_col_ready;
    logic        ax_req_ready;
    logic        ax_addr_valid;
    logic [8:0]  ax_addr;
    logic        ax_addr_last;
    logic        sw_valid;
    logic [9:0]  sw_addr;
    logic [63:0] sw_data;

    // The limit ports and sched_paused connect on the ECO revision only
    fcd_peel_sched u_sched (.*);

    // -------------------------------------------------------------------------
    // Start from reset
    // -------------------------------------------------------------------------

    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // -------------------------------------------------------------------------
    // Mutated sweep flag
    // -------------------------------------------------------------------------

    // The flag as the mutant builds it: set in every peel cycle that does
    // not see peel_exhausted, held in the one that does. SWEEP_FAULT never
    // sets it, which must fail.
    logic mutant_running;
    logic peel_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_running <= 1'b0;
            peel_before    <= 1'b0;
        end else begin
            peel_before <= u_sched.phase[PEEL];
            if (u_sched.phase_clear) begin
                mutant_running <= 1'b0;
            end else if (u_sched.phase[PEEL]) begin
`ifndef SWEEP_FAULT
                if (~u_sched.peel_exhausted) begin
                    mutant_running <= 1'b1;
                end
`endif
            end else if (u_sched.phase[SWEEP]) begin
                if (u_sched.sweep_done) begin
                    mutant_running <= 1'b0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Properties
    // -------------------------------------------------------------------------

    // sweep_running is read only through sweep_over, which acts only in the
    // sweep phase. Equal flags there make the mutated scheduler step as the
    // original does in every cycle. The peel phase opens in the cycle that
    // enables the selector, and the selector needs enabled cycles to reach
    // DECIDE, the only state that signals peel_exhausted.

    always_comb begin
        if (!first & rst_n) begin
            assert ((u_sched.phase != 12'd0) && ((u_sched.phase & (u_sched.phase - 12'd1)) == 12'd0));
            assert (~u_sched.select_enable | u_sched.phase[PEEL]);
            assert (~(u_sched.phase[PEEL] & ~peel_before & u_sched.peel_exhausted));
            assert (~u_sched.phase[SWEEP] | (mutant_running == u_sched.sweep_running));
            cover (u_sched.phase[SWEEP] & u_sched.sweep_running);
        end
    end

endmodule
