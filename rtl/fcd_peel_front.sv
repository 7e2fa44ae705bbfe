// =============================================================================
// fcd_peel_front.sv    Pivot row forward substitution and status update
// =============================================================================

module fcd_peel_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        clear,
    input  logic        control_clear,
    input  logic        dense_phase,
    input  logic [8:0]  k,
    input  logic        wide,
    input  logic [5:0]  s_rows,
    input  logic [8:0]  first_received,
    input  logic [8:0]  l_cols,

    input  logic        pick_valid,
    input  logic [8:0]  pick_row,
    output logic        pick_ready,

    input  logic        hint_valid,
    input  logic [8:0]  hint_row,

    output logic        list_req,
    output logic        list_write,
    output logic [8:0]  list_addr,
    output logic [63:0] list_wdata,
    input  logic [63:0] list_rdata,

    output logic        status_req,
    output logic        status_write,
    output logic [5:0]  status_addr,
    output logic [63:0] status_wdata,
    output logic [6:0]  status_lanes,
    input  logic [63:0] status_rdata,

    output logic        tg_req_valid,
    input  logic        tg_req_ready,
    output logic [15:0] tg_req_index,
    input  logic        tg_col_valid,
    output logic        tg_col_ready,
    input  logic [8:0]  tg_col,
    input  logic        tg_col_last,

    output logic        walk_push,
    output logic [8:0]  walk_column,
    output logic [8:0]  walk_row,
    output logic        walk_listed,
    output logic        walk_head,
    output logic [8:0]  walk_early_column,
    output logic        lookahead_req,
    output logic [8:0]  lookahead_addr,
    input  logic        lookahead_grant,
    input  logic [3:0]  walk_space,

    output logic        op_valid,
    output logic        op_lookup,
    output logic [9:0]  op_data,
    output logic        op_pair,
    output logic [9:0]  op_second,
    input  logic        op_ready,

    input  logic        extra_valid,
    input  logic [5:0]  extra_index,
    output logic        extra_ready,

    input  logic        done_ready,
    output logic        done_valid,
    output logic [8:0]  done_row,
    output logic        done_pivot,
    output logic        done_masked,

    output logic        link_valid,
    output logic [8:0]  link_row,
    output logic [8:0]  link_next,

    output logic        reduce_start,
    output logic [63:0] reduce_mask,
    input  logic        reduce_done,
    input  logic        reduce_independent,
    input  logic        reduce_any,
    output logic        emit_start,
    input  logic        emit_idle,

    input  logic        sweep_start,
    output logic        sweep_done,

    output logic        busy,
    output logic        columns_left,
    output logic [6:0]  inact_count,
    output logic        limit_error
);

    localparam logic [8:0] NONE = 9'd511;

    // -------------------------------------------------------------------------
    // Status encoding, six 10-bit lanes per store word
    // -------------------------------------------------------------------------

    // {1, q} is PIVOT(q), {0, 1, 2'b00, u} is INACTIVE(u), {2'b00, x} is
    // ACTIVE with bit 7 set once the build has listed a received row.
    function automatic logic [9:0] pivot_status(input logic [8:0] row);
        return {1'b1, row};
    endfunction

    function automatic logic [9:0] inactive_status(input logic [5:0] index);
        return {2'b01, 2'b00, index};
    endfunction

    function automatic logic [6:0] lane_mask(input logic [2:0] lane);
        return 7'h01 << lane;
    endfunction

    // -------------------------------------------------------------------------
    // Clock gate for the wide datapath registers
    // -------------------------------------------------------------------------

    logic gated_clk;
    logic active;

    fcd_clock_gate u_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // -------------------------------------------------------------------------
    // Contexts
    // -------------------------------------------------------------------------

    // Two picks can be in flight: the older one collects its last mask reads
    // while the younger one looks up its statuses. Contexts retire in order.
    logic        ctx_busy     [2];
    logic [8:0]  ctx_row      [2];
    logic        ctx_started  [2];
    logic        ctx_tokens   [2];
    logic        ctx_found    [2];
    logic        ctx_deferred [2];
    logic [3:0]  ctx_reads    [2];
    logic        ctx_decided  [2];
    logic [63:0] ctx_mask     [2];
    logic        older;
    logic        younger;
    logic        alloc;
    logic        retired;
    logic        retired_ctx;
    logic        last_token;
    logic        last_ctx;
    logic        flip_valid;
    logic        flip_ctx;
    logic [5:0]  flip_index;
    logic        merge_pending [2];

    assign younger = ~older;

    // The wide mask select has a flop of its own, the complement of older,
    // so that the retire logic and the 64-bit mux do not share one driver.
    logic        newer;
    logic [63:0] older_mask;

    assign older_mask = newer ? ctx_mask[0] : ctx_mask[1];
    assign alloc   = ctx_busy[older] ? younger : older;

    // -------------------------------------------------------------------------
    // Tokenizer
    // -------------------------------------------------------------------------

    typedef enum logic [1:0] {
        SOURCE_LIST,
        SOURCE_LDPC,
        SOURCE_GEN
    } source_t;

    logic        tokenizing;
    logic        token_ctx;
    logic [8:0]  token_row;
    source_t     token_source;
    logic        row_read_pending;
    logic        word_wait;
    logic        word_loaded;
    logic [8:0]  word_slot [7];
    logic [2:0]  word_index;
    logic        gen_request;
    logic        accept_pick;

    logic        ldpc_start;
    logic        ldpc_valid;
    logic        ldpc_ready;
    logic [8:0]  ldpc_col;
    logic        ldpc_last;

    fcd_peel_ldpc u_ldpc (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (control_clear),
        .k         (k),
        .wide      (wide),
        .start     (ldpc_start),
        .row       (token_row[4:0]),
        .col_valid (ldpc_valid),
        .col_ready (ldpc_ready),
        .col       (ldpc_col),
        .col_last  (ldpc_last)
    );

    logic        token_valid;
    logic [8:0]  token_column;
    logic        token_last;
    logic        token_take;
    logic [8:0]  slot_after;

    logic [8:0]  prefetch_row;
    logic        prefetch_is_token;
    logic        word_live;
    logic        return_valid [3];
    logic        return_word  [3];
    logic        return_hint  [3];
    logic        return_ctx   [3];

    assign word_live  = word_wait & return_valid[2] & return_word[2]
                      & (~return_hint[2] | prefetch_is_token);
    assign slot_after = (word_index == 3'd6) ? NONE : word_slot[3'(word_index + 3'd1)];

    always_comb begin
        unique case (token_source)
            SOURCE_LIST: begin
                token_valid  = tokenizing & word_loaded;
                token_column = word_slot[word_index];
                token_last   = slot_after == NONE;
            end
            SOURCE_LDPC: begin
                token_valid  = tokenizing & ldpc_valid;
                token_column = ldpc_col;
                token_last   = ldpc_last;
            end
            default: begin
                token_valid  = tokenizing & tg_col_valid & ~gen_request;
                token_column = tg_col;
                token_last   = tg_col_last;
            end
        endcase
    end

    assign ldpc_ready   = (token_source == SOURCE_LDPC) & token_take;
    assign tg_col_ready = (token_source == SOURCE_GEN) & token_take;
    assign tg_req_valid = gen_request;
    assign tg_req_index = {7'd0, token_row - 9'(s_rows)};

    // -------------------------------------------------------------------------
    // Stage 1: status read, gated by credits for what stage 4 can push
    // -------------------------------------------------------------------------

    logic        update_pending;
    logic [5:0]  update_addr;
    logic [2:0]  update_lane;
    logic [9:0]  update_value;
    logic        room_two;
    logic        room_six;
    logic [3:0]  queue_count;
    logic        credit_ok;
    logic        sweep_active;
    logic        sweep_issue;

    assign credit_ok  = room_six & (queue_count <= 4'd3) & (walk_space >= 4'd5);
    assign token_take = token_valid & ~update_pending & ~sweep_active & credit_ok;

    // -------------------------------------------------------------------------
    // Stages 2 to 4 (no stall between stage 1 and stage 4)
    // -------------------------------------------------------------------------

    logic        stage_valid  [2:4];
    logic [8:0]  stage_column [2:4];
    logic        stage_last   [2:4];
    logic        stage_ctx    [2:4];
    logic        stage_ahead  [2:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 2; i <= 4; i++) begin
                stage_valid[i] <= 1'b0;
                stage_ahead[i] <= 1'b0;
            end
        end else if (clear) begin
            for (int i = 2; i <= 4; i++) begin
                stage_valid[i] <= 1'b0;
                stage_ahead[i] <= 1'b0;
            end
        end else begin
            stage_valid[2] <= token_take;
            stage_valid[3] <= stage_valid[2];
            stage_valid[4] <= stage_valid[3];
            stage_ahead[2] <= lookahead_req & lookahead_grant;
            stage_ahead[3] <= stage_ahead[2];
            stage_ahead[4] <= stage_ahead[3];
        end
    end

    always_ff @(posedge clk) begin
        stage_column[2] <= token_column;
        stage_last[2]   <= token_last;
        stage_ctx[2]    <= token_ctx;
        for (int i = 3; i <= 4; i++) begin
            stage_column[i] <= stage_column[i-1];
            stage_last[i]   <= stage_last[i-1];
            stage_ctx[i]    <= stage_ctx[i-1];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 4: classification
    // -------------------------------------------------------------------------

    // A status written in the last four cycles can be newer than the word the
    // token read, so the token matches it here.
    logic        log_valid  [4];
    logic [8:0]  log_column [4];
    logic [9:0]  log_value  [4];

    logic        v4;
    logic [8:0]  c4;
    logic        x4;
    logic [8:0]  row4;
    logic [9:0]  status;
    logic        is_pivot;
    logic        is_inactive;
    logic        is_active;
    logic [8:0]  pivot_row;
    logic [5:0]  inactive_index;
    logic        new_xor;
    logic        new_update;
    logic        new_inactivation;
    logic [9:0]  new_value;
    logic        refers_older;
    logic        deferred_now;
    logic        read_push;
    logic        push_start;

    assign v4   = stage_valid[4];
    assign c4   = stage_column[4];
    assign x4   = stage_ctx[4];
    assign row4 = ctx_row[x4];

    // Entries that are at least one cycle old are matched a stage early;
    // only the newest update is compared here.
    logic        early_hit;
    logic [9:0]  early_value;

    always_ff @(posedge clk) begin
        early_hit   <= 1'b0;
        early_value <= log_value[0];
        for (int i = 2; i >= 0; i--) begin
            if (log_valid[i] & (log_column[i] == stage_column[3])) begin
                early_hit   <= 1'b1;
                early_value <= log_value[i];
            end
        end
    end

    // The newest log entry is the column that left stage 4 in the last
    // cycle, so its match is a flop that compared stages 3 and 4 then.
    logic same_column;

    always_ff @(posedge clk) begin
        same_column <= stage_column[3] == c4;
    end

    always_comb begin
        status = early_hit ? early_value : status_rdata[10 * c4[8:6] +: 10];
        if (log_valid[0] & same_column) begin
            status = log_value[0];
        end
    end

    assign is_pivot       = status[9];
    assign is_inactive    = status[9:8] == 2'b01;
    assign is_active      = (status[9:8] == 2'b00) & ~dense_phase;
    assign pivot_row      = status[8:0];
    assign inactive_index = status[5:0];

    assign push_start       = v4 & ~ctx_started[x4];
    assign new_xor          = v4 & is_pivot & (pivot_row != row4);
    assign new_update       = v4 & is_active;
    assign new_inactivation = new_update & ctx_found[x4];
    assign new_value        = ctx_found[x4] ? inactive_status(inact_count[5:0]) : pivot_status(row4);
    assign refers_older     = (x4 == younger) & ctx_busy[older] & (pivot_row == ctx_row[older]);
    assign deferred_now     = new_xor & refers_older;
    assign read_push        = new_xor & ~refers_older;

    // -------------------------------------------------------------------------
    // Mask read queue and row list port
    // -------------------------------------------------------------------------

    logic [8:0]  queue_row [8];
    logic        queue_ctx [8];
    logic [2:0]  queue_head;
    logic [2:0]  queue_tail;
    logic        queue_pop;
    logic        retire;
    logic        retire_ready;
    logic        retire_write;
    logic        row_read_grant;
    logic        mask_return;

    // The tail entry is written in every cycle and counts only once the tail
    // moves past it, so the write waits for no classification.
    always_ff @(posedge gated_clk) begin
        if (~queue_count[3]) begin
            queue_row[queue_tail] <= pivot_row;
            queue_ctx[queue_tail] <= x4;
        end
    end

    // A received row's word is read in the cycle the pick is accepted, or
    // earlier: the row the walk pushes into an empty ripple is the next pick,
    // so its word is fetched at the push.
    logic        pick_listed;
    logic        early_read;
    logic        hint_read;
    logic        prefetch_valid;
    logic        prefetch_pending;
    logic        prefetch_hit;
    logic        prefetch_arrive;
    logic        prefetch_keep;

    assign pick_listed    = pick_row >= first_received;
    assign prefetch_hit   = (prefetch_valid | prefetch_pending) & (prefetch_row == pick_row);
    assign early_read     = accept_pick & pick_listed & ~retire_write & ~prefetch_hit;
    assign row_read_grant = row_read_pending & ~retire_write;
    assign hint_read      = hint_valid & ~dense_phase & ~retire_write & ~early_read & ~row_read_pending
                          & ~prefetch_pending & ~(accept_pick & prefetch_hit);
    assign queue_pop      = (queue_count != 4'd0) & ~retire_write & ~row_read_pending & ~early_read & ~hint_read;

    always_comb begin
        list_req   = retire_write | early_read | row_read_pending | hint_read | queue_pop;
        list_write = retire_write;
        list_wdata = older_mask;
        if (retire_write) begin
            list_addr = ctx_row[older];
        end else if (early_read) begin
            list_addr = pick_row;
        end else if (row_read_pending) begin
            list_addr = token_row;
        end else if (hint_read) begin
            list_addr = hint_row;
        end else begin
            list_addr = queue_row[queue_head];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                return_valid[i] <= 1'b0;
            end
        end else if (control_clear) begin
            for (int i = 0; i < 3; i++) begin
                return_valid[i] <= 1'b0;
            end
        end else begin
            return_valid[0] <= row_read_grant | early_read | hint_read | queue_pop;
            return_valid[1] <= return_valid[0];
            return_valid[2] <= return_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        return_word[0] <= row_read_grant | early_read | hint_read;
        return_hint[0] <= hint_read;
        return_ctx[0]  <= queue_ctx[queue_head];
        for (int i = 1; i < 3; i++) begin
            return_word[i] <= return_word[i-1];
            return_hint[i] <= return_hint[i-1];
            return_ctx[i]  <= return_ctx[i-1];
        end
    end

    assign mask_return = return_valid[2] & ~return_word[2];

    // -------------------------------------------------------------------------
    // Operation buffer
    // -------------------------------------------------------------------------

    // A run stays uncommitted until its row is known to be a pivot (peel) or
    // independent (dense solve) with at least one XOR, so the ops of a row that
    // turns out empty or dependent never reach the schedule.
    localparam int DEPTH = 40;

    logic [10:0] fifo_op [DEPTH];
    logic [5:0]  fifo_write;
    logic [DEPTH-1:0] read_hot;
    logic [DEPTH-1:0] after_hot;
    logic [DEPTH-1:0] lookup_flag;
    logic [5:0]  count_next;
    logic [5:0]  pending_next;
    logic [5:0]  fifo_count;
    logic [5:0]  fifo_pending;
    logic [5:0]  run_start;
    logic        run_xor;
    logic        run_xor_now;
    logic [1:0]  push_number;
    logic [5:0]  write_next;
    logic        commit;
    logic        discard;
    logic        pop_op;

    function automatic logic [5:0] wrap(input logic [5:0] value);
        return (value >= 6'(DEPTH)) ? value - 6'(DEPTH) : value;
    endfunction

    assign push_number  = 2'(push_start) + 2'(new_xor);
    assign write_next   = wrap(fifo_write + 6'(push_number));
    assign run_xor_now  = (run_xor & ~push_start) | new_xor;
    logic [1:0]  pop_number;
    logic        emit_active;
    logic        emit_begun;
    logic        push_extra;

    // The read position and the one after it are one-hot, so the op muxes
    // are AND-OR trees with no decode and a small load on each flop.
    function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] value);
        return {value[DEPTH-2:0], value[DEPTH-1]};
    endfunction

    always_comb begin
        op_data   = 10'd0;
        op_second = 10'd0;
        for (int i = 0; i < DEPTH; i++) begin
            lookup_flag[i] = fifo_op[i][10];
            op_data        = op_data | ({10{read_hot[i]}} & fifo_op[i][9:0]);
            op_second      = op_second | ({10{after_hot[i]}} & fifo_op[i][9:0]);
        end
    end

    assign op_valid     = fifo_count != 6'd0;
    assign op_lookup    = |(read_hot & lookup_flag);
    assign op_pair      = (fifo_count >= 6'd2) & ~|(after_hot & lookup_flag);
    assign pop_op       = op_valid & op_ready;
    assign pop_number   = pop_op ? (op_pair ? 2'd2 : 2'd1) : 2'd0;
    assign extra_ready  = emit_active & room_two;
    assign push_extra   = extra_valid & extra_ready;

    always_ff @(posedge gated_clk) begin
        if (push_start) begin
            fifo_op[fifo_write] <= {2'b01, row4};
            if (new_xor) begin
                fifo_op[wrap(fifo_write + 6'd1)] <= {2'b00, pivot_row};
            end
        end else if (new_xor) begin
            fifo_op[fifo_write] <= {2'b00, pivot_row};
        end else if (push_extra) begin
            fifo_op[fifo_write] <= {1'b1, 4'd0, extra_index};
        end
    end

    // Peel: decided at the last token, a pivot with one XOR or more commits.
    // Dense solve: decided by the reduction of the retiring row.
    logic dense_wait;

    always_comb begin
        commit  = 1'b0;
        discard = 1'b0;
        if (~dense_phase & v4 & stage_last[4]) begin
            if ((ctx_found[x4] | new_update) & run_xor_now) begin
                commit = 1'b1;
            end else begin
                discard = 1'b1;
            end
        end else if (dense_phase & dense_wait & reduce_done) begin
            if (reduce_independent & (run_xor | reduce_any)) begin
                commit = 1'b1;
            end else begin
                discard = 1'b1;
            end
        end
    end

    // Free room is kept in flops so that the token credit and the solver's
    // op ready see no adder. It is taken from the present counts with room
    // for the two ops one cycle can add, which keeps the status lookup and
    // the read pointer off this path.
    logic [5:0] count_kept;

    // The sums for each number of pushed ops are formed ahead of the
    // classification that picks one.
    logic [5:0] commit_sum [3];
    logic [5:0] pending_sum [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            commit_sum[i]  = fifo_count + fifo_pending + 6'(i);
            pending_sum[i] = fifo_pending + 6'(i);
        end
    end

    always_comb begin
        count_kept   = fifo_count;
        pending_next = fifo_pending;
        if (clear) begin
            count_kept   = 6'd0;
            pending_next = 6'd0;
        end else if (commit) begin
            count_kept   = commit_sum[push_number];
            pending_next = 6'd0;
        end else if (discard) begin
            pending_next = 6'd0;
        end else if (push_extra) begin
            count_kept   = fifo_count + 6'd1;
        end else begin
            pending_next = pending_sum[push_number];
        end
        count_next = clear ? 6'd0 : count_kept - 6'(pop_number);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write   <= 6'd0;
            read_hot     <= DEPTH'(1);
            after_hot    <= DEPTH'(2);
            fifo_count   <= 6'd0;
            fifo_pending <= 6'd0;
            room_two     <= 1'b1;
            room_six     <= 1'b1;
            run_start    <= 6'd0;
            run_xor      <= 1'b0;
        end else if (clear) begin
            fifo_write   <= 6'd0;
            read_hot     <= DEPTH'(1);
            after_hot    <= DEPTH'(2);
            fifo_count   <= 6'd0;
            fifo_pending <= 6'd0;
            room_two     <= 1'b1;
            room_six     <= 1'b1;
            run_start    <= 6'd0;
            run_xor      <= 1'b0;
        end else begin
            fifo_count   <= count_next;
            fifo_pending <= pending_next;
            room_two     <= 7'(fifo_count) + 7'(fifo_pending) <= 7'(DEPTH - 4);
            room_six     <= 7'(fifo_count) + 7'(fifo_pending) <= 7'(DEPTH - 8);
            if (push_start) begin
                run_start <= fifo_write;
            end
            if (v4) begin
                run_xor <= run_xor_now;
            end
            if (commit) begin
                fifo_write <= write_next;
            end else if (discard) begin
                fifo_write <= push_start ? fifo_write : run_start;
            end else if (push_extra) begin
                fifo_write <= wrap(fifo_write + 6'd1);
            end else begin
                fifo_write <= write_next;
            end
            if (pop_op) begin
                read_hot  <= op_pair ? rotate(after_hot) : after_hot;
                after_hot <= op_pair ? rotate(rotate(after_hot)) : rotate(after_hot);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Retirement of the older context
    // -------------------------------------------------------------------------

    assign retire_ready = ctx_busy[older] & ctx_tokens[older] & (ctx_reads[older] == 4'd0)
                        & ~ctx_deferred[older] & ~merge_pending[older]
                        & ~(mask_return & (return_ctx[2] == older));
    assign retire_write = retire_ready & ~dense_phase & ctx_found[older] & done_ready;
    assign retire       = retire_ready & (dense_phase ? ctx_decided[older] : done_ready);

    // -------------------------------------------------------------------------
    // Context and tokenizer control
    // -------------------------------------------------------------------------

    assign accept_pick = pick_valid & pick_ready;

    logic ctx_here [2];
    logic ctx_back [2];

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            ctx_here[i] = v4 & (x4 == 1'(i));
            ctx_back[i] = mask_return & (return_ctx[2] == 1'(i));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older            <= 1'b0;
            newer            <= 1'b1;
            tokenizing       <= 1'b0;
            token_ctx        <= 1'b0;
            token_row        <= 9'd0;
            token_source     <= SOURCE_LIST;
            row_read_pending <= 1'b0;
            word_wait        <= 1'b0;
            word_loaded      <= 1'b0;
            word_index       <= 3'd0;
            gen_request      <= 1'b0;
            ldpc_start       <= 1'b0;
            link_valid       <= 1'b0;
            link_row         <= 9'd0;
            link_next        <= 9'd0;
            for (int i = 0; i < 2; i++) begin
                ctx_busy[i]     <= 1'b0;
                ctx_row[i]      <= 9'd0;
                ctx_started[i]  <= 1'b0;
                ctx_tokens[i]   <= 1'b0;
                ctx_found[i]    <= 1'b0;
                ctx_deferred[i] <= 1'b0;
                ctx_reads[i]    <= 4'd0;
                ctx_decided[i]  <= 1'b0;
            end
        end else if (control_clear) begin
            older            <= 1'b0;
            newer            <= 1'b1;
            tokenizing       <= 1'b0;
            row_read_pending <= 1'b0;
            word_wait        <= 1'b0;
            word_loaded      <= 1'b0;
            gen_request      <= 1'b0;
            ldpc_start       <= 1'b0;
            link_valid       <= 1'b0;
            for (int i = 0; i < 2; i++) begin
                ctx_busy[i] <= 1'b0;
            end
        end else begin
            ldpc_start <= 1'b0;
            link_valid <= 1'b0;

            // Pick acceptance
            if (accept_pick) begin
                tokenizing  <= 1'b1;
                token_ctx   <= alloc;
                token_row   <= pick_row;
                word_index  <= 3'd0;
                word_loaded <= 1'b0;
                if (pick_row < 9'(s_rows)) begin
                    token_source <= SOURCE_LDPC;
                    ldpc_start   <= 1'b1;
                end else if (pick_row < first_received) begin
                    token_source <= SOURCE_GEN;
                    gen_request  <= 1'b1;
                end else begin
                    token_source     <= SOURCE_LIST;
                    row_read_pending <= ~early_read & ~prefetch_hit;
                    word_wait        <= early_read | (prefetch_hit & prefetch_pending & ~prefetch_arrive);
                    word_loaded      <= prefetch_hit & (prefetch_valid | prefetch_arrive);
                end
            end

            // Row word and generator request
            if (row_read_grant) begin
                row_read_pending <= 1'b0;
                word_wait        <= 1'b1;
            end
            if (gen_request & tg_req_ready) begin
                gen_request <= 1'b0;
            end
            if (word_live) begin
                word_wait   <= 1'b0;
                word_loaded <= 1'b1;
            end
            if (word_live | (accept_pick & pick_listed & prefetch_hit & (prefetch_valid | prefetch_arrive))) begin
                link_valid <= 1'b1;
                link_row   <= word_live ? token_row : pick_row;
                link_next  <= (word_live | prefetch_arrive) ? list_rdata[62:54] : word_slot[6];
            end

            // Token issue
            if (token_take) begin
                word_index <= word_index + 3'd1;
                if (token_last) begin
                    tokenizing  <= 1'b0;
                    word_loaded <= 1'b0;
                end
            end

            // Per-context state
            for (int i = 0; i < 2; i++) begin
                if (accept_pick & (alloc == 1'(i))) begin
                    ctx_busy[i]     <= 1'b1;
                    ctx_row[i]      <= pick_row;
                    ctx_started[i]  <= 1'b0;
                    ctx_tokens[i]   <= 1'b0;
                    ctx_found[i]    <= 1'b0;
                    ctx_deferred[i] <= 1'b0;
                    ctx_reads[i]    <= 4'd0;
                    ctx_decided[i]  <= 1'b0;
                end else begin
                    ctx_reads[i] <= ctx_reads[i] + 4'(ctx_here[i] & read_push) - 4'(ctx_back[i]);
                    if (last_token & (last_ctx == 1'(i))) begin
                        ctx_tokens[i] <= 1'b1;
                    end
                    if (ctx_here[i]) begin
                        ctx_started[i] <= 1'b1;
                        if (new_update) begin
                            ctx_found[i] <= 1'b1;
                        end
                    end
                    if (retire & (older == 1'(i))) begin
                        ctx_busy[i] <= 1'b0;
                    end
                    if (retire & (older != 1'(i))) begin
                        ctx_deferred[i] <= 1'b0;
                    end else if (ctx_here[i] & deferred_now) begin
                        ctx_deferred[i] <= 1'b1;
                    end
                    if (dense_wait & reduce_done & ~(reduce_independent & reduce_any) & (older == 1'(i))) begin
                        ctx_decided[i] <= 1'b1;
                    end
                    if (emit_active & emit_begun & emit_idle & (older == 1'(i))) begin
                        ctx_decided[i] <= 1'b1;
                    end
                end
            end
            if (retire) begin
                older <= younger;
                newer <= ~newer;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Mask accumulation
    // -------------------------------------------------------------------------

    // Mask updates are applied a cycle after the events that cause them, so
    // that the status classification and the retire decision stay off the
    // 128 mask flops. A bit flip of stage 4 lands in stage 5, and the tokens
    // of a context count as done one cycle later to match. The mask of a
    // retiring context is merged into a context that refers to it in the
    // next cycle, while it is still held, and that context waits for it.
    // A mask is cleared the cycle after its context retires. The report of
    // the retired row reads the mask in that cycle, and a new pick flips no
    // bit before its fifth cycle. Reads of an abandoned block are dropped at
    // the start, so that none lands in a cleared mask.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retired          <= 1'b0;
            retired_ctx      <= 1'b0;
            last_token       <= 1'b0;
            last_ctx         <= 1'b0;
            flip_valid       <= 1'b0;
            flip_ctx         <= 1'b0;
            flip_index       <= 6'd0;
            merge_pending[0] <= 1'b0;
            merge_pending[1] <= 1'b0;
        end else if (clear) begin
            retired          <= 1'b0;
            last_token       <= 1'b0;
            flip_valid       <= 1'b0;
            merge_pending[0] <= 1'b0;
            merge_pending[1] <= 1'b0;
        end else begin
            retired     <= retire;
            retired_ctx <= older;
            last_token  <= v4 & stage_last[4];
            last_ctx    <= x4;
            flip_valid  <= v4 & (is_inactive | new_inactivation);
            flip_ctx    <= x4;
            flip_index  <= is_inactive ? inactive_index : inact_count[5:0];
            for (int i = 0; i < 2; i++) begin
                merge_pending[i] <= retire & (older != 1'(i))
                                  & (ctx_deferred[i] | (deferred_now & (x4 == 1'(i))));
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 2; i++) begin
            logic [63:0] value;
            value = ctx_mask[i];
            if (retired & (retired_ctx == 1'(i))) begin
                value = 64'd0;
            end
            if (flip_valid & (flip_ctx == 1'(i))) begin
                value[flip_index] = ~value[flip_index];
            end
            if (mask_return & (return_ctx[2] == 1'(i))) begin
                value = value ^ list_rdata;
            end
            if (merge_pending[i]) begin
                value = value ^ ctx_mask[1 - i];
            end
            if (clear) begin
                value = 64'd0;
            end
            ctx_mask[i] <= value;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (word_live) begin
            for (int i = 0; i < 7; i++) begin
                word_slot[i] <= list_rdata[9*i +: 9];
            end
        end else if (prefetch_arrive & prefetch_keep) begin
            for (int i = 0; i < 7; i++) begin
                word_slot[i] <= list_rdata[9*i +: 9];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Prefetch state
    // -------------------------------------------------------------------------

    // The fetched word waits in the slot registers, so it is kept only while
    // the tokenizer does not need them.
    assign prefetch_arrive = return_valid[2] & return_hint[2] & prefetch_pending;
    assign prefetch_keep   = ~(tokenizing & (token_source == SOURCE_LIST)) | (accept_pick & prefetch_hit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_valid   <= 1'b0;
            prefetch_pending <= 1'b0;
            prefetch_row     <= 9'd0;
        end else if (control_clear) begin
            prefetch_valid   <= 1'b0;
            prefetch_pending <= 1'b0;
        end else begin
            if (hint_read) begin
                prefetch_row     <= hint_row;
                prefetch_pending <= 1'b1;
                prefetch_valid   <= 1'b0;
            end else if (prefetch_arrive) begin
                prefetch_pending <= 1'b0;
                prefetch_valid   <= prefetch_keep;
            end
            if (word_live | (accept_pick & pick_listed & ~prefetch_hit)) begin
                prefetch_valid <= 1'b0;
            end
            if (accept_pick & prefetch_hit & ~hint_read) begin
                prefetch_valid   <= 1'b0;
                prefetch_pending <= 1'b0;
            end
        end
    end

    // Whether the prefetched row is the row being tokenized, kept in a flop
    // so that the arriving word is taken without a compare. The four
    // compares run first and the late selects come last.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_is_token <= 1'b1;
        end else begin
            unique case ({hint_read & ~control_clear, accept_pick & ~control_clear})
                2'b11: prefetch_is_token <= hint_row == pick_row;
                2'b10: prefetch_is_token <= hint_row == token_row;
                2'b01: prefetch_is_token <= prefetch_row == pick_row;
                default: prefetch_is_token <= prefetch_row == token_row;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Final inactivation sweep
    // -------------------------------------------------------------------------

    // Every column still active is inactivated in ascending order. A lane
    // holds 64 consecutive columns, so the sweep reads one lane's words in
    // order and skips lanes whose active count is zero.
    logic [2:0]  sweep_lane;
    logic [5:0]  sweep_word;
    logic        sweep_words_done;
    logic        sweep_back [3];
    logic [5:0]  sweep_addr [3];
    logic [9:0]  sweep_status;
    logic        sweep_hit;
    logic [6:0]  lane_count [6];
    logic        lane_empty;

    assign sweep_status = status_rdata[10 * sweep_lane +: 10];
    assign sweep_hit    = sweep_back[2] & (sweep_status[9:8] == 2'b00) & ~lane_empty;
    assign lane_empty   = lane_count[sweep_lane] == 7'd0;
    assign sweep_issue  = sweep_active & ~update_pending & ~lane_empty & ~sweep_words_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active     <= 1'b0;
            sweep_lane       <= 3'd0;
            sweep_word       <= 6'd0;
            sweep_words_done <= 1'b0;
            sweep_done       <= 1'b0;
            for (int i = 0; i < 3; i++) begin
                sweep_back[i] <= 1'b0;
                sweep_addr[i] <= 6'd0;
            end
        end else if (control_clear) begin
            sweep_active <= 1'b0;
            sweep_done   <= 1'b0;
            for (int i = 0; i < 3; i++) begin
                sweep_back[i] <= 1'b0;
            end
        end else begin
            sweep_done    <= 1'b0;
            sweep_back[0] <= sweep_issue;
            sweep_back[1] <= sweep_back[0];
            sweep_back[2] <= sweep_back[1];
            sweep_addr[0] <= sweep_word;
            sweep_addr[1] <= sweep_addr[0];
            sweep_addr[2] <= sweep_addr[1];
            if (sweep_start) begin
                sweep_active     <= 1'b1;
                sweep_lane       <= 3'd0;
                sweep_word       <= 6'd0;
                sweep_words_done <= 1'b0;
            end else if (sweep_active) begin
                if (sweep_issue) begin
                    sweep_word <= sweep_word + 6'd1;
                    if (sweep_word == 6'd63) begin
                        sweep_words_done <= 1'b1;
                    end
                end else if (~sweep_back[0] & ~sweep_back[1] & ~sweep_back[2] & ~update_pending) begin
                    sweep_word       <= 6'd0;
                    sweep_words_done <= 1'b0;
                    if (sweep_lane == 3'd5) begin
                        sweep_active <= 1'b0;
                        sweep_done   <= 1'b1;
                    end else begin
                        sweep_lane <= sweep_lane + 3'd1;
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Status updates, inactivation count, lane counts
    // -------------------------------------------------------------------------

    logic       any_update;
    logic       any_inactivation;
    logic [8:0] update_column;
    logic [9:0] any_value;
    logic [6:0] lane_next [6];
    logic       columns_left_next;

    assign any_update       = new_update | sweep_hit;
    assign any_inactivation = new_inactivation | sweep_hit;
    assign update_column    = sweep_hit ? {sweep_lane, sweep_addr[2]} : c4;
    assign any_value        = sweep_hit ? inactive_status(inact_count[5:0]) : new_value;

    // Active columns left in each lane. The summary is a flop, so that the
    // selector sees it without the compare tree.
    always_comb begin
        logic step;
        logic left;
        left = 1'b0;
        for (int i = 0; i < 6; i++) begin
            step         = any_update & (update_column[8:6] == 3'(i));
            lane_next[i] = lane_count[i];
            if (clear) begin
                lane_next[i] = (l_cols >= 9'(64 * (i + 1))) ? 7'd64
                             : (l_cols > 9'(64 * i)) ? 7'(l_cols - 9'(64 * i)) : 7'd0;
            end else if (step) begin
                lane_next[i] = lane_count[i] - 7'd1;
            end
            if (step ? (lane_count[i] > 7'd1) : (lane_count[i] != 7'd0)) begin
                left = 1'b1;
            end
        end
        columns_left_next = clear ? (l_cols != 9'd0) : left;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_pending <= 1'b0;
            update_addr    <= 6'd0;
            update_lane    <= 3'd0;
            update_value   <= 10'd0;
            inact_count    <= 7'd0;
            limit_error    <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                log_valid[i]  <= 1'b0;
                log_column[i] <= 9'd0;
                log_value[i]  <= 10'd0;
            end
            for (int i = 0; i < 6; i++) begin
                lane_count[i] <= 7'd0;
            end
            columns_left <= 1'b0;
        end else if (clear) begin
            update_pending <= 1'b0;
            inact_count    <= 7'd0;
            limit_error    <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                log_valid[i] <= 1'b0;
            end
            lane_count   <= lane_next;
            columns_left <= columns_left_next;
        end else begin
            limit_error    <= 1'b0;
            update_pending <= any_update;
            if (any_update) begin
                update_addr  <= update_column[5:0];
                update_lane  <= update_column[8:6];
                update_value <= any_value;
            end
            lane_count   <= lane_next;
            columns_left <= columns_left_next;
            if (any_inactivation) begin
                if (inact_count == 7'd64) begin
                    limit_error <= 1'b1;
                end else begin
                    inact_count <= inact_count + 7'd1;
                end
            end
            log_valid[0]  <= new_update;
            log_column[0] <= c4;
            log_value[0]  <= new_value;
            for (int i = 1; i < 4; i++) begin
                log_valid[i]  <= log_valid[i-1];
                log_column[i] <= log_column[i-1];
                log_value[i]  <= log_value[i-1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Mask read queue pointers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else if (clear) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (read_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + 4'(read_push) - 4'(queue_pop);
        end
    end

    // -------------------------------------------------------------------------
    // Retirement report and dense solve hand-off
    // -------------------------------------------------------------------------

    // The retired context keeps its mask for the cycle of the report, and
    // no update reaches that mask at the retire, so the test of the older
    // mask at the retire is registered with the report.

    // The reduction ops of an independent row follow its committed forward
    // ops through the buffer before the row retires, so the next row's ops
    // come after them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid    <= 1'b0;
            done_row      <= 9'd0;
            done_pivot    <= 1'b0;
            done_masked   <= 1'b0;
            reduce_start  <= 1'b0;
            dense_wait    <= 1'b0;
            emit_start    <= 1'b0;
            emit_active   <= 1'b0;
            emit_begun    <= 1'b0;
        end else if (control_clear) begin
            done_valid    <= 1'b0;
            reduce_start  <= 1'b0;
            dense_wait    <= 1'b0;
            emit_start    <= 1'b0;
            emit_active   <= 1'b0;
            emit_begun    <= 1'b0;
        end else begin
            done_valid    <= retire & ~dense_phase;
            reduce_start  <= 1'b0;
            emit_start    <= 1'b0;
            if (retire) begin
                done_row    <= ctx_row[older];
                done_pivot  <= ctx_found[older];
                done_masked <= newer ? (ctx_mask[0] != 64'd0) : (ctx_mask[1] != 64'd0);
            end
            if (dense_phase & retire_ready & ~ctx_decided[older] & ~dense_wait & ~reduce_start & ~emit_active) begin
                reduce_start <= 1'b1;
                dense_wait   <= 1'b1;
            end
            if (dense_wait & reduce_done) begin
                dense_wait    <= 1'b0;
                if (reduce_independent & reduce_any) begin
                    emit_start  <= 1'b1;
                    emit_active <= 1'b1;
                    emit_begun  <= 1'b0;
                end
            end
            if (emit_active) begin
                emit_begun <= 1'b1;
                if (emit_begun & emit_idle) begin
                    emit_active <= 1'b0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Status port
    // -------------------------------------------------------------------------

    always_comb begin
        status_req   = update_pending | sweep_issue | token_take;
        status_write = update_pending;
        status_wdata = {4'd0, {6{update_value}}};
        status_lanes = lane_mask(update_lane);
        if (update_pending) begin
            status_addr = update_addr;
        end else if (sweep_issue) begin
            status_addr = sweep_word;
        end else begin
            status_addr = token_column[5:0];
        end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    assign walk_push   = new_update;
    assign walk_column = c4;
    assign walk_row    = row4;
    assign walk_listed = status[7];

    // The column's list head word is read beside its status, so a column
    // picked here can start its walk without another read.
    assign lookahead_req  = token_take & ~dense_phase;
    assign lookahead_addr = token_column;
    assign walk_head      = stage_ahead[4];

    assign walk_early_column = stage_column[3];
    // The solver takes the mask the cycle after the reduction start was
    // decided. The older context had retired every update by then, so a
    // registered copy gives the same mask without the context mux.
    always_ff @(posedge gated_clk) begin
        reduce_mask <= older_mask;
    end

    assign pick_ready = ~ctx_busy[alloc] & ~tokenizing & ~sweep_active
                      & ~(dense_phase & (ctx_busy[0] | ctx_busy[1]));

    assign busy   = ctx_busy[0] | ctx_busy[1] | tokenizing | update_pending | (fifo_count != 6'd0)
                  | (fifo_pending != 6'd0) | sweep_active | dense_wait | sweep_start | emit_active;
    assign active = clear | busy | pick_valid | dense_phase | retired;

endmodule
