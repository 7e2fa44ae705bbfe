// =============================================================================
// fcd_peel_sched.sv    Peeling scheduler, schedule writer and address service
// =============================================================================

module fcd_peel_sched (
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
    output logic        sched_done,
    output logic        sched_error,
    output logic [3:0]  sched_error_code,
    output logic [6:0]  inact_count,
    output logic [10:0] sched_words,

    input  logic        id_valid,
    output logic        id_ready,
    input  logic [15:0] id_value,

    output logic        tg_req_valid,
    input  logic        tg_req_ready,
    output logic [1:0]  tg_req_kind,
    output logic [15:0] tg_req_index,
    input  logic        tg_col_valid,
    output logic        tg_col_ready,
    input  logic [8:0]  tg_col,
    input  logic        tg_col_last,

    input  logic        ax_req_valid,
    output logic        ax_req_ready,
    input  logic        ax_req_kind,
    input  logic [8:0]  ax_req_row,
    input  logic [15:0] ax_req_id,
    output logic        ax_addr_valid,
    input  logic        ax_addr_ready,
    output logic [8:0]  ax_addr,
    output logic        ax_addr_last,

    output logic        sw_valid,
    output logic [9:0]  sw_addr,
    output logic [63:0] sw_data
);

    localparam logic [8:0] NONE          = 9'd511;
    localparam logic [8:0] ORDER_BASE    = 9'd460;
    localparam logic [8:0] ENTRY_BASE    = 9'd448;
    localparam logic [9:0] OP_MASK       = 10'h1FF;
    localparam logic [9:0] OP_END        = 10'h3FF;

    // Tuple generator values as seen inside (after the registered-ready
    // buffer at the port)
    logic        tgc_valid;
    logic        tgc_ready;
    logic [8:0]  tgc_value;
    logic        tgc_last;

    localparam logic [3:0] CODE_INACT    = 4'd4;
    localparam logic [3:0] CODE_RANK     = 4'd5;
    localparam logic [3:0] CODE_OVERFLOW = 4'd6;
    localparam logic [3:0] CODE_ADJ      = 4'd7;

    // Row-degree store word: [15:7] build tail, ripple link, column map or
    // dense pivot entry by phase, [6:4] build fill, [3] pivot, [2:0] degree.
    // Writes enable whole fields.
    localparam logic [3:0] FIELD_LINK   = 4'b1000;
    localparam logic [3:0] FIELD_FILL   = 4'b0100;
    localparam logic [3:0] FIELD_BUILD  = 4'b1100;
    localparam logic [3:0] FIELD_ROW    = 4'b0011;
    localparam logic [3:0] FIELD_PIVOT  = 4'b0010;
    localparam logic [3:0] FIELD_DEGREE = 4'b0001;
    localparam logic [15:0] PIVOT_BIT   = 16'h0008;

    // -------------------------------------------------------------------------
    // Block configuration
    // -------------------------------------------------------------------------

    logic [8:0] k;
    logic [9:0] n;
    logic [5:0] s;
    logic [5:0] h;
    logic [8:0] l;
    logic       wide;
    logic [8:0] first_received;
    logic [8:0] last_received;

    always_ff @(posedge clk) begin
        if (sched_start) begin
            k <= cfg_k;
            n <= cfg_num_rx;
            s <= s_rows;
            h <= h_rows;
            l <= l_cols;
        end
    end

    // The received row bounds are registered to keep the adders off the
    // pick and scan paths. Nothing reads them before peeling.
    always_ff @(posedge clk) begin
        first_received <= 9'(s) + 9'(h);
        last_received  <= 9'(s) + 9'(h) + 9'(n) - 9'd1;
    end

    assign wide = s[5];

    // -------------------------------------------------------------------------
    // Phases
    // -------------------------------------------------------------------------

    // One flop per phase, so that no consumer decodes a state vector
    localparam int IDLE    = 0;
    localparam int INIT    = 1;
    localparam int BUILD   = 2;
    localparam int PEEL    = 3;
    localparam int SWEEP   = 4;
    localparam int COPY    = 5;
    localparam int DENSE   = 6;
    localparam int BACK    = 7;
    localparam int SUBST   = 8;
    localparam int FINISH  = 9;
    localparam int MAP     = 10;
    localparam int SERVICE = 11;
    localparam int PHASES  = 12;

    localparam logic [PHASES-1:0] RAW_PHASES   = (1 << INIT) | (1 << BUILD) | (1 << PEEL) | (1 << SWEEP) | (1 << COPY);
    localparam logic [PHASES-1:0] FRONT_PHASES = (1 << PEEL) | (1 << SWEEP) | (1 << DENSE);
    localparam logic [PHASES-1:0] SOLVE_PHASES = (1 << DENSE) | (1 << BACK);
    localparam logic [PHASES-1:0] ORDER_PHASES = (1 << DENSE) | (1 << BACK) | (1 << SUBST);
    localparam logic [PHASES-1:0] PICK_PHASES  = (1 << PEEL) | (1 << SWEEP);
    localparam logic [PHASES-1:0] ENTRY_PHASES = (1 << INIT) | (1 << BUILD);

    logic [PHASES-1:0] phase;
    logic [PHASES-1:0] phase_next;
    logic              clear;
    logic              fail;
    logic [3:0]        fail_code;
    logic              raw_phase;
    logic              front_phase;
    logic              front_dense;
    logic              status_columns;
    logic              pick_select;
    logic              entry_phase;
    logic              solver_dense_n;
    logic              solver_back_n;
    logic [PHASES-1:0] list_phase_n;
    logic [PHASES-1:0] list_phase;
    logic [PHASES-1:0] cols_phase_n;
    logic [PHASES-1:0] cols_phase;
    logic [PHASES-1:0] port_phase;

    // The start pulse is registered here before it fans out to every unit of
    // the scheduler. The configuration is captured a cycle ahead of it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b0;
        end else begin
            clear <= sched_start;
        end
    end

    // The selector, the dense solver, the front, the ripple and the walk
    // take copies of their own to split the fanout tree. Each copy has a different form (reset or
    // not, hold or not, inverted or not) so that synthesis keeps it apart
    // from the others. The units are held in reset for longer than a copy
    // takes to settle.
    logic select_clear;
    logic solver_clear;
    logic front_clear_n;
    logic ripple_clear_n;
    logic walk_clear_n;

    always_ff @(posedge clk) begin
        select_clear <= sched_start;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solver_clear <= 1'b0;
        end else if (sched_start | solver_clear) begin
            solver_clear <= sched_start;
        end
    end

    always_ff @(posedge clk) begin
        front_clear_n <= ~sched_start;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ripple_clear_n <= 1'b1;
        end else begin
            ripple_clear_n <= ~sched_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_clear_n <= 1'b1;
        end else if (sched_start | ~walk_clear_n) begin
            walk_clear_n <= ~sched_start;
        end
    end

    // The front's context control, prefetch, sweep, read returns,
    // retirement report and LDPC row generator take a second copy, whose
    // form is a synchronous reset.
    logic front_control_clear;

    always_ff @(posedge clk) begin
        front_control_clear <= sched_start & rst_n;
    end

    // The scheduler's own sections take copies in the same way: the phase
    // sequencing, the pivot order, the pivot order reads and the address
    // service, the op path, the writer and the column map. Copies that are
    // set by the reset clear a section whose reset and clear values agree.
    logic phase_clear;
    logic order_clear_n;
    logic subst_clear;
    logic path_clear;
    logic writer_clear_n;
    logic map_clear_n;

    always_ff @(posedge clk) begin
        if (sched_start | phase_clear) begin
            phase_clear <= sched_start;
        end
    end

    always_ff @(posedge clk) begin
        if (sched_start | ~order_clear_n) begin
            order_clear_n <= ~sched_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subst_clear <= 1'b1;
        end else begin
            subst_clear <= sched_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_clear <= 1'b1;
        end else if (sched_start | path_clear) begin
            path_clear <= sched_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_clear_n <= 1'b0;
        end else begin
            writer_clear_n <= ~sched_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_clear_n <= 1'b0;
        end else if (sched_start | ~map_clear_n) begin
            map_clear_n <= ~sched_start;
        end
    end

    // Signals used ahead of their sections
    logic        build_over;
    logic        done_ready;
    logic        tg_drain;
    logic        tg_draining;
    logic        op_path_busy;
    logic        writer_flushed_seen;
    logic        subst_read;
    logic        subst_arrive;
    logic        subst_emit;
    logic        map_word_request;
    logic        map_done;
    logic [8:0]  front_pick_row_latched;
    logic        service_row_take;

    // -------------------------------------------------------------------------
    // Adjacency and row-degree stores
    // -------------------------------------------------------------------------

    logic        list_en,   list_en_next;
    logic        list_we,   list_we_next;
    logic [8:0]  list_addr, list_addr_next;
    logic [63:0] list_data, list_data_next;
    logic        list_rest, list_rest_next;
    logic [63:0] list_rdata;

    logic        cols_en,   cols_en_next;
    logic        cols_we,   cols_we_next;
    logic [8:0]  cols_addr, cols_addr_next;
    logic [63:0] cols_data, cols_data_next;
    logic [7:0]  cols_group, cols_group_next;
    logic [63:0] cols_rdata;

    logic        a_en,   a_en_next;
    logic        a_we,   a_we_next;
    logic [8:0]  a_addr, a_addr_next;
    logic [15:0] a_data, a_data_next;
    logic [3:0]  a_mask, a_mask_next;
    logic [15:0] a_rdata;

    logic        b_en,   b_en_next;
    logic        b_we,   b_we_next;
    logic [8:0]  b_addr, b_addr_next;
    logic [15:0] b_data, b_data_next;
    logic [3:0]  b_mask, b_mask_next;
    logic [15:0] b_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_en <= 1'b0;
            cols_en <= 1'b0;
            a_en    <= 1'b0;
            b_en    <= 1'b0;
        end else begin
            list_en <= list_en_next;
            cols_en <= cols_en_next;
            a_en    <= a_en_next;
            b_en    <= b_en_next;
        end
    end

    always_ff @(posedge clk) begin
        list_we   <= list_we_next;
        list_addr <= list_addr_next;
        list_data <= list_data_next;
        list_rest <= list_rest_next;
        cols_we   <= cols_we_next;
        cols_addr <= cols_addr_next;
        cols_data <= cols_data_next;
        cols_group <= cols_group_next;
        a_we      <= a_we_next;
        a_addr    <= a_addr_next;
        a_data    <= a_data_next;
        a_mask    <= a_mask_next;
        b_we      <= b_we_next;
        b_addr    <= b_addr_next;
        b_data    <= b_data_next;
        b_mask    <= b_mask_next;
    end

    fcd_sram_1p512x64 u_row_list (
        .clk   (clk),
        .en    (list_en),
        .write (list_we),
        .addr  (list_addr),
        .wdata (list_data),
        .wmask ({list_rest, {9{1'b1}}, {54{list_rest}}}),
        .rdata (list_rdata)
    );

    fcd_sram_1p512x64 u_column_list (
        .clk   (clk),
        .en    (cols_en),
        .write (cols_we),
        .addr  (cols_addr),
        .wdata (cols_data),
        .wmask ({cols_group[7], {9{cols_group[6]}}, {9{cols_group[5]}}, {9{cols_group[4]}},
                 {9{cols_group[3]}}, {9{cols_group[2]}}, {9{cols_group[1]}}, {9{cols_group[0]}}}),
        .rdata (cols_rdata)
    );

    fcd_sram_2p512x16 u_row_degree (
        .clk     (clk),
        .a_en    (a_en),
        .a_write (a_we),
        .a_addr  (a_addr),
        .a_wdata (a_data),
        .a_wmask ({{9{a_mask[3]}}, {3{a_mask[2]}}, a_mask[1], {3{a_mask[0]}}}),
        .a_rdata (a_rdata),
        .b_en    (b_en),
        .b_write (b_we),
        .b_addr  (b_addr),
        .b_wdata (b_data),
        .b_wmask ({{9{b_mask[3]}}, {3{b_mask[2]}}, b_mask[1], {3{b_mask[0]}}}),
        .b_rdata (b_rdata)
    );

    // -------------------------------------------------------------------------
    // Dense solver (owns the dense store)
    // -------------------------------------------------------------------------

    logic        raw_select;
    logic        raw_en;
    logic        raw_write;
    logic [5:0]  raw_addr;
    logic [63:0] raw_wdata;
    logic [6:0]  raw_lanes;
    logic [63:0] raw_rdata;
    logic        reduce_start;
    logic [63:0] reduce_mask;
    logic        reduce_done;
    logic        reduce_independent;
    logic        reduce_any;
    logic [5:0]  reduce_pivot;
    logic        emit_start;
    logic        back_start;
    logic        solver_op_valid;
    logic        solver_op_ready;
    logic        solver_op_first;
    logic [5:0]  solver_op_index;
    logic        solver_op_end;
    logic [6:0]  pivot_count;
    logic        solver_busy;

    assign raw_select = raw_phase;

    fcd_dense_solver u_dense_solver (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_mode          (scan_mode),
        .clear              (solver_clear),
        .raw_select         (raw_select),
        .raw_en             (raw_en),
        .raw_write          (raw_write),
        .raw_addr           (raw_addr),
        .raw_wdata          (raw_wdata),
        .raw_lanes          (raw_lanes),
        .raw_rdata          (raw_rdata),
        .reduce_start       (reduce_start),
        .reduce_mask        (reduce_mask),
        .reduce_done        (reduce_done),
        .reduce_independent (reduce_independent),
        .reduce_any         (reduce_any),
        .reduce_pivot       (reduce_pivot),
        .emit_start         (emit_start),
        .back_start         (back_start),
        .op_valid           (solver_op_valid),
        .op_ready           (solver_op_ready),
        .op_first           (solver_op_first),
        .op_index           (solver_op_index),
        .op_end             (solver_op_end),
        .pivot_count        (pivot_count),
        .busy               (solver_busy)
    );

    // -------------------------------------------------------------------------
    // Initialisation
    // -------------------------------------------------------------------------

    // Column fill counts of the build are cleared on both row-degree ports;
    // the dense store is cleared to all-active statuses.
    logic [8:0] init_column;
    logic [6:0] init_word;
    logic       init_columns_done;
    logic       init_words_done;
    logic       walk_ldpc_ready;

    assign init_columns_done = init_column >= l;
    assign init_words_done   = init_word[6];

    // -------------------------------------------------------------------------
    // Build: ID buffer and tuple generator requests
    // -------------------------------------------------------------------------

    logic [15:0] id_buffer [2];
    logic [1:0]  id_count;
    logic        id_head;
    logic [9:0]  ids_taken;
    logic        id_take;
    logic        build_request;
    logic        requesting;

    assign id_take       = id_valid & id_ready;
    assign build_request = requesting & (id_count != 2'd0);

    // The ID port ready and the request window are flops, computed from the
    // next state of everything they depend on, so the ingress sees no logic.
    // The block clear is applied last. A drain of the generator that is still
    // running holds the window closed for one more cycle, which keeps the
    // generator port handshake off these flops.
    logic [1:0] id_count_step;
    logic [9:0] ids_taken_step;
    logic       id_window_step;
    logic       tg_draining_next;
    logic       requesting_step;

    assign id_count_step   = id_count + 2'(id_take) - 2'(build_request & tg_req_ready);
    assign ids_taken_step  = ids_taken + 10'(id_take);
    assign id_window_step  = ~(fail & ~phase[IDLE] & ~phase[SERVICE]) & (phase[INIT] | (phase[BUILD] & ~build_over));
    assign requesting_step = id_window_step & ~tg_draining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requesting <= 1'b0;
            id_ready   <= 1'b0;
        end else if (clear) begin
            requesting <= ~tg_draining_next;
            id_ready   <= ~tg_draining_next & (n != 10'd0);
        end else begin
            requesting <= requesting_step;
            id_ready   <= requesting_step & (id_count_step != 2'd2) & (ids_taken_step < n);
        end
    end

    always_ff @(posedge clk) begin
        if (id_take) begin
            id_buffer[id_head ^ id_count[0]] <= id_value;
        end
    end

    // -------------------------------------------------------------------------
    // Build: list appends
    // -------------------------------------------------------------------------

    // Column c's received rows start in word c (six slots and a link); more
    // words are taken from a free pointer above the columns and below the
    // pivot order area.
    logic        append;
    logic        append_stage [1:3];
    logic [8:0]  append_column [1:3];
    logic [8:0]  append_row    [1:3];
    logic [2:0]  append_flight;
    logic [8:0]  build_row;
    logic [2:0]  build_slot;
    logic [8:0]  row_slot [7];
    logic [9:0]  rows_done;
    logic [8:0]  free_word;
    logic        recent_valid  [3];
    logic [8:0]  recent_column [3];
    logic [11:0] recent_info   [3];
    logic        recent_six    [3];
    logic        info_six;
    logic        free_full;
    logic [11:0] info;
    logic [11:0] info_next;
    logic        adj_overflow;

    // Column list write queue: a new word holding one row, one more row in
    // a word, or the link to a new word
    typedef struct packed {
        logic [8:0] addr;
        logic       full;
        logic       link;
        logic [2:0] slot;
        logic [8:0] value;
    } list_write_t;

    list_write_t cols_queue [8];
    logic [2:0]  cols_queue_head;
    logic [2:0]  cols_queue_tail;
    logic [3:0]  cols_queue_count;
    logic        cols_queue_push;
    logic        cols_queue_pop;
    list_write_t cols_queue_entry;
    list_write_t cols_queue_extra;
    logic        cols_queue_two;
    list_write_t cols_queue_out;
    logic        cols_write_valid;
    list_write_t cols_write_entry;
    list_write_t cols_write_extra;
    logic        cols_write_two;

    // A row word is written when the row completes; the link of the
    // degree-one chain into the previous such row follows a cycle later.
    logic        chain_pending;
    logic [8:0]  chain_pending_row;
    logic [8:0]  chain_pending_addr;

    // Received row state writes
    logic [8:0]  state_queue_row    [4];
    logic [2:0]  state_queue_degree [4];
    logic [1:0]  state_queue_head;
    logic [1:0]  state_queue_tail;
    logic [2:0]  state_queue_count;
    logic        state_queue_push;
    logic        state_queue_pop_a;
    logic        state_queue_pop_b;

    logic [8:0]  chain_head;
    logic [8:0]  chain_tail;
    logic [9:0]  chain_count;

    logic        select_init_valid;
    logic [8:0]  select_init_row;
    logic [2:0]  select_init_degree;

    logic        append_ready;
    logic        row_last;
    logic        build_done;

    assign append_flight = 3'(append_stage[1]) + 3'(append_stage[2]) + 3'(append_stage[3]);
    // Every landing append adds at most one queue entry net of the pop or
    // the direct write of that cycle, so the queue room covers one entry for
    // each append in flight, the write stage included. The room test is a
    // flop, computed from the next count and the next appends in flight.
    logic       cols_room;
    logic       cols_queue_filled;
    logic [3:0] cols_count_next;

    assign append_ready  = phase[BUILD]
                         & cols_room
                         & ~chain_pending
                         & (state_queue_count <= 3'd2);
    assign append        = append_ready & tgc_valid;
    assign row_last      = append & tgc_last;

    // The column compares of the forwarding are made a stage early, against
    // the entries the history will hold when the append reaches stage 3.
    logic [2:0] recent_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent_hit <= 3'd0;
        end else if (clear) begin
            recent_hit <= 3'd0;
        end else begin
            recent_hit[0] <= append_stage[3] & (append_column[3] == append_column[2]);
            recent_hit[1] <= recent_valid[0] & (recent_column[0] == append_column[2]);
            recent_hit[2] <= recent_valid[1] & (recent_column[1] == append_column[2]);
        end
    end

    // The full-word test of the fill count and the free word bound are
    // flops as well, so that a list overflow reaches the phase through a
    // one-bit mux.
    always_comb begin
        info     = a_rdata[15:4];
        info_six = a_rdata[6:4] == 3'd6;
        for (int i = 2; i >= 0; i--) begin
            if (recent_hit[i]) begin
                info     = recent_info[i];
                info_six = recent_six[i];
            end
        end
    end

    // info = {tail[8:0], fill[2:0]}; fill 0 is an empty column
    always_comb begin
        cols_queue_entry.addr  = info[11:3];
        cols_queue_entry.full  = 1'b0;
        cols_queue_entry.link  = 1'b0;
        cols_queue_entry.slot  = info[2:0];
        cols_queue_entry.value = append_row[3];
        cols_queue_extra.addr  = free_word;
        cols_queue_extra.full  = 1'b1;
        cols_queue_extra.link  = 1'b0;
        cols_queue_extra.slot  = 3'd0;
        cols_queue_extra.value = append_row[3];
        cols_queue_two         = 1'b0;
        info_next              = {info[11:3], info[2:0] + 3'd1};
        adj_overflow           = 1'b0;
        if (info[2:0] == 3'd0) begin
            cols_queue_entry.addr = append_column[3];
            cols_queue_entry.full = 1'b1;
            cols_queue_entry.slot = 3'd0;
            info_next             = {append_column[3], 3'd1};
        end else if (info_six) begin
            cols_queue_entry.link  = 1'b1;
            cols_queue_entry.value = free_word;
            cols_queue_two         = 1'b1;
            info_next              = {free_word, 3'd1};
            adj_overflow           = append_stage[3] & free_full;
        end
    end

    // The list writes of an append are registered in a write stage after
    // stage 3, which keeps the forwarding mux off the queue entries. The
    // first write goes straight to the port when the queue is empty; the
    // queue holds the rest.
    logic cols_direct;
    logic cols_push_first;
    logic cols_push_extra;

    assign cols_queue_push = append_stage[3] & ~adj_overflow;
    assign cols_count_next = cols_queue_count + 4'(cols_push_first) + 4'(cols_push_extra) - 4'(cols_queue_pop);
    assign cols_direct     = cols_write_valid & ~cols_queue_filled;
    assign cols_push_first = cols_write_valid & ~cols_direct;
    assign cols_push_extra = cols_write_valid & cols_write_two;

    always_ff @(posedge clk) begin
        append_column[1] <= tgc_value;
        append_row[1]    <= build_row;
        for (int i = 2; i <= 3; i++) begin
            append_column[i] <= append_column[i-1];
            append_row[i]    <= append_row[i-1];
        end
        cols_write_entry <= cols_queue_entry;
        cols_write_extra <= cols_queue_extra;
        cols_write_two   <= cols_queue_two;
        if (cols_push_first) begin
            cols_queue[cols_queue_tail] <= cols_write_entry;
            if (cols_write_two) begin
                cols_queue[cols_queue_tail + 3'd1] <= cols_write_extra;
            end
        end else if (cols_push_extra) begin
            cols_queue[cols_queue_tail] <= cols_write_extra;
        end
        if (append) begin
            row_slot[build_slot] <= tgc_value;
        end
    end

    // -------------------------------------------------------------------------
    // Build control
    // -------------------------------------------------------------------------

    logic [63:0] row_word;

    // The new column goes in through constant slot offsets, because a
    // variable part-select write is flattened into a negative-offset shift
    // that a netlist simulation in the bench's simulator reads as zero.
    always_comb begin
        row_word = {1'b0, {7{NONE}}};
        for (int i = 0; i < 7; i++) begin
            if (3'(i) < build_slot) begin
                row_word[9*i +: 9] = row_slot[i];
            end else if (3'(i) == build_slot) begin
                row_word[9*i +: 9] = tgc_value;
            end
        end
    end

    assign state_queue_push = row_last;

    logic       chain_link;

    assign chain_link = row_last & (build_slot == 3'd0) & (chain_count != 10'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            id_count          <= 2'd0;
            id_head           <= 1'b0;
            ids_taken         <= 10'd0;
            for (int i = 1; i <= 3; i++) begin
                append_stage[i] <= 1'b0;
            end
            build_row         <= 9'd0;
            build_slot        <= 3'd0;
            rows_done         <= 10'd0;
            free_word         <= 9'd0;
            for (int i = 0; i < 3; i++) begin
                recent_valid[i]  <= 1'b0;
                recent_column[i] <= 9'd0;
                recent_info[i]   <= 12'd0;
                recent_six[i]    <= 1'b0;
            end
            free_full         <= 1'b0;
            cols_queue_head   <= 3'd0;
            cols_queue_tail   <= 3'd0;
            cols_queue_count  <= 4'd0;
            cols_write_valid  <= 1'b0;
            cols_room         <= 1'b1;
            cols_queue_filled <= 1'b0;
            chain_pending     <= 1'b0;
            state_queue_head  <= 2'd0;
            state_queue_tail  <= 2'd0;
            state_queue_count <= 3'd0;
            chain_head        <= 9'd0;
            chain_tail        <= 9'd0;
            chain_count       <= 10'd0;
            select_init_valid <= 1'b0;
            select_init_row   <= 9'd0;
            select_init_degree <= 3'd0;
        end else if (clear) begin
            id_count          <= 2'd0;
            id_head           <= 1'b0;
            ids_taken         <= 10'd0;
            for (int i = 1; i <= 3; i++) begin
                append_stage[i] <= 1'b0;
            end
            build_row         <= 9'(s_rows) + 9'(h_rows);
            build_slot        <= 3'd0;
            rows_done         <= 10'd0;
            free_word         <= l_cols;
            free_full         <= l_cols >= ORDER_BASE;
            for (int i = 0; i < 3; i++) begin
                recent_valid[i] <= 1'b0;
            end
            cols_queue_head   <= 3'd0;
            cols_queue_tail   <= 3'd0;
            cols_queue_count  <= 4'd0;
            cols_write_valid  <= 1'b0;
            cols_room         <= 1'b1;
            cols_queue_filled <= 1'b0;
            chain_pending     <= 1'b0;
            state_queue_head  <= 2'd0;
            state_queue_tail  <= 2'd0;
            state_queue_count <= 3'd0;
            chain_count       <= 10'd0;
            select_init_valid <= 1'b0;
        end else begin

            // IDs
            id_count <= id_count + 2'(id_take) - 2'(build_request & tg_req_ready);
            if (build_request & tg_req_ready) begin
                id_head <= ~id_head;
            end
            if (id_take) begin
                ids_taken <= ids_taken + 10'd1;
            end

            // Append pipeline
            append_stage[1] <= append;
            append_stage[2] <= append_stage[1];
            append_stage[3] <= append_stage[2];
            recent_valid[0]  <= append_stage[3];
            recent_column[0] <= append_column[3];
            recent_info[0]   <= info_next;
            recent_six[0]    <= info_next[2:0] == 3'd6;
            for (int i = 1; i < 3; i++) begin
                recent_valid[i]  <= recent_valid[i-1];
                recent_column[i] <= recent_column[i-1];
                recent_info[i]   <= recent_info[i-1];
                recent_six[i]    <= recent_six[i-1];
            end
            if (append_stage[3] & cols_queue_two) begin
                free_word <= free_word + 9'd1;
                free_full <= free_word + 9'd1 >= ORDER_BASE;
            end

            // Row completion
            select_init_valid <= 1'b0;
            if (append) begin
                build_slot <= build_slot + 3'd1;
            end
            if (row_last) begin
                build_slot <= 3'd0;
                build_row  <= build_row + 9'd1;
                rows_done  <= rows_done + 10'd1;
                if (build_slot != 3'd0) begin
                    select_init_valid  <= 1'b1;
                    select_init_row    <= build_row;
                    select_init_degree <= build_slot + 3'd1;
                end else begin
                    chain_count <= chain_count + 10'd1;
                    chain_tail  <= build_row;
                    if (chain_count == 10'd0) begin
                        chain_head <= build_row;
                    end
                end
            end

            // Queues
            cols_write_valid <= cols_queue_push;
            cols_queue_count <= cols_count_next;
            cols_queue_filled <= cols_count_next != 4'd0;
            cols_room        <= 4'(cols_count_next) + 4'(append) + 4'(append_stage[1]) + 4'(append_stage[2])
                              + 4'(cols_queue_push) <= 4'd7;
            cols_queue_tail  <= cols_queue_tail + 3'(cols_push_first) + 3'(cols_push_extra);
            if (cols_queue_pop) begin
                cols_queue_head <= cols_queue_head + 3'd1;
            end
            chain_pending <= chain_link;
            state_queue_count <= state_queue_count + 3'(state_queue_push)
                               - 3'(state_queue_pop_a) - 3'(state_queue_pop_b);
            if (state_queue_push) begin
                state_queue_tail <= state_queue_tail + 2'd1;
            end
            state_queue_head <= state_queue_head + 2'(state_queue_pop_a) + 2'(state_queue_pop_b);
        end
    end

    // These registers are read only after a row completes, and the queue
    // never fills, so they load in every cycle and the completion test
    // stays off their enables.
    always_ff @(posedge clk) begin
        chain_pending_addr <= chain_tail;
        chain_pending_row  <= build_row;
        state_queue_row[state_queue_tail]    <= build_row;
        state_queue_degree[state_queue_tail] <= build_slot + 3'd1;
    end

    assign build_done = (rows_done == n) & (append_flight == 3'd0) & ~cols_write_valid & (cols_queue_count == 4'd0)
                      & ~chain_pending & (state_queue_count == 3'd0);

    // -------------------------------------------------------------------------
    // Peeling
    // -------------------------------------------------------------------------

    logic        select_enable;
    logic        select_scan_read;
    logic [8:0]  select_scan_addr;
    logic        issue_valid;
    logic [8:0]  issue_row;
    logic        exhausted;
    logic        drained;

    logic        ripple_pop;
    logic        ripple_valid;
    logic [8:0]  ripple_row;
    logic        ripple_empty;
    logic        ripple_space;
    logic        ripple_load;
    logic        ripple_read_req;
    logic        ripple_read_due;
    logic [8:0]  ripple_read_addr;
    logic        ripple_read_grant;
    logic        ripple_write_req;
    logic [8:0]  ripple_write_addr;
    logic [8:0]  ripple_write_data;
    logic        ripple_write_grant;

    logic        walk_push;
    logic [8:0]  walk_column;
    logic [8:0]  walk_row;
    logic        walk_listed;
    logic        walk_head;
    logic [8:0]  walk_early_column;
    logic        lookahead_req;
    logic [8:0]  lookahead_addr;
    logic        lookahead_grant;
    logic [3:0]  walk_space;
    logic        walk_list_req;
    logic [8:0]  walk_list_addr;
    logic        walk_read;
    logic [8:0]  walk_read_addr;
    logic        walk_write;
    logic [8:0]  walk_write_addr;
    logic [2:0]  walk_wdata;
    logic        walk_ripple_push;
    logic [8:0]  walk_ripple_row;
    logic        step_valid;
    logic [8:0]  step_row;
    logic [2:0]  step_degree;
    logic [4:0]  ldpc_degree [32];
    logic        walk_idle;
    logic        walk_walking;

    logic [31:0] ldpc_pivot;
    logic [31:0] ldpc_active;
    logic [31:0] ldpc_single;

    logic        front_pick_valid;
    logic [8:0]  front_pick_row;
    logic        front_pick_ready;
    logic        front_list_req;
    logic        front_list_write;
    logic [8:0]  front_list_addr;
    logic [63:0] front_list_wdata;
    logic        front_status_req;
    logic        front_status_write;
    logic [5:0]  front_status_addr;
    logic [63:0] front_status_wdata;
    logic [6:0]  front_status_lanes;
    logic [63:0] front_status_rdata;
    logic        front_tg_req_valid;
    logic [15:0] front_tg_req_index;
    logic        front_tg_col_ready;
    logic        front_op_valid;
    logic        front_op_lookup;
    logic [9:0]  front_op_data;
    logic        front_op_pair;
    logic [9:0]  front_op_second;
    logic        front_op_ready;
    logic        extra_valid;
    logic        extra_ready;
    logic        done_valid;
    logic [8:0]  done_row;
    logic        done_pivot;
    logic        done_masked;
    logic        link_valid;
    logic [8:0]  link_row;
    logic [8:0]  link_next;
    logic        sweep_start;
    logic        sweep_done;
    logic        front_busy;
    logic        columns_left;
    logic        limit_error;
    logic        dense_phase;

    assign dense_phase = phase[DENSE];

    // The row pushed into an empty ripple is the likely next pick, and the
    // front prefetches its word. The hint is registered to keep the walk's
    // decrement off the row list port. A pick of that row in the same cycle
    // reads the word itself and the hint is dropped.
    logic       hint_push;
    logic       hint_valid;
    logic [8:0] hint_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hint_push <= 1'b0;
        end else begin
            hint_push <= walk_ripple_push & ripple_empty & phase[PEEL] & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        hint_row <= walk_ripple_row;
    end

    assign hint_valid = hint_push & phase[PEEL];

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            ldpc_active[i] = (6'(i) < s) & ~ldpc_pivot[i];
            ldpc_single[i] = (6'(i) < s) & (ldpc_degree[i] == 5'd1);
        end
    end

    // Pivot flags of received rows wait here for a free row-degree port.
    logic [8:0]  flag_queue [4];
    logic [1:0]  flag_head;
    logic [1:0]  flag_tail;
    logic [2:0]  flag_count;
    logic        flag_push;
    logic        flag_pop_a;
    logic        flag_pop_b;

    assign flag_push = done_valid & done_pivot & (done_row >= first_received);


    assign drained = ~front_busy & walk_idle & ripple_empty & ~done_valid & (flag_count == 3'd0) & ~front_pick_valid;

    fcd_peel_select u_select (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (select_clear),
        .enable       (select_enable),
        .hold         (1'b0),
        .init_valid   (select_init_valid),
        .init_row     (select_init_row),
        .init_degree  (select_init_degree),
        .step_valid   (step_valid),
        .step_row     (step_row),
        .step_degree  (step_degree),
        .ldpc_active  (ldpc_active),
        .ldpc_degree  (ldpc_degree),
        .ripple_valid (ripple_valid),
        .ripple_row   (ripple_row),
        .ripple_pop   (ripple_pop),
        .drained      (drained),
        .accept       (front_pick_ready),
        .columns_left (columns_left),
        .scan_read    (select_scan_read),
        .scan_addr    (select_scan_addr),
        .scan_state   (a_rdata[3:0]),
        .issue_valid  (issue_valid),
        .issue_row    (issue_row),
        .issue_bucket (),
        .issue_degree (),
        .exhausted    (exhausted)
    );

    fcd_peel_ripple u_ripple (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (~ripple_clear_n),
        .load        (ripple_load),
        .ldpc_rows   (ldpc_single),
        .chain_head  (chain_head),
        .chain_count (chain_count),
        .push        (walk_ripple_push),
        .push_row    (walk_ripple_row),
        .space       (ripple_space),
        .pop         (ripple_pop),
        .head_valid  (ripple_valid),
        .head_row    (ripple_row),
        .empty       (ripple_empty),
        .link_valid  (link_valid),
        .link_row    (link_row),
        .link_next   (link_next),
        .read_due    (ripple_read_due),
        .read_req    (ripple_read_req),
        .read_addr   (ripple_read_addr),
        .read_grant  (ripple_read_grant),
        .read_data   (a_rdata[15:7]),
        .write_req   (ripple_write_req),
        .write_addr  (ripple_write_addr),
        .write_data  (ripple_write_data),
        .write_grant (ripple_write_grant)
    );

    fcd_peel_walk u_walk (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (~walk_clear_n),
        .k                (k),
        .wide             (wide),
        .s_rows           (s),
        .push             (walk_push),
        .push_column      (walk_column),
        .push_row         (walk_row),
        .push_listed      (walk_listed),
        .push_head        (walk_head),
        .early_column     (walk_early_column),
        .space            (walk_space),
        .list_req         (walk_list_req),
        .list_addr        (walk_list_addr),
        .list_rdata       (cols_rdata),
        .degree_read      (walk_read),
        .degree_read_addr (walk_read_addr),
        .degree_rdata     (a_rdata[2:0]),
        .degree_write     (walk_write),
        .degree_write_addr(walk_write_addr),
        .degree_wdata     (walk_wdata),
        .ripple_space     (ripple_space),
        .ripple_push      (walk_ripple_push),
        .ripple_row       (walk_ripple_row),
        .step_valid       (step_valid),
        .step_row         (step_row),
        .step_degree      (step_degree),
        .ldpc_degree      (ldpc_degree),
        .ldpc_ready       (walk_ldpc_ready),
        .walking          (walk_walking),
        .idle             (walk_idle)
    );

    fcd_peel_front u_front (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_mode          (scan_mode),
        .clear              (~front_clear_n),
        .control_clear      (front_control_clear),
        .dense_phase        (front_dense),
        .k                  (k),
        .wide               (wide),
        .s_rows             (s),
        .first_received     (first_received),
        .l_cols             (l_cols),
        .pick_valid         (front_pick_valid),
        .pick_row           (front_pick_row),
        .pick_ready         (front_pick_ready),
        .hint_valid         (hint_valid),
        .hint_row           (hint_row),
        .list_req           (front_list_req),
        .list_write         (front_list_write),
        .list_addr          (front_list_addr),
        .list_wdata         (front_list_wdata),
        .list_rdata         (list_rdata),
        .status_req         (front_status_req),
        .status_write       (front_status_write),
        .status_addr        (front_status_addr),
        .status_wdata       (front_status_wdata),
        .status_lanes       (front_status_lanes),
        .status_rdata       (front_status_rdata),
        .tg_req_valid       (front_tg_req_valid),
        .tg_req_ready       (tg_req_ready),
        .tg_req_index       (front_tg_req_index),
        .tg_col_valid       (tgc_valid),
        .tg_col_ready       (front_tg_col_ready),
        .tg_col             (tgc_value),
        .tg_col_last        (tgc_last),
        .walk_push          (walk_push),
        .walk_column        (walk_column),
        .walk_row           (walk_row),
        .walk_listed        (walk_listed),
        .walk_head          (walk_head),
        .walk_early_column  (walk_early_column),
        .lookahead_req      (lookahead_req),
        .lookahead_addr     (lookahead_addr),
        .lookahead_grant    (lookahead_grant),
        .walk_space         (walk_space),
        .op_valid           (front_op_valid),
        .op_lookup          (front_op_lookup),
        .op_data            (front_op_data),
        .op_pair            (front_op_pair),
        .op_second          (front_op_second),
        .op_ready           (front_op_ready),
        .extra_valid        (extra_valid),
        .extra_index        (solver_op_index),
        .extra_ready        (extra_ready),
        .done_ready         (done_ready),
        .done_valid         (done_valid),
        .done_row           (done_row),
        .done_pivot         (done_pivot),
        .done_masked        (done_masked),
        .link_valid         (link_valid),
        .link_row           (link_row),
        .link_next          (link_next),
        .reduce_start       (reduce_start),
        .reduce_mask        (reduce_mask),
        .reduce_done        (reduce_done),
        .reduce_independent (reduce_independent),
        .reduce_any         (reduce_any),
        .emit_start         (emit_start),
        .emit_idle          (~solver_busy),
        .sweep_start        (sweep_start),
        .sweep_done         (sweep_done),
        .busy               (front_busy),
        .columns_left       (columns_left),
        .inact_count        (inact_count),
        .limit_error        (limit_error)
    );

    assign front_status_rdata = status_columns ? cols_rdata : raw_rdata;

    // -------------------------------------------------------------------------
    // Pivot order of the masked pivot rows (back substitution)
    // -------------------------------------------------------------------------

    logic [8:0]  order_slot [7];
    logic [2:0]  order_fill;
    logic [8:0]  order_count;
    logic [5:0]  order_word;
    logic        order_pending;
    logic [63:0] order_data;
    logic [5:0]  order_pending_word;
    logic        order_grant;
    logic        order_flush;

    // A pick retires only when its pivot flag and pivot order entry have
    // room; both queues drain through ports that the walk may hold. The
    // test is a flop, computed from the next queue state. Flags and order
    // words written in the same cycle count as still queued, which keeps
    // the port choices off this flop.
    logic       order_take;
    logic       order_close;
    logic       order_pending_kept;
    logic [2:0] order_fill_next;
    logic [2:0] flag_count_kept;

    assign order_take         = done_valid & done_pivot & done_masked;
    assign order_close        = ~order_take & order_flush & (order_fill != 3'd0) & ~order_pending;
    assign order_pending_kept = order_pending | (order_take & (order_fill == 3'd6)) | order_close;
    assign order_fill_next    = order_take ? ((order_fill == 3'd6) ? 3'd0 : order_fill + 3'd1)
                              : order_close ? 3'd0 : order_fill;
    assign flag_count_kept    = flag_count + 3'(flag_push);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_ready <= 1'b1;
        end else if (~order_clear_n) begin
            done_ready <= 1'b1;
        end else begin
            done_ready <= (flag_count_kept <= 3'd2) & ~(order_pending_kept & (order_fill_next == 3'd6));
        end
    end

    // The column list port takes an inverted copy of the pending flag for
    // its control and a copy without reset for its write data.
    logic order_pending_next;
    logic cols_order_idle;
    logic cols_order_pending;
    logic cols_data_order;

    assign order_pending_next = (order_pending & ~order_grant) | (order_take & (order_fill == 3'd6)) | order_close;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cols_order_idle <= 1'b1;
        end else if (~order_clear_n) begin
            cols_order_idle <= 1'b1;
        end else begin
            cols_order_idle <= ~order_pending_next;
        end
    end

    always_ff @(posedge clk) begin
        cols_data_order <= order_clear_n & order_pending_next;
    end

    assign cols_order_pending = ~cols_order_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_fill         <= 3'd0;
            order_count        <= 9'd0;
            order_word         <= 6'd0;
            order_pending      <= 1'b0;
            order_pending_word <= 6'd0;
            ldpc_pivot         <= 32'd0;
            flag_head          <= 2'd0;
            flag_tail          <= 2'd0;
            flag_count         <= 3'd0;
        end else if (~order_clear_n) begin
            order_fill    <= 3'd0;
            order_count   <= 9'd0;
            order_word    <= 6'd0;
            order_pending <= 1'b0;
            ldpc_pivot    <= 32'd0;
            flag_head     <= 2'd0;
            flag_tail     <= 2'd0;
            flag_count    <= 3'd0;
        end else begin
            if (order_grant) begin
                order_pending <= 1'b0;
            end
            if (done_valid & done_pivot & done_masked) begin
                order_count <= order_count + 9'd1;
                if (order_fill == 3'd6) begin
                    order_fill         <= 3'd0;
                    order_word         <= order_word + 6'd1;
                    order_pending      <= 1'b1;
                    order_pending_word <= order_word;
                end else begin
                    order_fill <= order_fill + 3'd1;
                end
            end else if (order_flush & (order_fill != 3'd0) & ~order_pending) begin
                order_fill         <= 3'd0;
                order_word         <= order_word + 6'd1;
                order_pending      <= 1'b1;
                order_pending_word <= order_word;
            end
            if (done_valid & done_pivot & (done_row < 9'(s))) begin
                ldpc_pivot[done_row[4:0]] <= 1'b1;
            end
            flag_count <= flag_count + 3'(flag_push) - 3'(flag_pop_a) - 3'(flag_pop_b);
            if (flag_push) begin
                flag_tail <= flag_tail + 2'd1;
            end
            flag_head <= flag_head + 2'(flag_pop_a) + 2'(flag_pop_b);
        end
    end

    // The word register is read only while a word is pending, so it loads
    // in every cycle without one. The load of the closing cycle is the one
    // that stays, which keeps the pending flag and the flush test off the
    // 64 enables.
    always_ff @(posedge clk) begin
        if (order_take) begin
            order_slot[order_fill] <= done_row;
        end
        if (~order_pending | (order_take & (order_fill == 3'd6))) begin
            order_data <= {1'b0, order_take ? done_row : order_slot[6], order_slot[5], order_slot[4],
                           order_slot[3], order_slot[2], order_slot[1], order_slot[0]};
        end
        if (flag_push) begin
            flag_queue[flag_tail] <= done_row;
        end
    end

    // -------------------------------------------------------------------------
    // Phase sequencing
    // -------------------------------------------------------------------------

    logic [6:0]  copy_word;
    logic        copy_back [3];
    logic [5:0]  copy_addr [3];
    logic        peel_end;
    logic        rank_fail;
    logic        dense_rows_done;
    logic [8:0]  subst_index;
    logic [2:0]  subst_lane;
    logic [8:0]  subst_row;
    logic        finish_sent;
    logic        writer_flush;
    logic        writer_flushed;
    logic        writer_overflow;
    logic        sweep_running;

    // Remaining rows of the dense solve
    logic [8:0]  remain_row [4];
    logic [1:0]  remain_head;
    logic [1:0]  remain_tail;
    logic [2:0]  remain_count;
    logic [8:0]  scan_row;
    logic        scan_done;
    logic        scan_probe;
    logic        scan_step;
    logic        scan_back [3];
    logic [8:0]  scan_probe_row [3];
    logic [2:0]  scan_flight;
    logic        scan_push;
    logic [8:0]  scan_push_row;
    logic        remain_pop;
    logic [8:0]  remain_first;
    logic [2:0]  remain_after;

    assign scan_flight = 3'(scan_back[0]) + 3'(scan_back[1]) + 3'(scan_back[2]);
    assign peel_end    = phase[PEEL] & ~columns_left & ~front_busy & walk_idle & ~front_pick_valid
                       & ~done_valid & (flag_count == 3'd0);

    always_comb begin
        scan_probe    = 1'b0;
        scan_step     = 1'b0;
        scan_push     = 1'b0;
        scan_push_row = scan_row;
        // A dense pivot's entry write takes port A before a probe.
        if (dense_phase & ~scan_done & (4'(remain_count) + 4'(scan_flight) < 4'd4)
            & ~(reduce_done & reduce_independent)) begin
            scan_step = 1'b1;
            if (scan_row < first_received) begin
                scan_push = (scan_row >= 9'(s)) | ~ldpc_pivot[scan_row[4:0]];
            end else begin
                scan_probe = 1'b1;
            end
        end
        if (scan_back[2] & ~a_rdata[3]) begin
            scan_push     = 1'b1;
            scan_push_row = scan_probe_row[2];
        end
    end

    assign dense_rows_done = scan_done & (scan_flight == 3'd0) & (remain_count == 3'd0);
    // The dense pivot count grows only in the cycle before the solver reports
    // an independent row, so the compare with the inactivation count is
    // kept in flops for the present count and for one more. The
    // inactivation count no longer moves once the dense phase starts.
    logic pivots_equal;
    logic pivots_short;
    logic pivots_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pivots_equal <= 1'b1;
            pivots_short <= 1'b0;
        end else begin
            pivots_equal <= pivot_count == inact_count;
            pivots_short <= pivot_count + 7'd1 == inact_count;
        end
    end

    assign pivots_full = (reduce_done & reduce_independent) ? pivots_short : pivots_equal;

    assign rank_fail       = dense_phase & front_pick_ready & ~front_busy & ~pivots_full
                           & dense_rows_done;
    assign remain_pop      = dense_phase & ~pivots_full & (remain_count != 3'd0)
                           & front_pick_ready & ~reduce_done;

    // Neither source offers a pick in the sweep, so the pick source flop
    // can cover it and keep a driver apart from the peel flag.
    assign front_pick_valid = pick_select ? issue_valid : remain_pop;
    assign front_pick_row   = pick_select ? issue_row : remain_first;

    // The head row of the remaining rows is a register of its own, loaded
    // with the row behind the head or with a row pushed into an emptied
    // queue, so the pick leaves without the queue mux.
    assign remain_after = remain_count - 3'(remain_pop);

    always_ff @(posedge clk) begin
        if (phase[DENSE]) begin
            remain_first <= (remain_after == 3'd0) ? scan_push_row : remain_row[remain_head + 2'(remain_pop)];
        end
        if (scan_push) begin
            remain_row[remain_tail] <= scan_push_row;
        end
        scan_probe_row[0] <= scan_row;
        scan_probe_row[1] <= scan_probe_row[0];
        scan_probe_row[2] <= scan_probe_row[1];
    end

    // Phase steps
    logic init_over;
    logic peel_exhausted;
    logic peel_over;
    logic sweep_over;
    logic copy_over;
    logic dense_over;
    logic back_over;
    logic subst_over;
    logic finish_over;

    assign init_over      = init_columns_done & init_words_done & walk_ldpc_ready;
    assign build_over     = build_done;
    assign peel_exhausted = exhausted;
    assign peel_over      = ~exhausted & peel_end;
    assign sweep_over     = ~sweep_running & ~front_busy & ~done_valid & (flag_count == 3'd0);
    assign copy_over      = copy_word[6] & ~copy_back[0] & ~copy_back[1] & ~copy_back[2]
                          & ~order_pending & (order_fill == 3'd0);
    assign dense_over     = front_pick_ready & ~front_busy & pivots_full & ~op_path_busy;
    assign back_over      = solver_op_valid & solver_op_end & solver_op_ready;
    assign subst_over     = subst_index == order_count;
    assign finish_over    = finish_sent & ~op_path_busy & writer_flushed;

    function automatic logic [PHASES-1:0] only(input int index);
        return PHASES'(1) << index;
    endfunction

    always_comb begin
        phase_next = phase;
        if (phase_clear) begin
            phase_next = only(INIT);
        end else if (fail & ~phase[IDLE] & ~phase[SERVICE]) begin
            phase_next = only(IDLE);
        end else if (phase[INIT] & init_over) begin
            phase_next = only(BUILD);
        end else if (phase[BUILD] & build_over) begin
            phase_next = only(PEEL);
        end else if (phase[PEEL] & peel_exhausted) begin
            phase_next = only(SWEEP);
        end else if ((phase[PEEL] & peel_over) | (phase[SWEEP] & sweep_over)) begin
            phase_next = only(COPY);
        end else if (phase[COPY] & copy_over) begin
            phase_next = only(DENSE);
        end else if (phase[DENSE] & dense_over) begin
            phase_next = only(BACK);
        end else if (phase[BACK] & back_over) begin
            phase_next = only(SUBST);
        end else if (phase[SUBST] & subst_over) begin
            phase_next = only(FINISH);
        end else if (phase[FINISH] & finish_over) begin
            phase_next = only(MAP);
        end else if (phase[MAP] & map_done) begin
            phase_next = only(SERVICE);
        end
    end

    // Each store port's mux takes its own copy of the phase flops, so that
    // the selects start at the port and not behind the phase fanout tree.
    // The copies differ in form from the phase flops and from each other
    // to stay apart in synthesis. The copies without reset settle in the
    // first clock of the reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_phase_n <= ~only(IDLE);
        end else begin
            list_phase_n <= ~phase_next;
        end
    end

    always_ff @(posedge clk) begin
        cols_phase_n <= ~phase_next;
        port_phase   <= phase_next;
    end

    assign list_phase = ~list_phase_n;
    assign cols_phase = ~cols_phase_n;

    // Phase unions that feed wide muxes get flops of their own. The front
    // and the status source take the dense phase extended over phases in
    // which the front is idle, which gives them their own drivers. The
    // solver's op ready takes inverted copies of its two phases.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= only(IDLE);
            raw_phase      <= 1'b0;
            front_phase    <= 1'b0;
            front_dense    <= 1'b0;
            status_columns <= 1'b0;
            pick_select    <= 1'b0;
            entry_phase    <= 1'b0;
            solver_dense_n <= 1'b1;
            solver_back_n  <= 1'b1;
        end else begin
            phase          <= phase_next;
            raw_phase      <= |(phase_next & RAW_PHASES);
            front_phase    <= |(phase_next & FRONT_PHASES);
            front_dense    <= |(phase_next & SOLVE_PHASES);
            status_columns <= |(phase_next & ORDER_PHASES);
            pick_select    <= |(phase_next & PICK_PHASES);
            entry_phase    <= |(phase_next & ENTRY_PHASES);
            solver_dense_n <= ~phase_next[DENSE];
            solver_back_n  <= ~phase_next[BACK];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_column      <= 9'd0;
            init_word        <= 7'd0;
            ripple_load      <= 1'b0;
            select_enable    <= 1'b0;
            sweep_start      <= 1'b0;
            sweep_running    <= 1'b0;
            order_flush      <= 1'b0;
            copy_word        <= 7'd0;
            for (int i = 0; i < 3; i++) begin
                copy_back[i]   <= 1'b0;
                copy_addr[i]   <= 6'd0;
                scan_back[i]   <= 1'b0;
            end
            remain_head      <= 2'd0;
            remain_tail      <= 2'd0;
            remain_count     <= 3'd0;
            scan_row         <= 9'd0;
            scan_done        <= 1'b0;
            back_start       <= 1'b0;
            finish_sent      <= 1'b0;
            writer_flush     <= 1'b0;
            sched_done       <= 1'b0;
            sched_error      <= 1'b0;
            sched_error_code <= 4'd0;
        end else if (phase_clear) begin
            init_column      <= 9'd0;
            init_word        <= 7'd0;
            ripple_load      <= 1'b0;
            select_enable    <= 1'b0;
            sweep_start      <= 1'b0;
            sweep_running    <= 1'b0;
            order_flush      <= 1'b0;
            copy_word        <= 7'd0;
            for (int i = 0; i < 3; i++) begin
                copy_back[i] <= 1'b0;
                scan_back[i] <= 1'b0;
            end
            remain_head      <= 2'd0;
            remain_tail      <= 2'd0;
            remain_count     <= 3'd0;
            scan_row         <= 9'd0;
            scan_done        <= 1'b0;
            back_start       <= 1'b0;
            finish_sent      <= 1'b0;
            writer_flush     <= 1'b0;
            sched_done       <= 1'b0;
            sched_error      <= 1'b0;
            sched_error_code <= 4'd0;
        end else begin
            ripple_load  <= 1'b0;
            sweep_start  <= 1'b0;
            back_start   <= 1'b0;
            writer_flush <= 1'b0;
            sched_done   <= 1'b0;
            sched_error  <= 1'b0;
            copy_back[0] <= 1'b0;
            copy_back[1] <= copy_back[0];
            copy_back[2] <= copy_back[1];
            copy_addr[1] <= copy_addr[0];
            copy_addr[2] <= copy_addr[1];
            scan_back[0] <= scan_probe;
            scan_back[1] <= scan_back[0];
            scan_back[2] <= scan_back[1];

            // Only the phase and the error report see a failure. The other
            // sequencing state may still step in that cycle, and the next
            // block starts from a clear.
            case (1'b1)
                phase[INIT]: begin
                    if (~init_columns_done) begin
                        init_column <= init_column + 9'd2;
                    end
                    if (~init_words_done) begin
                        init_word <= init_word + 7'd1;
                    end
                end
                phase[BUILD]: begin
                    if (build_over) begin
                        ripple_load   <= 1'b1;
                        select_enable <= 1'b1;
                    end
                end
                phase[PEEL]: begin
                    if (peel_exhausted) begin
                        select_enable <= 1'b0;
                        sweep_start   <= 1'b1;
                        sweep_running <= 1'b1;
                    end else if (peel_over) begin
                        select_enable <= 1'b0;
                        order_flush   <= 1'b1;
                        copy_word     <= 7'd0;
                    end
                end
                phase[SWEEP]: begin
                    if (sweep_done) begin
                        sweep_running <= 1'b0;
                    end
                    if (sweep_over) begin
                        order_flush <= 1'b1;
                        copy_word   <= 7'd0;
                    end
                end
                phase[COPY]: begin
                    if (~copy_word[6]) begin
                        copy_word    <= copy_word + 7'd1;
                        copy_back[0] <= 1'b1;
                        copy_addr[0] <= copy_word[5:0];
                    end
                    if (copy_over) begin
                        order_flush <= 1'b0;
                        scan_row    <= 9'd0;
                        scan_done   <= 1'b0;
                    end
                end
                phase[DENSE]: begin
                    // Remaining row scan
                    if (scan_step) begin
                        scan_row <= scan_row + 9'd1;
                        if (scan_row == last_received) begin
                            scan_done <= 1'b1;
                        end
                    end
                    remain_count <= remain_count + 3'(scan_push) - 3'(remain_pop);
                    if (scan_push) begin
                        remain_tail <= remain_tail + 2'd1;
                    end
                    if (remain_pop) begin
                        remain_head <= remain_head + 2'd1;
                    end
                    if (dense_over) begin
                        back_start <= 1'b1;
                    end
                end
                phase[SUBST]: begin
                    if (subst_over) begin
                        finish_sent <= 1'b0;
                    end
                end
                phase[FINISH]: begin
                    if (~finish_sent) begin
                        finish_sent <= 1'b1;
                    end else if (~op_path_busy) begin
                        if (~writer_flush & ~writer_flushed_seen) begin
                            writer_flush <= 1'b1;
                        end
                    end
                end
                phase[MAP]: begin
                    if (map_done) begin
                        sched_done <= 1'b1;
                    end
                end
                default: begin
                end
            endcase

            if (fail & ~phase[IDLE] & ~phase[SERVICE]) begin
                select_enable    <= 1'b0;
                sched_error      <= 1'b1;
                sched_error_code <= fail_code;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Errors
    // -------------------------------------------------------------------------

    always_comb begin
        fail      = 1'b0;
        fail_code = CODE_ADJ;
        if (adj_overflow) begin
            fail      = 1'b1;
            fail_code = CODE_ADJ;
        end else if (limit_error) begin
            fail      = 1'b1;
            fail_code = CODE_INACT;
        end else if (writer_overflow) begin
            fail      = 1'b1;
            fail_code = CODE_OVERFLOW;
        end else if (rank_fail) begin
            fail      = 1'b1;
            fail_code = CODE_RANK;
        end
    end

    // -------------------------------------------------------------------------
    // Pivot order reads
    // -------------------------------------------------------------------------

    // Seven pivot rows per word; two words are buffered so that one pivot
    // row (two ops) leaves in every cycle. Once the schedule is complete the
    // same list is read again as a ring for the address service.
    logic [62:0] subst_buffer [2];
    logic        subst_buffer_head;
    logic [1:0]  subst_buffer_count;
    logic [5:0]  subst_read_word;
    logic        subst_back [3];
    logic        subst_pop;
    logic [5:0]  subst_words;
    logic        order_ring;
    logic        order_next;
    logic        order_wrap;
    logic        order_word_wrap;

    // Buffer room for another word read is a flop, computed from the next
    // buffer count and reads in flight.
    logic       subst_room;
    logic [1:0] subst_count_next;

    assign order_ring      = phase[SERVICE] & (order_count != 9'd0);
    assign subst_read      = ((phase[SUBST] & (subst_read_word != subst_words)) | order_ring) & subst_room;
    assign subst_count_next = subst_buffer_count + 2'(subst_arrive) - 2'(subst_pop);
    assign subst_arrive    = subst_back[2];
    assign subst_emit      = phase[SUBST] & (subst_index != order_count) & (subst_buffer_count != 2'd0);
    assign order_next      = subst_emit | service_row_take;
    assign order_wrap      = order_ring & (subst_index + 9'd1 == order_count);
    assign order_word_wrap = order_ring & (subst_read_word + 6'd1 == subst_words);
    assign subst_pop       = order_next & ((subst_lane == 3'd6) | (subst_index + 9'd1 == order_count));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                subst_back[i] <= 1'b0;
            end
            subst_buffer_head  <= 1'b0;
            subst_buffer_count <= 2'd0;
            subst_room         <= 1'b1;
            subst_read_word    <= 6'd0;
            subst_index        <= 9'd0;
            subst_lane         <= 3'd0;
        end else if (subst_clear) begin
            for (int i = 0; i < 3; i++) begin
                subst_back[i] <= 1'b0;
            end
            subst_buffer_head  <= 1'b0;
            subst_buffer_count <= 2'd0;
            subst_room         <= 1'b1;
            subst_read_word    <= 6'd0;
            subst_index        <= 9'd0;
            subst_lane         <= 3'd0;
        end else begin
            subst_back[0] <= subst_read;
            subst_back[1] <= subst_back[0];
            subst_back[2] <= subst_back[1];
            if (subst_read) begin
                subst_read_word <= order_word_wrap ? 6'd0 : subst_read_word + 6'd1;
            end
            subst_buffer_count <= subst_count_next;
            subst_room         <= 3'(subst_count_next) + 3'(subst_read) + 3'(subst_back[0]) + 3'(subst_back[1]) < 3'd2;
            if (subst_pop) begin
                subst_buffer_head <= ~subst_buffer_head;
                subst_lane        <= 3'd0;
            end else if (order_next) begin
                subst_lane <= subst_lane + 3'd1;
            end
            if (order_next) begin
                subst_index <= order_wrap ? 9'd0 : subst_index + 9'd1;
            end

            // The ring starts over from the first word
            if (phase[MAP] & map_done) begin
                subst_read_word <= 6'd0;
                subst_index     <= 9'd0;
            end
        end
    end

    // The word count is registered to keep the divider off the store port
    // paths. The pivot order is complete long before the list is read.
    always_ff @(posedge clk) begin
        subst_words <= 6'((order_count + 9'd6) / 9'd7);
        if (subst_arrive) begin
            subst_buffer[subst_buffer_head ^ subst_buffer_count[0]] <= cols_rdata[62:0];
        end
    end

    assign subst_row = subst_buffer[subst_buffer_head][9*subst_lane +: 9];

    // -------------------------------------------------------------------------
    // Operation path: sources, dense pivot entry lookup, writer
    // -------------------------------------------------------------------------

    // Every op passes the same four stages so that order is kept. Ops that
    // name a dense pivot by index read its entry from the row-degree store,
    // from the first stage's registers.
    logic        op_in_valid;
    logic        op_in_pair;
    logic [9:0]  op_in_first;
    logic [9:0]  op_in_second;
    logic        op_in_lookup;
    logic [5:0]  op_in_index;
    logic        path_valid  [1:4];
    logic        path_pair   [1:4];
    logic [9:0]  path_first  [1:4];
    logic [9:0]  path_second [1:4];
    logic        path_lookup [1:4];
    logic [5:0]  path_index;

    assign front_op_ready  = front_phase;
    assign extra_valid     = dense_phase & solver_op_valid;
    assign solver_op_ready = ~solver_back_n | (~solver_dense_n & extra_ready);

    always_comb begin
        op_in_valid  = 1'b0;
        op_in_pair   = 1'b0;
        op_in_first  = front_op_data;
        op_in_second = front_op_second;
        op_in_lookup = 1'b0;
        op_in_index  = front_op_data[5:0];
        if (front_op_valid & front_op_ready) begin
            op_in_valid  = 1'b1;
            op_in_pair   = front_op_pair;
            op_in_lookup = front_op_lookup;
        end else if (phase[BACK] & solver_op_valid & ~solver_op_end) begin
            op_in_valid  = 1'b1;
            op_in_lookup = 1'b1;
            op_in_first  = {solver_op_first, 9'd0};
            op_in_index  = solver_op_index;
        end else if (subst_emit) begin
            op_in_valid  = 1'b1;
            op_in_pair   = 1'b1;
            op_in_first  = {1'b1, subst_row};
            op_in_second = OP_MASK;
        end else if (phase[FINISH] & ~finish_sent) begin
            op_in_valid = 1'b1;
            op_in_first = OP_END;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 1; i <= 4; i++) begin
                path_valid[i] <= 1'b0;
            end
            writer_flushed_seen <= 1'b0;
        end else if (path_clear) begin
            for (int i = 1; i <= 4; i++) begin
                path_valid[i] <= 1'b0;
            end
            writer_flushed_seen <= 1'b0;
        end else begin
            path_valid[1] <= op_in_valid & ~phase[IDLE];
            path_valid[2] <= path_valid[1];
            path_valid[3] <= path_valid[2];
            path_valid[4] <= path_valid[3];
            if (writer_flush) begin
                writer_flushed_seen <= 1'b1;
            end
        end
    end


    always_ff @(posedge clk) begin
        path_pair[1]   <= op_in_pair;
        path_first[1]  <= op_in_first;
        path_second[1] <= op_in_second;
        path_lookup[1] <= op_in_lookup;
        path_index     <= op_in_index;
        for (int i = 2; i <= 4; i++) begin
            path_pair[i]   <= path_pair[i-1];
            path_first[i]  <= path_first[i-1];
            path_second[i] <= path_second[i-1];
            path_lookup[i] <= path_lookup[i-1];
        end
    end

    assign op_path_busy       = op_in_valid | path_valid[1] | path_valid[2] | path_valid[3] | path_valid[4];

    logic [9:0] writer_first;

    assign writer_first = path_lookup[4] ? {path_first[4][9], b_rdata[15:7]} : path_first[4];

    fcd_peel_writer u_writer (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (~writer_clear_n),
        .op_valid  (path_valid[4]),
        .op_pair   (path_pair[4]),
        .op_first  (writer_first),
        .op_second (path_second[4]),
        .flush     (writer_flush),
        .overflow  (writer_overflow),
        .flushed   (writer_flushed),
        .words     (sched_words),
        .sw_valid  (sw_valid),
        .sw_addr   (sw_addr),
        .sw_data   (sw_data)
    );

    // -------------------------------------------------------------------------
    // Column map
    // -------------------------------------------------------------------------

    // Word w of the status copy holds columns w, w+64, ... w+320. A pivot
    // column maps to its row directly, an inactive one to its dense pivot's
    // entry, read first, so every column passes a three-stage pipe. The map
    // runs beside back substitution, which needs neither store port.
    logic        map_active;
    logic [6:0]  map_read_word;
    logic [6:0]  map_words;
    logic [59:0] map_buffer [2];
    logic [5:0]  map_buffer_word [2];
    logic        map_buffer_head;
    logic [1:0]  map_buffer_count;
    logic        map_read_back [3];
    logic [5:0]  map_read_index [3];
    logic [1:0]  map_flight;
    logic [2:0]  map_lane;
    logic [5:0]  map_lane_hot;
    logic [59:0] map_head_word;
    logic [8:0]  map_column;
    logic [9:0]  map_status;
    logic        map_issue;
    logic        map_pop;
    logic        map_last_lane;
    logic        map_back        [3];
    logic [8:0]  map_back_column [3];
    logic [9:0]  map_back_status [3];

    assign map_words        = (l >= 9'd64) ? 7'd64 : 7'(l);
    assign map_flight       = 2'(map_read_back[0]) + 2'(map_read_back[1]) + 2'(map_read_back[2]);
    assign map_word_request = map_active & (map_read_word != map_words) & ~subst_read
                            & (3'(map_buffer_count) + 3'(map_flight) < 3'd2);
    assign map_column       = {map_lane, map_buffer_word[map_buffer_head]};
    assign map_head_word    = map_buffer[map_buffer_head];

    // The lane of the status word is also kept one-hot, which selects the
    // status without a decode on the way to the row-degree port.
    always_comb begin
        map_status = 10'd0;
        for (int i = 0; i < 6; i++) begin
            map_status = map_status | ({10{map_lane_hot[i]}} & map_head_word[10 * i +: 10]);
        end
    end

    assign map_issue        = map_active & (map_buffer_count != 2'd0);
    assign map_last_lane    = (map_lane == 3'd5) | ((map_column + 9'd64) >= l);
    assign map_pop          = map_issue & map_last_lane;
    assign map_done         = ~map_active & ~map_back[0] & ~map_back[1] & ~map_back[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_active       <= 1'b0;
            map_read_word    <= 7'd0;
            map_buffer_head  <= 1'b0;
            map_buffer_count <= 2'd0;
            map_lane         <= 3'd0;
            map_lane_hot     <= 6'd1;
            for (int i = 0; i < 3; i++) begin
                map_back[i]      <= 1'b0;
                map_read_back[i] <= 1'b0;
            end
        end else if (~map_clear_n) begin
            map_active       <= 1'b0;
            map_read_word    <= 7'd0;
            map_buffer_head  <= 1'b0;
            map_buffer_count <= 2'd0;
            map_lane         <= 3'd0;
            map_lane_hot     <= 6'd1;
            for (int i = 0; i < 3; i++) begin
                map_back[i]      <= 1'b0;
                map_read_back[i] <= 1'b0;
            end
        end else begin
            map_back[0]      <= map_issue;
            map_back[1]      <= map_back[0];
            map_back[2]      <= map_back[1];
            map_read_back[0] <= map_word_request;
            map_read_back[1] <= map_read_back[0];
            map_read_back[2] <= map_read_back[1];
            if (phase[BACK] & solver_op_valid & solver_op_end & solver_op_ready) begin
                map_active <= 1'b1;
            end
            if (map_word_request) begin
                map_read_word <= map_read_word + 7'd1;
            end
            map_buffer_count <= map_buffer_count + 2'(map_read_back[2]) - 2'(map_pop);
            if (map_pop) begin
                map_buffer_head <= ~map_buffer_head;
                map_lane        <= 3'd0;
                map_lane_hot    <= 6'd1;
                if ((map_read_word == map_words) & (map_flight == 2'd0) & (map_buffer_count == 2'd1)) begin
                    map_active <= 1'b0;
                end
            end else if (map_issue) begin
                map_lane     <= map_lane + 3'd1;
                map_lane_hot <= {map_lane_hot[4:0], 1'b0};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (map_read_back[2]) begin
            map_buffer[map_buffer_head ^ map_buffer_count[0]]      <= cols_rdata[59:0];
            map_buffer_word[map_buffer_head ^ map_buffer_count[0]] <= map_read_index[2];
        end
        map_read_index[0] <= map_read_word[5:0];
        map_read_index[1] <= map_read_index[0];
        map_read_index[2] <= map_read_index[1];
        map_back_column[0] <= map_column;
        map_back_status[0] <= map_status;
        for (int i = 1; i < 3; i++) begin
            map_back_column[i] <= map_back_column[i-1];
            map_back_status[i] <= map_back_status[i-1];
        end
    end

    // -------------------------------------------------------------------------
    // Address service
    // -------------------------------------------------------------------------

    logic        service;
    logic        service_entry_read;
    logic [5:0]  service_entry_index;
    logic        service_tg_req_valid;
    logic [15:0] service_tg_req_index;
    logic        service_column_take;

    logic        service_row_valid;
    logic        service_row_room;

    assign service = phase[SERVICE];

    // The service's row take is formed again here from its room flag, so
    // the take does not travel back from the service.
    assign service_row_valid = order_ring & (subst_buffer_count != 2'd0);
    assign service_row_take  = service & service_row_valid & service_row_room;

    fcd_peel_service u_service (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (subst_clear),
        .enable        (service),
        .row_valid     (service_row_valid),
        .row_room      (service_row_room),
        .mask_rdata    (list_rdata),
        .entry_read    (service_entry_read),
        .entry_index   (service_entry_index),
        .entry_rdata   (b_rdata[15:7]),
        .tg_req_valid  (service_tg_req_valid),
        .tg_req_ready  (tg_req_ready),
        .tg_req_index  (service_tg_req_index),
        .column_valid  (tgc_valid & ~tg_draining),
        .column_take   (service_column_take),
        .column_last   (tgc_last),
        .map_rdata     (a_rdata[15:7]),
        .ax_req_valid  (ax_req_valid),
        .ax_req_ready  (ax_req_ready),
        .ax_req_kind   (ax_req_kind),
        .ax_req_id     (ax_req_id),
        .ax_addr_valid (ax_addr_valid),
        .ax_addr_ready (ax_addr_ready),
        .ax_addr       (ax_addr),
        .ax_addr_last  (ax_addr_last)
    );

    // -------------------------------------------------------------------------
    // Tuple generator port
    // -------------------------------------------------------------------------

    // The generator stalls its whole pipeline on tg_col_ready, so the port
    // ready is a flop: a two-entry buffer takes every value offered while
    // it announced room, and the consumers pop from the buffer. The head
    // entry has a register of its own, so the value leaves without a mux.
    logic [9:0] tgc_first;
    logic [9:0] tgc_second;
    logic [1:0] tgc_count;
    logic       tgc_push;
    logic       tgc_pop;
    logic [1:0] tgc_count_next;

    assign tgc_push       = tg_col_valid & tg_col_ready;
    assign tgc_pop        = tgc_valid & tgc_ready;
    assign tgc_count_next = tgc_count + 2'(tgc_push) - 2'(tgc_pop);
    assign tgc_valid      = tgc_count != 2'd0;
    assign tgc_value      = tgc_first[8:0];
    assign tgc_last       = tgc_first[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tgc_count    <= 2'd0;
            tg_col_ready <= 1'b1;
        end else begin
            tgc_count    <= tgc_count_next;
            tg_col_ready <= tgc_count_next != 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (tgc_pop) begin
            tgc_first <= (tgc_count == 2'd2) ? tgc_second : {tg_col_last, tg_col};
        end else if (tgc_count == 2'd0) begin
            tgc_first <= {tg_col_last, tg_col};
        end
        if (tgc_push & (tgc_count_next == 2'd2)) begin
            tgc_second <= {tg_col_last, tg_col};
        end
    end

    // Requests of an abandoned block may still be in the generator when a
    // new block starts; their values are taken and dropped first.
    logic [4:0] tg_outstanding;
    logic [4:0] tg_outstanding_next;
    logic       tg_drain_next;

    assign tg_draining         = (tg_outstanding != 5'd0) & tg_drain;
    assign tg_outstanding_next = tg_outstanding + 5'(tg_req_valid & tg_req_ready)
                               - 5'(tgc_valid & tgc_ready & tgc_last);
    assign tg_drain_next       = clear | (tg_drain & (tg_outstanding != 5'd0));
    assign tg_draining_next    = (tg_outstanding_next != 5'd0) & tg_drain_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tg_outstanding <= 5'd0;
            tg_drain       <= 1'b0;
        end else begin
            tg_outstanding <= tg_outstanding_next;
            tg_drain       <= tg_drain_next;
        end
    end

    // Kind and index follow the phase flops alone; they matter only with a
    // valid request, which the handshake choice below gives.
    assign tg_req_kind  = dense_phase ? 2'd2 : 2'd0;
    assign tg_req_index = dense_phase ? front_tg_req_index : service ? service_tg_req_index : id_buffer[id_head];

    always_comb begin
        tg_req_valid = 1'b0;
        tgc_ready    = 1'b0;
        if (tg_draining | (clear & (tg_outstanding != 5'd0))) begin
            tgc_ready = 1'b1;
        end else if (requesting) begin
            tg_req_valid = build_request;
            tgc_ready    = append;
        end else if (dense_phase) begin
            tg_req_valid = front_tg_req_valid;
            tgc_ready    = front_tg_col_ready;
        end else if (service) begin
            tg_req_valid = service_tg_req_valid;
            tgc_ready    = service_column_take;
        end
    end

    // -------------------------------------------------------------------------
    // Row list port
    // -------------------------------------------------------------------------

    // Write masks: the chain link touches slot 6 only, every other write is
    // a full word.
    always_comb begin
        list_en_next   = 1'b0;
        list_we_next   = 1'b0;
        list_addr_next = front_list_addr;
        list_data_next = front_list_wdata;
        list_rest_next = 1'b1;
        if (list_phase[BUILD]) begin
            // A row completes only when no chain link is pending, so the
            // link flop picks the write.
            list_en_next   = row_last | chain_pending;
            list_we_next   = 1'b1;
            list_addr_next = chain_pending ? chain_pending_addr : build_row;
            list_data_next = chain_pending ? {1'b0, chain_pending_row, 54'd0} : row_word;
            list_rest_next = ~chain_pending;
        end else if (front_phase) begin
            list_en_next   = front_list_req;
            list_we_next   = front_list_write;
        end else if (list_phase[SERVICE]) begin
            list_en_next   = service_row_take;
            list_addr_next = subst_row;
        end
    end

    // -------------------------------------------------------------------------
    // Column list port
    // -------------------------------------------------------------------------

    assign cols_queue_out = cols_queue_filled ? cols_queue[cols_queue_head] : cols_write_entry;
    assign cols_queue_pop = cols_phase[BUILD] & cols_queue_filled;
    assign order_grant     = cols_order_pending & ~(cols_phase[PEEL] & walk_list_req) & ~cols_phase[BUILD];
    assign lookahead_grant = cols_phase[PEEL] & ~walk_list_req & ~order_grant;

    // The port is chosen by phase flops first, and only the peel phase
    // arbitrates between requesters. A pending pivot order word goes ahead of every
    // other user outside the build and the walk's own reads. In the dense
    // phase the front has no status write or sweep read, so its status
    // address is the token column itself.
    logic        build_en;
    logic [8:0]  build_addr;
    logic [63:0] build_data;
    logic [7:0]  build_group;
    logic        peel_en;
    logic        peel_we;
    logic [8:0]  peel_addr;
    logic        rest_en;
    logic [8:0]  rest_addr;
    logic [8:0]  order_write_addr;
    logic [8:0]  order_read_addr;

    // The word read of the pivot order is formed again from the port's own
    // phase copies.
    logic cols_subst_read;

    assign cols_subst_read  = ((cols_phase[SUBST] & (subst_read_word != subst_words))
                              | (cols_phase[SERVICE] & (order_count != 9'd0))) & subst_room;
    assign order_write_addr = ORDER_BASE + 9'(order_pending_word);
    assign order_read_addr  = ORDER_BASE + 9'(subst_read_word);

    always_comb begin
        build_en    = cols_queue_pop | cols_direct;
        build_addr  = cols_queue_out.addr;
        build_data  = {1'b0, cols_queue_out.value, {6{cols_queue_out.value}}};
        build_group = 8'h01 << cols_queue_out.slot;
        if (cols_queue_out.full) begin
            build_data  = {1'b0, NONE, {5{NONE}}, cols_queue_out.value};
            build_group = 8'hFF;
        end else if (cols_queue_out.link) begin
            build_group = 8'h40;
        end
    end

    always_comb begin
        peel_en   = 1'b0;
        peel_we   = 1'b0;
        peel_addr = lookahead_addr;
        if (walk_list_req) begin
            peel_en   = 1'b1;
            peel_addr = walk_list_addr;
        end else if (cols_order_pending) begin
            peel_en   = 1'b1;
            peel_we   = 1'b1;
            peel_addr = order_write_addr;
        end else if (lookahead_req) begin
            peel_en   = 1'b1;
        end
    end

    always_comb begin
        rest_en   = (cols_phase[COPY] & copy_back[2])
                  | (cols_phase[DENSE] & front_status_req)
                  | (cols_phase[SUBST] & (cols_subst_read | map_word_request))
                  | ((cols_phase[FINISH] | cols_phase[MAP]) & map_word_request)
                  | (cols_phase[SERVICE] & cols_subst_read);
        rest_addr = ({9{cols_phase[COPY]}} & {3'd0, copy_addr[2]})
                  | ({9{cols_phase[DENSE]}} & {3'd0, lookahead_addr[5:0]})
                  | ({9{cols_phase[SUBST] & cols_subst_read}} & order_read_addr)
                  | ({9{(cols_phase[SUBST] & ~cols_subst_read) | cols_phase[FINISH] | cols_phase[MAP]}} & {3'd0, map_read_word[5:0]})
                  | ({9{cols_phase[SERVICE]}} & order_read_addr);
        if (cols_order_pending) begin
            rest_en   = 1'b1;
            rest_addr = order_write_addr;
        end
    end

    // The write data takes a phase copy of its own, which is set in reset
    // because the data does not matter without the enable.
    logic cols_data_build;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cols_data_build <= 1'b1;
        end else begin
            cols_data_build <= phase_next[BUILD];
        end
    end

    assign cols_data_next = cols_data_build ? build_data : cols_data_order ? order_data : raw_rdata;

    always_comb begin
        cols_group_next = 8'hFF;
        if (cols_phase[BUILD]) begin
            cols_en_next    = build_en;
            cols_we_next    = 1'b1;
            cols_addr_next  = build_addr;
            cols_group_next = build_group;
        end else if (cols_phase[PEEL]) begin
            cols_en_next   = peel_en;
            cols_we_next   = peel_we;
            cols_addr_next = peel_addr;
        end else begin
            cols_en_next   = rest_en;
            cols_we_next   = cols_order_pending | (cols_phase[COPY] & copy_back[2]);
            cols_addr_next = rest_addr;
        end
    end

    // -------------------------------------------------------------------------
    // Dense store port while the scheduler owns it
    // -------------------------------------------------------------------------

    // The build writes the listed flag (bit 7 of a status lane) and the
    // initialisation writes zero, both through one select flop.
    assign raw_wdata = entry_phase ? {4'd0, {6{2'b00, port_phase[BUILD], 7'd0}}} : front_status_wdata;

    always_comb begin
        raw_en    = 1'b0;
        raw_write = 1'b0;
        raw_addr  = front_status_addr;
        raw_lanes = front_status_lanes;
        if (port_phase[BUILD]) begin
            raw_en    = append_stage[3] & (info[2:0] == 3'd0);
            raw_write = 1'b1;
            raw_addr  = append_column[3][5:0];
            raw_lanes = 7'h01 << append_column[3][8:6];
        end else if (port_phase[INIT]) begin
            raw_en    = ~init_words_done;
            raw_write = 1'b1;
            raw_addr  = init_word[5:0];
            raw_lanes = 7'h7F;
        end else if (port_phase[PEEL] | port_phase[SWEEP]) begin
            raw_en    = front_status_req;
            raw_write = front_status_write;
        end else if (port_phase[COPY]) begin
            raw_en    = ~copy_word[6];
            raw_addr  = copy_word[5:0];
        end
    end

    // -------------------------------------------------------------------------
    // Row-degree ports
    // -------------------------------------------------------------------------

    logic        map_write;
    logic [8:0]  map_value;

    // Pivot flag writes of the peel and sweep are decided apart from the port
    // choice below, so that they see only the pick source flop.
    logic        flag_b_write;
    logic [8:0]  flag_b_addr;

    assign flag_b_write = walk_write | ripple_write_req | (flag_count != 3'd0);
    assign flag_b_addr  = walk_write ? walk_write_addr : ripple_write_req ? ripple_write_addr : flag_queue[flag_head];
    assign flag_pop_b   = pick_select & ~walk_write & ~ripple_write_req & (flag_count != 3'd0);
    assign flag_pop_a   = pick_select & ~walk_read & ~select_scan_read & ~ripple_read_due
                        & (flag_count > 3'(flag_pop_b)) & ~walk_walking
                        & ~(flag_b_write & (flag_b_addr == flag_queue[flag_head + 2'(flag_pop_b)]));

    assign map_write = map_back[2];
    assign map_value = map_back_status[2][9] ? map_back_status[2][8:0] : a_rdata[15:7];

    always_comb begin
        a_en_next   = 1'b0;
        a_we_next   = 1'b0;
        a_addr_next = 9'd0;
        a_data_next = 16'd0;
        a_mask_next = 4'hF;
        b_en_next   = 1'b0;
        b_we_next   = 1'b0;
        b_addr_next = 9'd0;
        b_data_next = 16'd0;
        b_mask_next = 4'hF;
        ripple_read_grant  = 1'b0;
        ripple_write_grant = 1'b0;
        state_queue_pop_a  = 1'b0;
        state_queue_pop_b  = 1'b0;
        case (1'b1)
            port_phase[INIT]: begin
                a_en_next   = ~init_columns_done;
                a_we_next   = 1'b1;
                a_addr_next = init_column;
                a_mask_next = FIELD_FILL;
                b_en_next   = ~init_columns_done & ((init_column + 9'd1) < l);
                b_we_next   = 1'b1;
                b_addr_next = init_column + 9'd1;
                b_mask_next = FIELD_FILL;
            end
            port_phase[BUILD]: begin
                // An append that overflows the list store still writes its
                // column state. The block ends with the error in that cycle,
                // and the next build starts from cleared fill counts.
                if (append_stage[3]) begin
                    b_en_next   = 1'b1;
                    b_we_next   = 1'b1;
                    b_addr_next = append_column[3];
                    b_data_next = {info_next, 4'd0};
                    b_mask_next = FIELD_BUILD;
                end else if (state_queue_count != 3'd0) begin
                    b_en_next         = 1'b1;
                    b_we_next         = 1'b1;
                    b_addr_next       = state_queue_row[state_queue_head];
                    b_data_next       = {12'd0, 1'b0, state_queue_degree[state_queue_head]};
                    b_mask_next       = FIELD_ROW;
                    state_queue_pop_b = 1'b1;
                end
                // Both ports never write one word in the same cycle.
                if (append) begin
                    a_en_next   = 1'b1;
                    a_addr_next = tgc_value;
                end else if ((state_queue_count > 3'(state_queue_pop_b))
                             & ~(b_we_next & (b_addr_next == state_queue_row[state_queue_head + 2'(state_queue_pop_b)]))) begin
                    a_en_next         = 1'b1;
                    a_we_next         = 1'b1;
                    a_addr_next       = state_queue_row[state_queue_head + 2'(state_queue_pop_b)];
                    a_data_next       = {12'd0, 1'b0, state_queue_degree[state_queue_head + 2'(state_queue_pop_b)]};
                    a_mask_next       = FIELD_ROW;
                    state_queue_pop_a = 1'b1;
                end
            end
            port_phase[PEEL], port_phase[SWEEP]: begin
                if (walk_write) begin
                    b_en_next   = 1'b1;
                    b_we_next   = 1'b1;
                    b_addr_next = walk_write_addr;
                    b_data_next = {13'd0, walk_wdata};
                    b_mask_next = FIELD_DEGREE;
                end else if (ripple_write_req) begin
                    b_en_next          = 1'b1;
                    b_we_next          = 1'b1;
                    b_addr_next        = ripple_write_addr;
                    b_data_next        = {ripple_write_data, 7'd0};
                    b_mask_next        = FIELD_LINK;
                    ripple_write_grant = 1'b1;
                end else if (flag_count != 3'd0) begin
                    b_en_next   = 1'b1;
                    b_we_next   = 1'b1;
                    b_addr_next = flag_queue[flag_head];
                    b_data_next = PIVOT_BIT;
                    b_mask_next = FIELD_PIVOT;
                end
                // Both ports never write one word in the same cycle. The
                // pivot flag is the default address and data, so the flag
                // checks drive only the enables. Flags take port A only
                // while no column is walked, which keeps the visit logic off
                // the flag count. The port is held for a successor fetch
                // even when the link is found in the ripple's own queue,
                // which keeps that compare off the address.
                a_addr_next = flag_queue[flag_head + 2'(flag_pop_b)];
                a_data_next = PIVOT_BIT;
                a_mask_next = FIELD_PIVOT;
                if (walk_read) begin
                    a_en_next   = 1'b1;
                    a_addr_next = walk_read_addr;
                end else if (select_scan_read) begin
                    a_en_next   = 1'b1;
                    a_addr_next = select_scan_addr;
                end else if (ripple_read_due) begin
                    a_en_next         = ripple_read_req;
                    a_addr_next       = ripple_read_addr;
                    ripple_read_grant = ripple_read_req;
                end else if (flag_pop_a) begin
                    a_en_next = 1'b1;
                    a_we_next = 1'b1;
                end
            end
            port_phase[DENSE], port_phase[BACK]: begin
                if (reduce_done & reduce_independent) begin
                    a_en_next   = 1'b1;
                    a_we_next   = 1'b1;
                    a_addr_next = ENTRY_BASE + 9'(reduce_pivot);
                    a_data_next = {front_pick_row_latched, 7'd0};
                    a_mask_next = FIELD_LINK;
                end else if (scan_probe) begin
                    a_en_next   = 1'b1;
                    a_addr_next = scan_row;
                end
                if (path_valid[1] & path_lookup[1]) begin
                    b_en_next   = 1'b1;
                    b_addr_next = ENTRY_BASE + 9'(path_index);
                end
            end
            port_phase[SUBST], port_phase[FINISH], port_phase[MAP]: begin
                if (map_issue & ~map_status[9]) begin
                    a_en_next   = 1'b1;
                    a_addr_next = ENTRY_BASE + 9'(map_status[5:0]);
                end
                if (map_write) begin
                    b_en_next   = 1'b1;
                    b_we_next   = 1'b1;
                    b_addr_next = map_back_column[2];
                    b_data_next = {map_value, 7'd0};
                    b_mask_next = FIELD_LINK;
                end
            end
            port_phase[SERVICE]: begin
                if (service_column_take) begin
                    a_en_next   = 1'b1;
                    a_addr_next = tgc_value;
                end
                if (service_entry_read) begin
                    b_en_next   = 1'b1;
                    b_addr_next = ENTRY_BASE + 9'(service_entry_index);
                end
            end
            default: begin
            end
        endcase
    end

    // The dense pivot's entry is the row that was picked for the reduction.

    always_ff @(posedge clk) begin
        if (remain_pop) begin
            front_pick_row_latched <= remain_first;
        end
    end

endmodule
