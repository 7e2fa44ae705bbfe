// =============================================================================
// ldpc_col_facts.svh    Reachable states of the scheduler under the proofs
// =============================================================================

// Included at module level after the first-cycle flag. The reach proof
// asserts every fact on one scheduler, and the miter assumes them on its
// frozen copy. The includer sets `FACT and `SCHED.

localparam int FACT_IDLE  = 0;
localparam int FACT_INIT  = 1;
localparam int FACT_PEEL  = 3;
localparam int FACT_SWEEP = 4;
localparam int FACT_COPY  = 5;
localparam int FACT_DENSE = 6;
localparam int FACT_BACK  = 7;

function automatic logic fact_onehot(input logic [11:0] value);
    return (value != 12'd0) && ((value & (value - 12'd1)) == 12'd0);
endfunction

logic fact_front_pipe;
logic fact_front_sweep;

assign fact_front_pipe  = `SCHED.u_front.tokenizing | `SCHED.u_front.stage_valid[2]
                        | `SCHED.u_front.stage_valid[3] | `SCHED.u_front.stage_valid[4]
                        | `SCHED.u_front.update_pending;
assign fact_front_sweep = `SCHED.u_front.sweep_active | `SCHED.u_front.sweep_back[0]
                        | `SCHED.u_front.sweep_back[1] | `SCHED.u_front.sweep_back[2];

always_comb begin
    if (!first) begin
        // The column list serves the status reads of the dense phase at the
        // token's column, so no status update or sweep read may reach it
        `FACT(dense_status_token, ~(`SCHED.cols_phase[FACT_DENSE] & `SCHED.front_status_req) | `SCHED.u_front.token_take);

        // Phase register, its copies and unions
        `FACT(phase_onehot, fact_onehot(`SCHED.phase));
        `FACT(cols_phase_onehot, fact_onehot(`SCHED.cols_phase));
        `FACT(cols_phase_copy, ~rst_n | (`SCHED.cols_phase == `SCHED.phase)
              | (`SCHED.phase[FACT_IDLE] & (`SCHED.cols_phase[FACT_IDLE] | `SCHED.cols_phase[FACT_INIT])));
        `FACT(list_phase_onehot, fact_onehot(`SCHED.list_phase));
        `FACT(port_phase_onehot, fact_onehot(`SCHED.port_phase));
        `FACT(front_dense_copy, `SCHED.front_dense == (`SCHED.phase[FACT_DENSE] | `SCHED.phase[FACT_BACK]));
        `FACT(pick_select_copy, `SCHED.pick_select == (`SCHED.phase[FACT_PEEL] | `SCHED.phase[FACT_SWEEP]));

        // The selector offers picks in the peel phase only
        `FACT(select_in_peel, ~`SCHED.select_enable | `SCHED.phase[FACT_PEEL]);

        // The front is idle in the copy, and the dense phase opens on it
        `FACT(copy_front_idle, ~`SCHED.phase[FACT_COPY] | ~(fact_front_pipe | fact_front_sweep | `SCHED.sweep_start));
        `FACT(dense_front_idle, ~`SCHED.phase[FACT_DENSE] | ~(`SCHED.u_front.update_pending | fact_front_sweep | `SCHED.sweep_start));

        // Front tokens belong to busy contexts whose last token is to come
        `FACT(token_context, ~`SCHED.u_front.tokenizing
              | (`SCHED.u_front.ctx_busy[`SCHED.u_front.token_ctx]
                 & ~`SCHED.u_front.ctx_tokens[`SCHED.u_front.token_ctx]));
        `FACT(stage2_context, ~`SCHED.u_front.stage_valid[2]
              | (`SCHED.u_front.ctx_busy[`SCHED.u_front.stage_ctx[2]]
                 & ~`SCHED.u_front.ctx_tokens[`SCHED.u_front.stage_ctx[2]]));
        `FACT(stage3_context, ~`SCHED.u_front.stage_valid[3]
              | (`SCHED.u_front.ctx_busy[`SCHED.u_front.stage_ctx[3]]
                 & ~`SCHED.u_front.ctx_tokens[`SCHED.u_front.stage_ctx[3]]));
        `FACT(stage4_context, ~`SCHED.u_front.stage_valid[4]
              | (`SCHED.u_front.ctx_busy[`SCHED.u_front.stage_ctx[4]]
                 & ~`SCHED.u_front.ctx_tokens[`SCHED.u_front.stage_ctx[4]]));
        `FACT(last_token_context, ~`SCHED.u_front.last_token
              | (`SCHED.u_front.ctx_busy[`SCHED.u_front.last_ctx]
                 & ~`SCHED.u_front.ctx_tokens[`SCHED.u_front.last_ctx]));
        // A context's last token leaves the tokenizer and the tokens behind
        // it belong to the other context
        `FACT(last_token_gone, ~`SCHED.u_front.last_token | ~`SCHED.u_front.tokenizing
              | (`SCHED.u_front.token_ctx != `SCHED.u_front.last_ctx));
        `FACT(stage2_last_gone, ~(`SCHED.u_front.stage_valid[2] & `SCHED.u_front.stage_last[2])
              | ~`SCHED.u_front.tokenizing | (`SCHED.u_front.token_ctx != `SCHED.u_front.stage_ctx[2]));
        `FACT(stage3_last_gone, ~(`SCHED.u_front.stage_valid[3] & `SCHED.u_front.stage_last[3])
              | ~`SCHED.u_front.tokenizing | (`SCHED.u_front.token_ctx != `SCHED.u_front.stage_ctx[3]));
        `FACT(stage4_last_gone, ~(`SCHED.u_front.stage_valid[4] & `SCHED.u_front.stage_last[4])
              | ~`SCHED.u_front.tokenizing | (`SCHED.u_front.token_ctx != `SCHED.u_front.stage_ctx[4]));
        `FACT(stage3_last_before_2, ~(`SCHED.u_front.stage_valid[3] & `SCHED.u_front.stage_last[3] & `SCHED.u_front.stage_valid[2])
              | (`SCHED.u_front.stage_ctx[2] != `SCHED.u_front.stage_ctx[3]));
        `FACT(stage4_last_before_2, ~(`SCHED.u_front.stage_valid[4] & `SCHED.u_front.stage_last[4] & `SCHED.u_front.stage_valid[2])
              | (`SCHED.u_front.stage_ctx[2] != `SCHED.u_front.stage_ctx[4]));
        `FACT(stage4_last_before_3, ~(`SCHED.u_front.stage_valid[4] & `SCHED.u_front.stage_last[4] & `SCHED.u_front.stage_valid[3])
              | (`SCHED.u_front.stage_ctx[3] != `SCHED.u_front.stage_ctx[4]));
        `FACT(last_token_before_2, ~(`SCHED.u_front.last_token & `SCHED.u_front.stage_valid[2])
              | (`SCHED.u_front.stage_ctx[2] != `SCHED.u_front.last_ctx));
        `FACT(last_token_before_3, ~(`SCHED.u_front.last_token & `SCHED.u_front.stage_valid[3])
              | (`SCHED.u_front.stage_ctx[3] != `SCHED.u_front.last_ctx));
        `FACT(last_token_before_4, ~(`SCHED.u_front.last_token & `SCHED.u_front.stage_valid[4])
              | (`SCHED.u_front.stage_ctx[4] != `SCHED.u_front.last_ctx));
        `FACT(control_clear_with_clear, ~`SCHED.u_front.control_clear | `SCHED.u_front.clear);

        // Sweep reads only while the sweep runs
        `FACT(sweep_reads_active, `SCHED.u_front.sweep_active | ~fact_front_sweep);

        // Mask read queue count against its pointers
        `FACT(mask_queue_count, `SCHED.u_front.queue_count[2:0] == `SCHED.u_front.queue_tail - `SCHED.u_front.queue_head);

        // LDPC rows of the walked column stay within the three it has
        `FACT(walk_ldpc_index, 3'(`SCHED.u_walk.ldpc_index) + 3'(`SCHED.u_walk.ldpc_left) <= 3'd3);
    end
end
