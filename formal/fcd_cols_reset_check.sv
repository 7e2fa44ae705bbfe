// =============================================================================
// fcd_cols_reset_check.sv    Column list word left over by a core reset
// =============================================================================

module fcd_cols_reset_check (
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
    input  logic        ax_addr_ready,
    input  logic [8:0]  stale_word
);

    // -------------------------------------------------------------------------
    // Frozen scheduler and the mutant's run
    // -------------------------------------------------------------------------

    // Both copies are the frozen scheduler. The mutant's only effect is the
    // column list access that it completes at the first edge of the reset,
    // so its run is the frozen scheduler with one column list word changed.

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

    fcd_peel_sched u_mutant (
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

    // After a failure the walk and the front may run on in the idle phase
    // on words that the port no longer reads for them, until the clears of
    // the next START, a cycle after it, stop them, and their pipelines take
    // a few more cycles to empty. Their registers are compared outside the
    // idle phase and the first four cycles after the clears.
    (* keep *) logic checking_busy;
    logic [2:0] clear_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_age <= 3'd7;
        end else if (u_frozen.select_clear) begin
            clear_age <= 3'd0;
        end else if (clear_age != 3'd7) begin
            clear_age <= clear_age + 3'd1;
        end
    end

    assign checking      = ~first;
    assign checking_busy = checking & ~u_frozen.phase[0] & ~u_frozen.select_clear & (clear_age >= 3'd4);

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // -------------------------------------------------------------------------
    // Stores shared by the two copies
    // -------------------------------------------------------------------------

    // The store wrappers are cut, and both copies read the same data, as in
    // the column register proof. The column list differs in stale_word, a
    // free word that stays fixed, in every slot until a write of this run
    // covers it. The read data differs at the start, where the mutant may
    // have read instead.
    logic [8:0] stale_before;

    always_ff @(posedge clk) begin
        stale_before <= stale_word;
    end

    always_comb begin
        if (!first) begin
            assume (stale_word == stale_before);
        end
    end

    logic [7:0] stale_written = 8'd0;
    logic [7:0] stale_dout    = 8'hFF;
    logic [7:0] stale_rdata   = 8'hFF;
    logic       stale_access;

    assign stale_access = u_frozen.cols_en & (u_frozen.cols_addr == stale_word);

    always_ff @(posedge clk) begin
        if (stale_access & u_frozen.cols_we) begin
            stale_written <= stale_written | u_frozen.cols_group;
        end
        if (u_frozen.cols_en & ~u_frozen.cols_we) begin
            stale_dout <= stale_access ? ~stale_written : 8'd0;
        end
        stale_rdata <= stale_dout;
    end

    always_comb begin
        assume (u_frozen.list_rdata == u_mutant.list_rdata);
        assume (u_frozen.a_rdata == u_mutant.a_rdata);
        assume (u_frozen.b_rdata == u_mutant.b_rdata);
        assume (u_frozen.u_dense_solver.store_rdata == u_mutant.u_dense_solver.store_rdata);
        for (int g = 0; g < 7; g++) begin
            assume (stale_rdata[g] | (u_frozen.cols_rdata[9*g +: 9] == u_mutant.cols_rdata[9*g +: 9]));
        end
        assume (stale_rdata[7] | (u_frozen.cols_rdata[63] == u_mutant.cols_rdata[63]));
    end

    // -------------------------------------------------------------------------
    // Registers that may differ
    // -------------------------------------------------------------------------

    function automatic logic [6:0] op_distance(input int entry);
        return (7'(u_frozen.u_front.fifo_write) > 7'(entry)) ? 7'(u_frozen.u_front.fifo_write) - 7'(entry)
                                                             : 7'(u_frozen.u_front.fifo_write) + 7'd40 - 7'(entry);
    endfunction

    function automatic logic buffer_held(input int entry, input logic head, input logic [1:0] count);
        return (count == 2'd2) | ((count == 2'd1) & (1'(entry) == head));
    endfunction

    always_comb begin
        if (checking) begin
            assert (~u_frozen.list_en | (u_frozen.list_addr == u_mutant.list_addr));
            assert (~u_frozen.cols_en | (u_frozen.cols_addr == u_mutant.cols_addr));
            assert (~u_frozen.list_en
                    | ((u_frozen.list_we == u_mutant.list_we) & (u_frozen.list_rest == u_mutant.list_rest)));
            assert (~(u_frozen.list_en & u_frozen.list_we) | (u_frozen.list_data == u_mutant.list_data));

            // Word buffers of the substitution and the map, entries held
            for (int i = 0; i < 2; i++) begin
                assert (~buffer_held(i, u_frozen.subst_buffer_head, u_frozen.subst_buffer_count)
                        | (u_frozen.subst_buffer[i] == u_mutant.subst_buffer[i]));
                assert (~buffer_held(i, u_frozen.map_buffer_head, u_frozen.map_buffer_count)
                        | ((u_frozen.map_buffer[i] == u_mutant.map_buffer[i])
                           & (u_frozen.map_buffer_word[i] == u_mutant.map_buffer_word[i])));
            end
            assert (~u_frozen.hint_push | (u_frozen.hint_row == u_mutant.hint_row));

            // Operation path
            for (int i = 1; i <= 4; i++) begin
                assert (~u_frozen.path_valid[i]
                        | ((u_frozen.path_first[i] == u_mutant.path_first[i])
                           & (u_frozen.path_second[i] == u_mutant.path_second[i])
                           & (u_frozen.path_pair[i] == u_mutant.path_pair[i])
                           & (u_frozen.path_lookup[i] == u_mutant.path_lookup[i])));
            end
            assert (~u_frozen.path_valid[1] | (u_frozen.path_index == u_mutant.path_index));

            // Column list write data
            assert (~(u_frozen.cols_en & u_frozen.cols_we) | (u_frozen.cols_data == u_mutant.cols_data));
            assert (~(u_frozen.cols_en_next & u_frozen.cols_we_next)
                    | (u_frozen.cols_data_order == u_mutant.cols_data_order));

            // Address service pipelines
            for (int i = 0; i < 3; i++) begin
                assert (~u_frozen.u_service.map_back[i]
                        | (u_frozen.u_service.map_back_last[i] == u_mutant.u_service.map_back_last[i]));
                assert (~u_frozen.u_service.entry_back[i]
                        | (u_frozen.u_service.entry_back_last[i] == u_mutant.u_service.entry_back_last[i]));
            end

            // Pivot flags waiting for the row-degree store
            for (int i = 0; i < 4; i++) begin
                assert ((3'(2'(i) - u_frozen.flag_head) >= u_frozen.flag_count)
                        | (u_frozen.flag_queue[i] == u_mutant.flag_queue[i]));
            end

            // Rank test, read in the dense phase only
            assert (~u_frozen.phase[6]
                    | ((u_frozen.pivots_equal == u_mutant.pivots_equal) & (u_frozen.pivots_short == u_mutant.pivots_short)));

            // Ops of the open schedule word
            for (int i = 0; i < 6; i++) begin
                assert ((3'(i) >= u_frozen.u_writer.slot) | (u_frozen.u_writer.slot_op[i] == u_mutant.u_writer.slot_op[i]));
            end

        end
    end

    // Registers of the units that run on after a failure
    logic [2:0] ldpc_state;

    assign ldpc_state = u_frozen.u_front.u_ldpc.state;

    always_comb begin
        if (checking_busy) begin
            assert (~u_frozen.reduce_start | (u_frozen.reduce_mask == u_mutant.reduce_mask));
            assert (~u_frozen.u_dense_solver.store_en
                    | (u_frozen.u_dense_solver.store_addr == u_mutant.u_dense_solver.store_addr));

            // Mask read queue entries between head and tail
            for (int i = 0; i < 8; i++) begin
                assert ((4'(3'(i) - u_frozen.u_front.queue_head) >= u_frozen.u_front.queue_count)
                        | (u_frozen.u_front.queue_row[i] == u_mutant.u_front.queue_row[i]));
            end

            // Front op buffer entries not yet read
            for (int i = 0; i < 40; i++) begin
                assert ((op_distance(i) > 7'(u_frozen.u_front.fifo_count) + 7'(u_frozen.u_front.fifo_pending))
                        | (u_frozen.u_front.fifo_op[i] == u_mutant.u_front.fifo_op[i]));
            end

            assert (~u_frozen.u_walk.step_valid | (u_frozen.u_walk.step_degree == u_mutant.u_walk.step_degree));


            // Walk column queue entries between head and tail
            for (int i = 0; i < 8; i++) begin
                assert ((4'(3'(i) - u_frozen.u_walk.queue_head) >= u_frozen.u_walk.queue_count)
                        | ((u_frozen.u_walk.queue_column[i] == u_mutant.u_walk.queue_column[i])
                           & (u_frozen.u_walk.queue_row[i] == u_mutant.u_walk.queue_row[i])
                           & (u_frozen.u_walk.queue_listed[i] == u_mutant.u_walk.queue_listed[i])
                           & (u_frozen.u_walk.queue_set[i] == u_mutant.u_walk.queue_set[i])));
            end

            assert ((u_frozen.u_walk.queue_count == 4'd0)
                    | ((u_frozen.u_walk.head_column == u_mutant.u_walk.head_column)
                       & (u_frozen.u_walk.head_listed == u_mutant.u_walk.head_listed)));
            assert (~(u_frozen.u_walk.next_ready & (u_frozen.u_walk.queue_count != 4'd0))
                    | ((u_frozen.u_walk.next_rows[0] == u_mutant.u_walk.next_rows[0])
                       & (u_frozen.u_walk.next_rows[1] == u_mutant.u_walk.next_rows[1])
                       & (u_frozen.u_walk.next_rows[2] == u_mutant.u_walk.next_rows[2])
                       & (u_frozen.u_walk.next_count == u_mutant.u_walk.next_count)));

            for (int i = 0; i < 3; i++) begin
                assert (~u_frozen.u_walk.tag_valid[i] | (u_frozen.u_walk.tag_link[i] == u_mutant.u_walk.tag_link[i]));
            end

            // Front tokenizer and the walk's LDPC initialisation
            assert (~u_frozen.u_front.tokenizing | (u_frozen.u_front.token_source == u_mutant.u_front.token_source));
            for (int i = 0; i < 7; i++) begin
                assert (~u_frozen.u_front.word_loaded | (u_frozen.u_front.word_slot[i] == u_mutant.u_front.word_slot[i]));
            end
            assert (~u_frozen.u_walk.init_write | (u_frozen.u_walk.init_target == u_mutant.u_walk.init_target));

            // Front contexts while busy, row list returns while valid
            for (int i = 0; i < 2; i++) begin
                assert (~u_frozen.u_front.ctx_busy[i]
                        | ((u_frozen.u_front.ctx_row[i] == u_mutant.u_front.ctx_row[i])
                           & (u_frozen.u_front.ctx_started[i] == u_mutant.u_front.ctx_started[i])
                           & (u_frozen.u_front.ctx_tokens[i] == u_mutant.u_front.ctx_tokens[i])
                           & (u_frozen.u_front.ctx_found[i] == u_mutant.u_front.ctx_found[i])
                           & (u_frozen.u_front.ctx_deferred[i] == u_mutant.u_front.ctx_deferred[i])
                           & (u_frozen.u_front.ctx_reads[i] == u_mutant.u_front.ctx_reads[i])
                           & (u_frozen.u_front.ctx_decided[i] == u_mutant.u_front.ctx_decided[i])
                           & (u_frozen.u_front.ctx_mask[i] == u_mutant.u_front.ctx_mask[i])));
            end
            for (int i = 0; i < 3; i++) begin
                assert (~u_frozen.u_front.return_valid[i]
                        | ((u_frozen.u_front.return_word[i] == u_mutant.u_front.return_word[i])
                           & (u_frozen.u_front.return_hint[i] == u_mutant.u_front.return_hint[i])
                           & (u_frozen.u_front.return_ctx[i] == u_mutant.u_front.return_ctx[i])));
            end

            // Status lookup pipeline of the front, as in the column register proof
            assert (~u_frozen.u_front.u_ldpc.col_valid
                    | (u_frozen.u_front.u_ldpc.col == u_mutant.u_front.u_ldpc.col));
            for (int i = 2; i <= 4; i++) begin
                assert (~u_frozen.u_front.stage_valid[i]
                        | (u_frozen.u_front.stage_column[i] == u_mutant.u_front.stage_column[i]));
            end
            assert (~u_frozen.u_front.stage_valid[4]
                    | ((u_frozen.u_front.early_hit == u_mutant.u_front.early_hit)
                       & (u_frozen.u_front.early_value == u_mutant.u_front.early_value)));
            assert (~(u_frozen.u_front.log_valid[0] & u_frozen.u_front.stage_valid[4])
                    | (u_frozen.u_front.same_column == u_mutant.u_front.same_column));
            for (int i = 0; i < 4; i++) begin
                assert (~u_frozen.u_front.log_valid[i]
                        | ((u_frozen.u_front.log_column[i] == u_mutant.u_front.log_column[i])
                           & (u_frozen.u_front.log_value[i] == u_mutant.u_front.log_value[i])));
            end
            assert (~u_frozen.u_front.flip_valid
                    | (u_frozen.u_front.flip_index == u_mutant.u_front.flip_index));

            // LDPC enumerator: the row from its start, the steps and
            // differences after the first setup state, the sorted rows in EMIT
            assert ((ldpc_state == 3'd0)
                    | ((u_frozen.u_front.u_ldpc.row_reg == u_mutant.u_front.u_ldpc.row_reg)
                       & (u_frozen.u_front.u_ldpc.step_one == u_mutant.u_front.u_ldpc.step_one)
                       & (u_frozen.u_front.u_ldpc.step_three == u_mutant.u_front.u_ldpc.step_three)));
            assert (((ldpc_state != 3'd2) & (ldpc_state != 3'd3))
                    | ((u_frozen.u_front.u_ldpc.diff_one == u_mutant.u_front.u_ldpc.diff_one)
                       & (u_frozen.u_front.u_ldpc.diff_three == u_mutant.u_front.u_ldpc.diff_three)));
            assert ((ldpc_state != 3'd3)
                    | ((u_frozen.u_front.u_ldpc.base_low == u_mutant.u_front.u_ldpc.base_low)
                       & (u_frozen.u_front.u_ldpc.base_mid == u_mutant.u_front.u_ldpc.base_mid)
                       & (u_frozen.u_front.u_ldpc.base_high == u_mutant.u_front.u_ldpc.base_high)));

            // Rows of the column in status stage 3, taken by a push from stage 4
            assert (~u_frozen.u_front.stage_valid[4]
                    | ((u_frozen.u_walk.early_rows[0] == u_mutant.u_walk.early_rows[0])
                       & (u_frozen.u_walk.early_rows[1] == u_mutant.u_walk.early_rows[1])
                       & (u_frozen.u_walk.early_rows[2] == u_mutant.u_walk.early_rows[2])
                       & (u_frozen.u_walk.early_count == u_mutant.u_walk.early_count)));

            // Column under walk
            assert (~u_frozen.u_walk.column_busy
                    | ((u_frozen.u_walk.picker == u_mutant.u_walk.picker)
                       & (u_frozen.u_walk.column_listed == u_mutant.u_walk.column_listed)
                       & (u_frozen.u_walk.ldpc_rows[0] == u_mutant.u_walk.ldpc_rows[0])
                       & (u_frozen.u_walk.ldpc_rows[1] == u_mutant.u_walk.ldpc_rows[1])
                       & (u_frozen.u_walk.ldpc_rows[2] == u_mutant.u_walk.ldpc_rows[2])
                       & (u_frozen.u_walk.ldpc_left == u_mutant.u_walk.ldpc_left)
                       & (u_frozen.u_walk.ldpc_index == u_mutant.u_walk.ldpc_index)
                       & (u_frozen.u_walk.group_safe == u_mutant.u_walk.group_safe)
                       & (u_frozen.u_walk.slot_hot == u_mutant.u_walk.slot_hot)));

            // Walk words: the column's word while it is walked, the next
            // link word and the next column's head word while held
            for (int i = 0; i < 6; i++) begin
                assert (~(u_frozen.u_walk.column_busy & u_frozen.u_walk.column_listed & u_frozen.u_walk.word_ready)
                        | ((u_frozen.u_walk.slot[i] == u_mutant.u_walk.slot[i])
                           & (u_frozen.u_walk.slot_skip[i] == u_mutant.u_walk.slot_skip[i])));
                assert (~u_frozen.u_walk.link_ready | (u_frozen.u_walk.link_slot[i] == u_mutant.u_walk.link_slot[i]));
                assert (~u_frozen.u_walk.head_ready | (u_frozen.u_walk.head_slot[i] == u_mutant.u_walk.head_slot[i]));
            end
            assert (~(u_frozen.u_walk.column_busy & u_frozen.u_walk.column_listed & u_frozen.u_walk.word_ready)
                    | (u_frozen.u_walk.link == u_mutant.u_walk.link));
            for (int i = 2; i <= 4; i++) begin
                assert (~u_frozen.u_walk.stage_valid[i] | (u_frozen.u_walk.stage_row[i] == u_mutant.u_walk.stage_row[i]));
            end
            assert (~u_frozen.u_walk.step_valid | (u_frozen.u_walk.step_row == u_mutant.u_walk.step_row));
            assert (~u_frozen.u_walk.stage_valid[4] | (u_frozen.u_walk.recent_hit == u_mutant.u_walk.recent_hit));
            assert (~u_frozen.u_walk.ripple_push | (u_frozen.u_walk.ripple_row == u_mutant.u_walk.ripple_row));
            for (int i = 0; i < 3; i++) begin
                assert (~u_frozen.u_walk.recent_valid[i]
                        | ((u_frozen.u_walk.recent_row[i] == u_mutant.u_walk.recent_row[i])
                           & (u_frozen.u_walk.recent_degree[i] == u_mutant.u_walk.recent_degree[i])));
            end
            assert (~u_frozen.u_walk.link_ready | (u_frozen.u_walk.link_next == u_mutant.u_walk.link_next));
            assert (~u_frozen.u_walk.head_ready | (u_frozen.u_walk.head_link == u_mutant.u_walk.head_link));

            for (int i = 0; i < 3; i++) begin
                assert (~u_frozen.map_back[i]
                        | ((u_frozen.map_back_column[i] == u_mutant.map_back_column[i])
                           & (u_frozen.map_back_status[i] == u_mutant.map_back_status[i])));
            end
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
    // Facts after a START
    // -------------------------------------------------------------------------

    // Asserted here and proved with the comparison
    always_comb begin
        if (checking) begin
            clear_then_init: assert ((clear_age >= 3'd4) | u_frozen.phase[1]);
            init_units_idle: assert (~u_frozen.phase[1] | u_frozen.select_clear
                                     | (~fact_front_pipe & ~fact_front_sweep & u_frozen.walk_idle
                                        & ~u_frozen.u_front.busy));
            // Build and the phases after the dense solve, bits 2 and 7 to 11
            late_units_idle: assert (~|(u_frozen.phase & 12'b1111_1000_0100) | u_frozen.select_clear
                                     | (~fact_front_pipe & ~fact_front_sweep & u_frozen.walk_idle
                                        & ~u_frozen.u_front.busy));
        end
    end

    // -------------------------------------------------------------------------
    // Outputs in every cycle, data while its valid is high
    // -------------------------------------------------------------------------

    always_comb begin
        if (!first) begin
            assert (frozen_sched_done == mutant_sched_done);
            assert (frozen_sched_error == mutant_sched_error);
            assert (frozen_sched_error_code == mutant_sched_error_code);
            assert (frozen_inact_count == mutant_inact_count);
            assert (frozen_sched_words == mutant_sched_words);
            assert (frozen_id_ready == mutant_id_ready);
            assert (frozen_tg_req_valid == mutant_tg_req_valid);
            assert (~frozen_tg_req_valid | (frozen_tg_req_kind == mutant_tg_req_kind));
            assert (~frozen_tg_req_valid | (frozen_tg_req_index == mutant_tg_req_index));
            assert (frozen_tg_col_ready == mutant_tg_col_ready);
            assert (frozen_ax_req_ready == mutant_ax_req_ready);
            assert (frozen_ax_addr_valid == mutant_ax_addr_valid);
            assert (~frozen_ax_addr_valid | (frozen_ax_addr == mutant_ax_addr));
            assert (~frozen_ax_addr_valid | (frozen_ax_addr_last == mutant_ax_addr_last));
            assert (frozen_sw_valid == mutant_sw_valid);
            assert (~frozen_sw_valid | (frozen_sw_addr == mutant_sw_addr));
            assert (~frozen_sw_valid | (frozen_sw_data == mutant_sw_data));
`ifdef ECO_REVISION
            assert (frozen_sched_paused == mutant_sched_paused);
`endif
        end
    end

endmodule
