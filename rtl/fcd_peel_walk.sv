// =============================================================================
// fcd_peel_walk.sv    Column walk and row degree update
// =============================================================================

module fcd_peel_walk (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        clear,
    input  logic [8:0]  k,
    input  logic        wide,
    input  logic [5:0]  s_rows,

    input  logic        push,
    input  logic [8:0]  push_column,
    input  logic [8:0]  push_row,
    input  logic        push_listed,
    input  logic        push_head,
    input  logic [8:0]  early_column,
    output logic [3:0]  space,

    output logic        list_req,
    output logic [8:0]  list_addr,
    input  logic [63:0] list_rdata,

    output logic        degree_read,
    output logic [8:0]  degree_read_addr,
    input  logic [2:0]  degree_rdata,
    output logic        degree_write,
    output logic [8:0]  degree_write_addr,
    output logic [2:0]  degree_wdata,

    input  logic        ripple_space,
    output logic        ripple_push,
    output logic [8:0]  ripple_row,

    output logic        step_valid,
    output logic [8:0]  step_row,
    output logic [2:0]  step_degree,

    output logic [4:0]  ldpc_degree [32],
    output logic        ldpc_ready,
    output logic        walking,
    output logic        idle
);

    localparam logic [8:0] NONE = 9'd511;

    logic [4:0] mask;

    assign mask = wide ? 5'h1F : 5'h0F;

    // -------------------------------------------------------------------------
    // LDPC row degrees
    // -------------------------------------------------------------------------

    // Row s holds three columns of every full block, those of its bases in
    // the last partial block that fall below K, and its identity column.
    // The block constants are registered, and each row's degree takes two
    // stages: the partial-block count, then the sum and the write.
    logic [5:0] init_row;
    logic       init_busy;
    logic [3:0] full_blocks;
    logic [4:0] remainder;
    logic [4:0] last_step;
    logic [4:0] last_three;
    logic [4:0] base_degree;
    logic       base_single;
    logic [1:0] partial;
    logic       init_write;
    logic       init_last;
    logic [4:0] init_target;

    assign full_blocks = wide ? 4'(k >> 5) : 4'(k >> 4);

    always_ff @(posedge clk) begin
        remainder   <= 5'(k) & mask;
        last_step   <= {full_blocks, 1'b1} & mask;
        last_three  <= 5'(3 * ({full_blocks, 1'b1} & mask)) & mask;
        base_degree <= 5'(3 * full_blocks) + 5'd1;
        base_single <= full_blocks == 4'd0;
    end

    always_ff @(posedge clk) begin
        logic [4:0] base_one;
        logic [4:0] base_three;
        base_one    = (init_row[4:0] - last_step) & mask;
        base_three  = (init_row[4:0] - last_three) & mask;
        partial     <= 2'd0;
        if (remainder != 5'd0) begin
            partial <= 2'(init_row[4:0] < remainder) + 2'(base_one < remainder) + 2'(base_three < remainder);
        end
        init_target <= init_row[4:0];
    end

    // -------------------------------------------------------------------------
    // Column queue
    // -------------------------------------------------------------------------

    logic [8:0]  queue_column [8];
    logic [8:0]  queue_row    [8];
    logic        queue_listed [8];
    logic [16:0] queue_set    [8];
    logic [4:0]  early_rows   [3];
    logic [1:0]  early_count;
    logic [2:0] queue_head;
    logic [2:0] queue_tail;
    logic [3:0] queue_count;
    logic       queue_pop;

    assign space = 4'd8 - queue_count;

    logic       bypass;
    logic       start_column;
    logic       stage_valid [2:4];
    // The column at the queue head and its listed flag have registers of
    // their own for the list port. A write into an empty queue lands in
    // them directly.
    logic [8:0] head_column;
    logic       head_listed;
    logic [2:0] head_after;

    assign head_after = queue_pop ? queue_head + 3'd1 : queue_head;

    always_ff @(posedge clk) begin
        if (push & ~(bypass & start_column) & (queue_tail == head_after)) begin
            head_column <= push_column;
            head_listed <= push_listed;
        end else if (queue_pop) begin
            head_column <= queue_column[queue_head + 3'd1];
            head_listed <= queue_listed[queue_head + 3'd1];
        end
    end

    always_ff @(posedge clk) begin
        if (push & ~(bypass & start_column)) begin
            queue_column[queue_tail] <= push_column;
            queue_row[queue_tail]    <= push_row;
            queue_listed[queue_tail] <= push_listed;
            queue_set[queue_tail]    <= {early_count, early_rows[2], early_rows[1], early_rows[0]};
        end
    end

    // LDPC rows of the queue head, registered one cycle before the column
    // starts to keep the sort out of the visit stage.
    logic [4:0] next_rows [3];
    logic [1:0] next_count;
    logic       next_ready;

    // The column to run next: the queue head, or the pushed column itself
    // when the queue is empty, so that a column can start in the cycle it
    // arrives.
    logic       next_listed;
    logic [8:0] next_picker;

    assign bypass      = (queue_count == 4'd0) & push;

    logic [4:0] head_rows [3];
    logic [1:0] head_count;
    assign next_listed = bypass ? push_listed : queue_listed[queue_head];
    assign next_picker = bypass ? push_row : queue_row[queue_head];

    // LDPC rows holding a column, ascending: three for a source column, one
    // for an LDPC identity column, none for a dense identity column.
    function automatic logic [16:0] rows_of(input logic [8:0] column, input logic [8:0] k_value,
                                            input logic [8:0] limit, input logic is_wide);
        logic [3:0] block;
        logic [4:0] base;
        logic [4:0] step;
        logic [4:0] m;
        logic [4:0] a;
        logic [4:0] b;
        logic [4:0] c;
        logic [4:0] t;
        m     = is_wide ? 5'h1F : 5'h0F;
        block = is_wide ? column[8:5] : column[7:4];
        base  = 5'(column) & m;
        step  = {block, 1'b1} & m;
        a     = base;
        b     = (base + step) & m;
        c     = (base + 5'(3 * step)) & m;
        t     = 5'd0;
        if (a > b) begin
            t = a;
            a = b;
            b = t;
        end
        if (b > c) begin
            t = b;
            b = c;
            c = t;
        end
        if (a > b) begin
            t = a;
            a = b;
            b = t;
        end
        if (column < k_value) begin
            return {2'd3, c, b, a};
        end else if (column < limit) begin
            return {2'd1, 10'd0, 5'(column - k_value)};
        end
        return 17'd0;
    endfunction

    logic [16:0] head_set;

    // The LDPC rows of a queued column were found before it was pushed.
    assign head_set     = queue_set[queue_head];
    assign head_rows[0] = head_set[4:0];
    assign head_rows[1] = head_set[9:5];
    assign head_rows[2] = head_set[14:10];
    assign head_count   = head_set[16:15];

    // Rows of the column now in stage 3 of the status lookup, ready in the
    // cycle it is pushed so that a column can start at once. The block
    // constants are copied into local flops, which hold them long before
    // the first column is walked.
    logic [8:0] column_k;
    logic [8:0] column_limit;
    logic       column_wide;

    always_ff @(posedge clk) begin
        column_k     <= k;
        column_limit <= k + 9'(s_rows);
        column_wide  <= wide;
    end

    always_ff @(posedge clk) begin
        logic [16:0] early_set;
        early_set     = rows_of(early_column, column_k, column_limit, column_wide);
        early_rows[0] <= early_set[4:0];
        early_rows[1] <= early_set[9:5];
        early_rows[2] <= early_set[14:10];
        early_count   <= early_set[16:15];
    end

    // -------------------------------------------------------------------------
    // Column in progress
    // -------------------------------------------------------------------------

    logic       column_busy;
    logic       column_listed;
    logic [8:0] picker;
    logic [4:0] ldpc_rows [3];
    logic [1:0] ldpc_left;
    logic [1:0] ldpc_index;
    logic [8:0] slot      [6];
    logic [5:0] slot_hot;
    logic [8:0] slot_row;
    logic [5:0] slot_skip;
    logic       word_ready;
    logic [8:0] link;
    logic       link_pending;
    logic       link_ready;
    logic [8:0] link_slot [6];
    logic [8:0] link_next;
    logic       head_fetch;
    logic       head_waiting;
    logic       head_pending;
    logic       head_ready;
    logic [8:0] head_slot [6];
    logic [8:0] head_link;
    logic       head_arrive;
    logic       tag_link  [3];
    logic       tag_valid [3];

    // Visit generation: LDPC rows first, then the received rows in the order
    // of the list words.
    logic       visit;
    logic       visit_ldpc;
    logic [8:0] visit_row;
    logic       visit_skip;
    logic       slot_end;
    logic       word_end;
    logic       column_end;
    logic       issue_ok;

    assign issue_ok = ripple_space;

    // The three LDPC visits of a source column go in one cycle when no visit
    // is in flight and none of the rows can fall to degree one, since then
    // their order changes nothing.
    logic       group;
    logic       in_flight;
    logic       stage_ldpc  [2:4];

    logic       group_safe;
    logic       start_safe;

    // row_safe is a cycle old, so a decrement in this cycle or the last one
    // also rules the group out.
    logic [31:0] row_safe;
    logic        decrement_last;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 32; j++) begin
            row_safe[j] <= ldpc_degree[j] >= 5'd3;
        end
        decrement_last <= stage_valid[4] & stage_ldpc[4];
    end

    // Both candidates are tested before the pushed column is known.
    logic safe_early;
    logic safe_queued;

    assign safe_early  = row_safe[early_rows[0]] & row_safe[early_rows[1]] & row_safe[early_rows[2]];
    assign safe_queued = row_safe[next_rows[0]] & row_safe[next_rows[1]] & row_safe[next_rows[2]];
    assign start_safe  = ~(stage_valid[4] & stage_ldpc[4]) & ~decrement_last
                       & (bypass ? safe_early : safe_queued);

    assign in_flight = stage_valid[2] | stage_valid[3] | stage_valid[4];
    assign group     = column_busy & issue_ok & (ldpc_left == 2'd3) & ~in_flight & group_safe;

    // The slot position is one-hot, so the row of the slot is an AND-OR
    // of six words without a decode.
    always_comb begin
        slot_row = 9'd0;
        for (int i = 0; i < 6; i++) begin
            slot_row = slot_row | ({9{slot_hot[i]}} & slot[i]);
        end
    end

    always_comb begin
        visit      = 1'b0;
        visit_ldpc = 1'b0;
        visit_row  = slot_row;
        slot_end   = 1'b0;
        word_end   = 1'b0;
        column_end = 1'b0;
        if (column_busy & issue_ok) begin
            if (ldpc_left != 2'd0) begin
                visit      = 1'b1;
                visit_ldpc = 1'b1;
                visit_row  = {4'd0, ldpc_rows[ldpc_index]};
                column_end = 1'b0;
            end else if (~column_listed) begin
                column_end = 1'b1;
            end else if (head_waiting) begin
                column_end = 1'b0;
            end else if (word_ready) begin
                if (slot_row == NONE) begin
                    column_end = 1'b1;
                end else begin
                    visit    = 1'b1;
                    slot_end = slot_hot[5];
                    word_end = slot_end;
                    if (slot_end & (link == NONE)) begin
                        column_end = 1'b1;
                    end
                end
            end
        end
    end

    // Whether a slot holds the picking row is found as the word is loaded,
    // so a listed visit tests a flop.
    assign visit_skip = visit & (visit_ldpc ? ({4'd0, ldpc_rows[ldpc_index]} == picker) : |(slot_hot & slot_skip));

    // -------------------------------------------------------------------------
    // List reads: head word of the next column, then link words
    // -------------------------------------------------------------------------

    logic list_link;

    assign list_link  = column_busy & word_ready & (link != NONE) & ~link_pending & ~link_ready;
    // Only a queued column fetches its head word, which keeps the pushed
    // column's status off the list port. A column pushed into an empty queue
    // without its head word waits in the queue for the fetch.
    assign head_fetch  = (queue_count != 4'd0) & head_listed & ~head_pending & ~head_ready & ~list_link;
    assign list_req    = list_link | head_fetch;
    assign head_arrive = tag_valid[2] & ~tag_link[2] & head_pending;
    assign list_addr   = list_link ? link : head_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                tag_valid[i] <= 1'b0;
                tag_link[i]  <= 1'b0;
            end
        end else if (clear) begin
            for (int i = 0; i < 3; i++) begin
                tag_valid[i] <= 1'b0;
            end
        end else begin
            tag_valid[0] <= list_req;
            tag_link[0]  <= list_link;
            for (int i = 1; i < 3; i++) begin
                tag_valid[i] <= tag_valid[i-1];
                tag_link[i]  <= tag_link[i-1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Visit pipeline: stage 1 read, stage 4 decrement
    // -------------------------------------------------------------------------

    logic [8:0] stage_row   [2:4];
    logic       recent_valid [3];
    logic [8:0] recent_row   [3];
    logic [2:0] recent_degree [3];
    logic       issue_visit;

    assign issue_visit = visit & ~visit_skip & ~group;

    assign degree_read      = issue_visit & ~visit_ldpc;
    assign degree_read_addr = visit_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 2; i <= 4; i++) begin
                stage_valid[i] <= 1'b0;
            end
        end else if (clear) begin
            for (int i = 2; i <= 4; i++) begin
                stage_valid[i] <= 1'b0;
            end
        end else begin
            stage_valid[2] <= issue_visit;
            stage_valid[3] <= stage_valid[2];
            stage_valid[4] <= stage_valid[3];
        end
    end

    always_ff @(posedge clk) begin
        stage_ldpc[2] <= visit_ldpc;
        stage_row[2]  <= visit_row;
        for (int i = 3; i <= 4; i++) begin
            stage_ldpc[i] <= stage_ldpc[i-1];
            stage_row[i]  <= stage_row[i-1];
        end
    end

    // Received rows read three cycles before the decrement; the three newer
    // results are forwarded.
    logic [2:0] old_degree;
    logic [2:0] new_degree;
    logic       ldpc_old;

    // LDPC rows at degree two, kept beside the degrees for the ripple test
    logic [31:0] ldpc_two;
    logic       v4;
    logic       l4;
    logic [8:0] r4;

    assign v4 = stage_valid[4];
    assign l4 = stage_ldpc[4];
    assign r4 = stage_row[4];

    // The row compares of the forwarding are made a stage early, against
    // the entries the history will hold when the visit reaches stage 4.
    logic [2:0] recent_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent_hit <= 3'd0;
        end else begin
            recent_hit[0] <= v4 & ~l4 & (r4 == stage_row[3]);
            recent_hit[1] <= recent_valid[0] & (recent_row[0] == stage_row[3]);
            recent_hit[2] <= recent_valid[1] & (recent_row[1] == stage_row[3]);
        end
    end

    always_comb begin
        old_degree = degree_rdata;
        for (int i = 2; i >= 0; i--) begin
            if (recent_hit[i]) begin
                old_degree = recent_degree[i];
            end
        end
        new_degree = old_degree - 3'd1;
    end

    assign ldpc_old = ldpc_two[r4[4:0]];

    assign degree_write      = v4 & ~l4;
    assign degree_write_addr = r4;
    assign degree_wdata      = new_degree;

    // Rows that fall to degree one reach the ripple a cycle later. The ripple
    // offers room for one more visit in flight, and the walk counts as busy
    // until the push has landed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ripple_push <= 1'b0;
        end else if (clear) begin
            ripple_push <= 1'b0;
        end else begin
            ripple_push <= v4 & (l4 ? ldpc_old : (old_degree == 3'd2));
        end
    end

    always_ff @(posedge clk) begin
        ripple_row <= r4;
    end
    // Degree steps reach the selector's buckets a cycle later. The walk
    // counts as busy until then, so no bucket decision misses one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else if (clear) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= v4 & ~l4;
        end
    end

    always_ff @(posedge clk) begin
        step_row    <= r4;
        step_degree <= old_degree;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                recent_valid[i]  <= 1'b0;
                recent_row[i]    <= 9'd0;
                recent_degree[i] <= 3'd0;
            end
        end else begin
            recent_valid[0]  <= v4 & ~l4;
            recent_row[0]    <= r4;
            recent_degree[0] <= new_degree;
            for (int i = 1; i < 3; i++) begin
                recent_valid[i]  <= recent_valid[i-1];
                recent_row[i]    <= recent_row[i-1];
                recent_degree[i] <= recent_degree[i-1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    logic next_valid;

    assign next_valid   = bypass | ((queue_count != 4'd0) & next_ready);
    assign start_column = ~column_busy & next_valid
                        & (~next_listed | head_ready | head_pending | head_fetch | (bypass & push_head));
    assign queue_pop    = start_column & ~bypass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head   <= 3'd0;
            queue_tail   <= 3'd0;
            queue_count  <= 4'd0;
            column_busy  <= 1'b0;
            group_safe   <= 1'b0;
            head_pending <= 1'b0;
            head_ready   <= 1'b0;
            column_listed <= 1'b0;
            picker       <= 9'd0;
            ldpc_left    <= 2'd0;
            ldpc_index   <= 2'd0;
            slot_hot     <= 6'd1;
            word_ready   <= 1'b0;
            link         <= NONE;
            for (int i = 0; i < 6; i++) begin
                slot[i] <= NONE;
            end
            slot_skip    <= 6'd0;
            for (int i = 0; i < 3; i++) begin
                ldpc_rows[i] <= 5'd0;
            end
            link_pending <= 1'b0;
            link_ready   <= 1'b0;
            head_waiting <= 1'b0;
            next_ready   <= 1'b0;
            init_row     <= 6'd0;
            init_busy    <= 1'b0;
            init_write   <= 1'b0;
            init_last    <= 1'b0;
            ldpc_ready   <= 1'b0;
            for (int i = 0; i < 32; i++) begin
                ldpc_degree[i] <= 5'd0;
            end
            ldpc_two <= 32'd0;
        end else if (clear) begin
            queue_head   <= 3'd0;
            queue_tail   <= 3'd0;
            queue_count  <= 4'd0;
            column_busy  <= 1'b0;
            head_pending <= 1'b0;
            head_ready   <= 1'b0;
            word_ready   <= 1'b0;
            link_pending <= 1'b0;
            link_ready   <= 1'b0;
            head_waiting <= 1'b0;
            next_ready   <= 1'b0;
            init_row     <= 6'd0;
            init_busy    <= 1'b1;
            init_write   <= 1'b0;
            init_last    <= 1'b0;
            ldpc_ready   <= 1'b0;
            for (int i = 0; i < 32; i++) begin
                ldpc_degree[i] <= 5'd0;
            end
            ldpc_two <= 32'd0;
        end else begin
            // LDPC degree initialisation, one row per cycle
            init_write <= init_busy & (init_row < 6'(s_rows));
            init_last  <= init_busy & (init_row == 6'd31);
            if (init_busy) begin
                init_row <= init_row + 6'd1;
                if (init_row == 6'd31) begin
                    init_busy <= 1'b0;
                end
            end
            if (init_write) begin
                ldpc_degree[init_target] <= base_degree + 5'(partial);
                ldpc_two[init_target]    <= base_single & (partial == 2'd1);
            end
            if (init_last) begin
                ldpc_ready <= 1'b1;
            end

            // Queue
            if (push & ~(bypass & start_column)) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + 4'(push & ~(bypass & start_column) ? 1 : 0) - 4'(queue_pop);
            next_ready  <= (queue_count != 4'd0) & ~queue_pop;


            // Link word fetch
            if (list_link) begin
                link_pending <= 1'b1;
            end
            if (tag_valid[2] & tag_link[2]) begin
                link_pending <= 1'b0;
                link_ready   <= 1'b1;
            end

            // Head word of the next column
            if (head_fetch) begin
                head_pending <= 1'b1;
            end
            if (head_arrive) begin
                head_pending <= 1'b0;
                head_ready   <= ~head_waiting & ~start_column;
            end
            if (start_column) begin
                head_ready <= 1'b0;
            end

            // Column sequencing
            if (head_arrive & head_waiting) begin
                head_waiting <= 1'b0;
                word_ready   <= 1'b1;
                slot_hot     <= 6'd1;
                for (int i = 0; i < 6; i++) begin
                    slot[i]      <= list_rdata[9*i +: 9];
                    slot_skip[i] <= list_rdata[9*i +: 9] == picker;
                end
                link <= list_rdata[62:54];
            end
            if (start_column) begin
                column_busy   <= 1'b1;
                picker        <= next_picker;
                column_listed <= next_listed;
                for (int i = 0; i < 3; i++) begin
                    ldpc_rows[i] <= bypass ? early_rows[i] : next_rows[i];
                end
                ldpc_left  <= bypass ? early_count : next_count;
                group_safe <= start_safe;
                ldpc_index <= 2'd0;
                slot_hot   <= 6'd1;
                word_ready   <= next_listed & (head_ready | head_arrive | (bypass & push_head));
                head_waiting <= next_listed & ~head_ready & ~head_arrive & ~(bypass & push_head);
                for (int i = 0; i < 6; i++) begin
                    slot[i]      <= (head_arrive | (bypass & push_head)) ? list_rdata[9*i +: 9] : head_slot[i];
                    slot_skip[i] <= ((head_arrive | (bypass & push_head)) ? list_rdata[9*i +: 9] : head_slot[i])
                                  == next_picker;
                end
                link <= (head_arrive | (bypass & push_head)) ? list_rdata[62:54] : head_link;
            end else if (column_busy & issue_ok) begin
                if (group) begin
                    ldpc_left <= 2'd0;
                end else if (ldpc_left != 2'd0) begin
                    ldpc_left  <= ldpc_left - 2'd1;
                    ldpc_index <= ldpc_index + 2'd1;
                end else if (column_end) begin
                    column_busy <= 1'b0;
                    word_ready  <= 1'b0;
                    link_ready  <= 1'b0;
                end else if (word_end) begin
                    if (link_ready) begin
                        for (int i = 0; i < 6; i++) begin
                            slot[i]      <= link_slot[i];
                            slot_skip[i] <= link_slot[i] == picker;
                        end
                        link       <= link_next;
                        link_ready <= 1'b0;
                        slot_hot   <= 6'd1;
                    end else begin
                        word_ready <= 1'b0;
                    end
                end else if (visit) begin
                    slot_hot   <= {slot_hot[4:0], 1'b0};
                end
            end else if (column_busy & ~word_ready & ~head_waiting & link_ready) begin
                for (int i = 0; i < 6; i++) begin
                    slot[i]      <= link_slot[i];
                    slot_skip[i] <= link_slot[i] == picker;
                end
                link       <= link_next;
                link_ready <= 1'b0;
                slot_hot   <= 6'd1;
                word_ready <= 1'b1;
            end

            // LDPC decrement, one decrementer per row
            for (int j = 0; j < 32; j++) begin
                if ((v4 & l4 & (r4[4:0] == 5'(j)))
                    | (group & (9'(j) != picker)
                       & ((ldpc_rows[0] == 5'(j)) | (ldpc_rows[1] == 5'(j)) | (ldpc_rows[2] == 5'(j))))) begin
                    ldpc_degree[j] <= ldpc_degree[j] - 5'd1;
                    ldpc_two[j]    <= ldpc_degree[j] == 5'd3;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Word buffers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (head_arrive) begin
            for (int i = 0; i < 6; i++) begin
                head_slot[i] <= list_rdata[9*i +: 9];
            end
            head_link <= list_rdata[62:54];
        end
        for (int i = 0; i < 3; i++) begin
            next_rows[i] <= head_rows[i];
        end
        next_count <= head_count;
        if (tag_valid[2] & tag_link[2]) begin
            for (int i = 0; i < 6; i++) begin
                link_slot[i] <= list_rdata[9*i +: 9];
            end
            link_next <= list_rdata[62:54];
        end
    end

    assign walking = column_busy;
    assign idle    = (queue_count == 4'd0) & ~column_busy & ~stage_valid[2] & ~stage_valid[3] & ~stage_valid[4]
                & ~step_valid & ~ripple_push;

endmodule
