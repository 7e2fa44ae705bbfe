// =============================================================================
// fcd_ldpc_col_check.sv    LDPC column register mutant against the scheduler
// =============================================================================

module fcd_ldpc_col_check (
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
`ifdef ECO_REVISION
    input  logic [6:0]  cfg_limit,
    input  logic        cmd_resume,
`endif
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

    // -------------------------------------------------------------------------
    // Frozen and mutated scheduler
    // -------------------------------------------------------------------------

    logic        frozen_sched_done,      mutant_sched_done;
    logic        frozen_sched_error,     mutant_sched_error;
    logic [3:0]  frozen_sched_error_code, mutant_sched_error_code;
    logic [6:0]  frozen_inact_count,     mutant_inact_count;
    logic [10:0] frozen_sched_words,     mutant_sched_words;
    logic        frozen_id_ready,        mutant_id_ready;
    logic        frozen_tg_req_valid,    mutant_tg_req_valid;
    logic [1:0]  frozen_tg_req_kind,     mutant_tg_req_kind;
    logic [15:0] frozen_tg_req_index,    mutant_tg_req_index;
    logic        frozen_tg_col_ready,    mutant_tg_col_ready;
    logic        frozen_ax_req_ready,    mutant_ax_req_ready;
    logic        frozen_ax_addr_valid,   mutant_ax_addr_valid;
    logic [8:0]  frozen_ax_addr,         mutant_ax_addr;
    logic        frozen_ax_addr_last,    mutant_ax_addr_last;
    logic        frozen_sw_valid,        mutant_sw_valid;
    logic [9:0]  frozen_sw_addr,         mutant_sw_addr;
    logic [63:0] frozen_sw_data,         mutant_sw_data;
`ifdef ECO_REVISION
    logic        frozen_sched_paused,    mutant_sched_paused;
`endif

    fcd_peel_sched u_frozen (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .cfg_mode         (cfg_mode),
        .cfg_k            (cfg_k),
        .cfg_num_rx       (cfg_num_rx),
        .s_rows           (s_rows),
        .h_rows           (h_rows),
        .l_cols           (l_cols),
        .sched_start      (sched_start),
        .sched_done       (frozen_sched_done),
        .sched_error      (frozen_sched_error),
        .sched_error_code (frozen_sched_error_code),
        .inact_count      (frozen_inact_count),
        .sched_words      (frozen_sched_words),
`ifdef ECO_REVISION
        .cfg_limit        (cfg_limit),
        .cmd_resume       (cmd_resume),
        .sched_paused     (frozen_sched_paused),
`endif
        .id_valid         (id_valid),
        .id_ready         (frozen_id_ready),
        .id_value         (id_value),
        .tg_req_valid     (frozen_tg_req_valid),
        .tg_req_ready     (tg_req_ready),
        .tg_req_kind      (frozen_tg_req_kind),
        .tg_req_index     (frozen_tg_req_index),
        .tg_col_valid     (tg_col_valid),
        .tg_col_ready     (frozen_tg_col_ready),
        .tg_col           (tg_col),
        .tg_col_last      (tg_col_last),
        .ax_req_valid     (ax_req_valid),
        .ax_req_ready     (frozen_ax_req_ready),
        .ax_req_kind      (ax_req_kind),
        .ax_req_row       (ax_req_row),
        .ax_req_id        (ax_req_id),
        .ax_addr_valid    (frozen_ax_addr_valid),
        .ax_addr_ready    (ax_addr_ready),
        .ax_addr          (frozen_ax_addr),
        .ax_addr_last     (frozen_ax_addr_last),
        .sw_valid         (frozen_sw_valid),
        .sw_addr          (frozen_sw_addr),
        .sw_data          (frozen_sw_data)
    );

    fcd_peel_sched_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .cfg_mode         (cfg_mode),
        .cfg_k            (cfg_k),
        .cfg_num_rx       (cfg_num_rx),
        .s_rows           (s_rows),
        .h_rows           (h_rows),
        .l_cols           (l_cols),
        .sched_start      (sched_start),
        .sched_done       (mutant_sched_done),
        .sched_error      (mutant_sched_error),
        .sched_error_code (mutant_sched_error_code),
        .inact_count      (mutant_inact_count),
        .sched_words      (mutant_sched_words),
`ifdef ECO_REVISION
        .cfg_limit        (cfg_limit),
        .cmd_resume       (cmd_resume),
        .sched_paused     (mutant_sched_paused),
`endif
        .id_valid         (id_valid),
        .id_ready         (mutant_id_ready),
        .id_value         (id_value),
        .tg_req_valid     (mutant_tg_req_valid),
        .tg_req_ready     (tg_req_ready),
        .tg_req_kind      (mutant_tg_req_kind),
        .tg_req_index     (mutant_tg_req_index),
        .tg_col_valid     (tg_col_valid),
        .tg_col_ready     (mutant_tg_col_ready),
        .tg_col           (tg_col),
        .tg_col_last      (tg_col_last),
        .ax_req_valid     (ax_req_valid),
        .ax_req_ready     (mutant_ax_req_ready),
        .ax_req_kind      (ax_req_kind),
        .ax_req_row       (ax_req_row),
        .ax_req_id        (ax_req_id),
        .ax_addr_valid    (mutant_ax_addr_valid),
        .ax_addr_ready    (ax_addr_ready),
        .ax_addr          (mutant_ax_addr),
        .ax_addr_last     (mutant_ax_addr_last),
        .sw_valid         (mutant_sw_valid),
        .sw_addr          (mutant_sw_addr),
        .sw_data          (mutant_sw_data)
    );

    // -------------------------------------------------------------------------
    // Start from reset
    // -------------------------------------------------------------------------

    logic first = 1'b1;
    logic checking;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    assign checking = ~first;

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // -------------------------------------------------------------------------
    // Stores shared by the two copies
    // -------------------------------------------------------------------------

    // The store wrappers are cut, and both copies read the same data. That
    // holds for every store whose enabled accesses are the same in both
    // copies, which the register pairs and the address checks below assert:
    // enable, write, data and mask are paired registers, and each address
    // is compared while its enable is high.
    always_comb begin
        assume (u_frozen.list_rdata == u_mutant.list_rdata);
        assume (u_frozen.cols_rdata == u_mutant.cols_rdata);
        assume (u_frozen.a_rdata == u_mutant.a_rdata);
        assume (u_frozen.b_rdata == u_mutant.b_rdata);
        assume (u_frozen.u_dense_solver.store_rdata == u_mutant.u_dense_solver.store_rdata);
    end

    // -------------------------------------------------------------------------
    // Registers that may differ while their valid is low
    // -------------------------------------------------------------------------

    // These start equal in both copies and are compared under their valids.
    // Every other register is asserted equal in every cycle by the pairs
    // that ldpc_col_pairs.py adds to the netlist.
    function automatic logic [2:0] queue_offset(input int entry);
        return 3'(entry) - u_frozen.u_front.queue_head;
    endfunction

    always_comb begin
        if (checking) begin
            // LDPC enumerator and status lookup pipeline
            column_register: assert (~u_frozen.u_front.u_ldpc.col_valid
                    | (u_frozen.u_front.u_ldpc.col == u_mutant.u_front.u_ldpc.col));
            assert (~u_frozen.u_front.stage_valid[2]
                    | (u_frozen.u_front.stage_column[2] == u_mutant.u_front.stage_column[2]));
            assert (~u_frozen.u_front.stage_valid[3]
                    | (u_frozen.u_front.stage_column[3] == u_mutant.u_front.stage_column[3]));
            assert (~u_frozen.u_front.stage_valid[4]
                    | (u_frozen.u_front.stage_column[4] == u_mutant.u_front.stage_column[4]));
            assert (~u_frozen.u_front.stage_valid[4]
                    | ((u_frozen.u_front.early_hit == u_mutant.u_front.early_hit)
                       & (u_frozen.u_front.early_value == u_mutant.u_front.early_value)));
            assert (~(u_frozen.u_front.log_valid[0] & u_frozen.u_front.stage_valid[4])
                    | (u_frozen.u_front.same_column == u_mutant.u_front.same_column));
            for (int i = 0; i < 4; i++) begin
                assert (~u_frozen.u_front.log_valid[i]
                        | (u_frozen.u_front.log_column[i] == u_mutant.u_front.log_column[i]));
            end
            assert (~u_frozen.u_front.flip_valid
                    | (u_frozen.u_front.flip_index == u_mutant.u_front.flip_index));

            // Mask read queue entries between head and tail
            for (int i = 0; i < 8; i++) begin
                assert ((4'(queue_offset(i)) >= u_frozen.u_front.queue_count)
                        | (u_frozen.u_front.queue_row[i] == u_mutant.u_front.queue_row[i]));
            end

            // Rows of the column in status stage 3, taken by a push from stage 4
            assert (~u_frozen.u_front.stage_valid[4]
                    | ((u_frozen.u_walk.early_rows[0] == u_mutant.u_walk.early_rows[0])
                       & (u_frozen.u_walk.early_rows[1] == u_mutant.u_walk.early_rows[1])
                       & (u_frozen.u_walk.early_rows[2] == u_mutant.u_walk.early_rows[2])
                       & (u_frozen.u_walk.early_count == u_mutant.u_walk.early_count)));

            // Store addresses while enabled
            assert (~u_frozen.list_en | (u_frozen.list_addr == u_mutant.list_addr));
            assert (~u_frozen.cols_en | (u_frozen.cols_addr == u_mutant.cols_addr));
            assert (~u_frozen.u_dense_solver.store_en
                    | (u_frozen.u_dense_solver.store_addr == u_mutant.u_dense_solver.store_addr));
        end
    end

    // -------------------------------------------------------------------------
    // Reachable states of the frozen copy
    // -------------------------------------------------------------------------

    // Proved on one scheduler by the reach tasks of ldpc_col.sby
`define SCHED u_frozen
`define FACT(name, condition) name: assume (condition)
`include "ldpc_col_facts.svh"
`undef FACT
`undef SCHED

    // -------------------------------------------------------------------------
    // Outputs in every cycle
    // -------------------------------------------------------------------------

    always_comb begin
        if (checking) begin
            assert (frozen_sched_done == mutant_sched_done);
            assert (frozen_sched_error == mutant_sched_error);
            assert (frozen_sched_error_code == mutant_sched_error_code);
            assert (frozen_inact_count == mutant_inact_count);
            assert (frozen_sched_words == mutant_sched_words);
            assert (frozen_id_ready == mutant_id_ready);
            assert (frozen_tg_req_valid == mutant_tg_req_valid);
            assert (frozen_tg_req_kind == mutant_tg_req_kind);
            assert (frozen_tg_req_index == mutant_tg_req_index);
            assert (frozen_tg_col_ready == mutant_tg_col_ready);
            assert (frozen_ax_req_ready == mutant_ax_req_ready);
            assert (frozen_ax_addr_valid == mutant_ax_addr_valid);
            assert (frozen_ax_addr == mutant_ax_addr);
            assert (frozen_ax_addr_last == mutant_ax_addr_last);
            assert (frozen_sw_valid == mutant_sw_valid);
            assert (frozen_sw_addr == mutant_sw_addr);
            assert (frozen_sw_data == mutant_sw_data);
`ifdef ECO_REVISION
            assert (frozen_sched_paused == mutant_sched_paused);
`endif
        end
    end

endmodule
