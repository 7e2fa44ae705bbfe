// =============================================================================
// fcd_ripple_issue_check.sv    Ripple rows never offered in DECIDE
// =============================================================================

module fcd_ripple_issue_check (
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
    // Facts of the column register proof, proved here again
    // -------------------------------------------------------------------------

`define SCHED u_sched
`define FACT(name, condition) name: assert (condition)
`include "ldpc_col_facts.svh"
`undef FACT
`undef SCHED

    // -------------------------------------------------------------------------
    // Properties
    // -------------------------------------------------------------------------

    // The LDPC issue tests ~from_ripple only in DECIDE. The selector enters
    // DECIDE from SETTLE with the scheduler drained and no ripple row, and
    // nothing but its own issue can fill the front, the walk or the ripple
    // queue while it waits there, so that test is always true.
    localparam logic [2:0] DECIDE = 3'd2;

    logic decide;

    assign decide = u_sched.u_select.state == DECIDE;

    always_comb begin
        if (!first) begin
            ripple_in_decide: assert (~(decide & u_sched.u_select.from_ripple));
            decide_drained:   assert (~decide | (~u_sched.front_busy & u_sched.walk_idle & u_sched.ripple_empty
                                                & ~u_sched.done_valid & (u_sched.flag_count == 3'd0)
                                                & ~u_sched.ripple_valid));
        end
    end

endmodule
