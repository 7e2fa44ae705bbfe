// =============================================================================
// fcd_dense_solver.sv    GF(2) elimination of the inactivated columns
// =============================================================================

module fcd_dense_solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        clear,

    input  logic        raw_select,
    input  logic        raw_en,
    input  logic        raw_write,
    input  logic [5:0]  raw_addr,
    input  logic [63:0] raw_wdata,
    input  logic [6:0]  raw_lanes,
    output logic [63:0] raw_rdata,

    input  logic        reduce_start,
    input  logic [63:0] reduce_mask,
    output logic        reduce_done,
    output logic        reduce_independent,
    output logic        reduce_any,
    output logic [5:0]  reduce_pivot,

    input  logic        emit_start,
    input  logic        back_start,
    output logic        op_valid,
    input  logic        op_ready,
    output logic        op_first,
    output logic [5:0]  op_index,
    output logic        op_end,

    output logic [6:0]  pivot_count,
    output logic        busy
);

    // -------------------------------------------------------------------------
    // Dense store
    // -------------------------------------------------------------------------

    logic        store_en;
    logic        store_write;
    logic [5:0]  store_addr;
    logic [63:0] store_wdata;
    logic [6:0]  store_lanes;
    logic [63:0] store_rdata;
    logic        own_en;
    logic        own_write;
    logic [5:0]  own_addr;
    logic [63:0] work_mask;

    always_ff @(posedge clk) begin
        if (raw_select) begin
            store_en    <= raw_en;
            store_write <= raw_write;
            store_addr  <= raw_addr;
            store_wdata <= raw_wdata;
            store_lanes <= raw_lanes;
        end else begin
            store_en    <= own_en;
            store_write <= own_write;
            store_addr  <= own_addr;
            store_wdata <= work_mask;
            store_lanes <= 7'h7F;
        end
    end

    fcd_sram_1p64x64 u_store (
        .clk   (clk),
        .en    (store_en),
        .write (store_write),
        .addr  (store_addr),
        .wdata (store_wdata),
        .wmask ({{4{store_lanes[6]}}, {10{store_lanes[5]}}, {10{store_lanes[4]}}, {10{store_lanes[3]}},
                 {10{store_lanes[2]}}, {10{store_lanes[1]}}, {10{store_lanes[0]}}}),
        .rdata (store_rdata)
    );

    assign raw_rdata = store_rdata;

    // -------------------------------------------------------------------------
    // Working registers, clock gated outside the dense solve
    // -------------------------------------------------------------------------

    typedef enum logic [3:0] {
        IDLE,
        REDUCE,
        REDUCE_WAIT,
        DECIDE,
        EMIT,
        BACK_FIND,
        BACK_WAIT,
        BACK_HEAD,
        BACK_EMIT,
        BACK_END
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [9:0]  state_hot;
    logic        gated_clk;
    logic        work_enable;
    logic [63:0] used;
    logic [63:0] valid;
    logic [1:0]  wait_count;
    logic [5:0]  step;

    assign work_enable = clear | ~state_hot[IDLE] | reduce_start;
    assign busy        = ~state_hot[IDLE];

    fcd_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // -------------------------------------------------------------------------
    // Lowest set bit helpers
    // -------------------------------------------------------------------------

    // Trees of two-way choices, six levels deep
    function automatic logic [5:0] lowest_bit(input logic [63:0] value);
        logic [63:0] found;
        logic [5:0]  index [64];
        found = value;
        for (int i = 0; i < 64; i++) begin
            index[i] = 6'd0;
        end
        for (int width = 1; width < 64; width = width * 2) begin
            for (int i = 0; i < 64; i = i + 2 * width) begin
                if (!found[i]) begin
                    index[i] = index[i + width] | 6'(width);
                end
                found[i] = found[i] | found[i + width];
            end
        end
        return index[0];
    endfunction

    function automatic logic [5:0] highest_bit(input logic [63:0] value);
        logic [63:0] found;
        logic [5:0]  index [64];
        found = value;
        for (int i = 0; i < 64; i++) begin
            index[i] = 6'd0;
        end
        for (int width = 1; width < 64; width = width * 2) begin
            for (int i = 0; i < 64; i = i + 2 * width) begin
                if (found[i + width]) begin
                    index[i] = index[i + width] | 6'(width);
                end
                found[i] = found[i] | found[i + width];
            end
        end
        return index[0];
    endfunction

    // Second lowest set bit and a test for three or more set bits, by one
    // tree that carries the two lowest indices of each block
    function automatic logic [6:0] second_bit(input logic [63:0] value);
        logic [63:0] any;
        logic [63:0] two;
        logic [63:0] three;
        logic [5:0]  low [64];
        logic [5:0]  next [64];
        any   = value;
        two   = '0;
        three = '0;
        for (int i = 0; i < 64; i++) begin
            low[i]  = 6'd0;
            next[i] = 6'd0;
        end
        for (int width = 1; width < 64; width = width * 2) begin
            for (int i = 0; i < 64; i = i + 2 * width) begin
                three[i] = three[i] | three[i + width] | (two[i] & any[i + width]) | (any[i] & two[i + width]);
                if (!two[i]) begin
                    next[i] = any[i] ? (low[i + width] | 6'(width)) : (next[i + width] | 6'(width));
                end
                if (!any[i]) begin
                    low[i] = low[i + width] | 6'(width);
                end
                two[i] = two[i] | two[i + width] | (any[i] & any[i + width]);
                any[i] = any[i] | any[i + width];
            end
        end
        return {three[0], next[0]};
    endfunction

    function automatic logic at_most_one(input logic [63:0] value);
        logic [63:0] any;
        logic [63:0] many;
        any  = value;
        many = '0;
        for (int width = 1; width < 64; width = width * 2) begin
            for (int i = 0; i < 64; i = i + 2 * width) begin
                many[i] = many[i] | many[i + width] | (any[i] & any[i + width]);
                any[i]  = any[i] | any[i + width];
            end
        end
        return ~many[0];
    endfunction

    // The lowest and highest set bits and the empty and single tests of the
    // working vectors are flops, computed from the next values, so the op
    // stream and the store address leave the solver from registers. The
    // decision reads the working mask a cycle after a reduction step that
    // left it unchanged, so its bit search takes the mask itself.
    logic [63:0] used_new;
    logic [63:0] used_rest;
    logic [63:0] loaded;
    logic [63:0] work_new;
    logic [63:0] valid_new;
    logic [63:0] back_left;
    logic [63:0] back_new;
    logic [5:0]  used_low;
    logic        used_any;
    logic        used_single;
    logic [5:0]  work_low;
    logic        work_any;
    logic [5:0]  candidate;
    logic        candidate_any;
    logic [5:0]  back_high;
    logic        back_any;

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    always_comb begin
        own_en    = 1'b0;
        own_write = 1'b0;
        own_addr  = step;
        if (state_hot[REDUCE] & candidate_any) begin
            own_en   = 1'b1;
            own_addr = candidate;
        end else if (state_hot[DECIDE] & work_any) begin
            own_en    = 1'b1;
            own_write = 1'b1;
            own_addr  = work_low;
        end else if (state_hot[BACK_FIND] & back_any) begin
            own_en   = 1'b1;
            own_addr = back_high;
        end
    end

    always_comb begin
        work_new = work_mask;
        used_new = used;
        case (1'b1)
            state_hot[IDLE]: begin
                if (reduce_start) begin
                    work_new = reduce_mask;
                    used_new = 64'd0;
                end
            end
            state_hot[REDUCE_WAIT]: begin
                if (wait_count == 2'd2) begin
                    work_new       = work_mask ^ store_rdata;
                    used_new[step] = 1'b1;
                end
            end
            state_hot[EMIT], state_hot[BACK_EMIT]: begin
                if (op_ready) begin
                    used_new = used_rest;
                end
            end
            state_hot[BACK_WAIT]: begin
                if (wait_count == 2'd2) begin
                    used_new = loaded;
                end
            end
            default: begin
            end
        endcase
    end

    always_comb begin
        valid_new = valid;
        if (clear) begin
            valid_new = 64'd0;
        end else if (state_hot[DECIDE] & work_any) begin
            valid_new[work_low] = 1'b1;
        end
    end

    // The searches of the next used set are made on each candidate set
    // before the state picks one, so the state decode is the last mux. An
    // emitted op leaves the second lowest bit as the lowest.
    logic [6:0] used_second;

    assign used_second = second_bit(used);
    assign used_rest   = used & ~(64'd1 << used_low);
    assign loaded    = store_rdata & ~(64'd1 << step);

    always_ff @(posedge gated_clk) begin
        work_mask <= work_new;
        used      <= used_new;
        work_low  <= lowest_bit(work_mask);
        work_any  <= work_mask != 64'd0;
        case (1'b1)
            state_hot[IDLE]: begin
                if (reduce_start) begin
                    used_low    <= 6'd0;
                    used_any    <= 1'b0;
                    used_single <= 1'b1;
                end
            end
            state_hot[REDUCE_WAIT]: begin
                if (wait_count == 2'd2) begin
                    used_low    <= (used_any & (used_low < step)) ? used_low : step;
                    used_any    <= 1'b1;
                    used_single <= ~used_any | (used_single & (used_low == step));
                end
            end
            state_hot[EMIT], state_hot[BACK_EMIT]: begin
                if (op_ready) begin
                    used_low    <= used_second[5:0];
                    used_any    <= used_any & ~used_single;
                    used_single <= ~used_second[6];
                end
            end
            state_hot[BACK_WAIT]: begin
                if (wait_count == 2'd2) begin
                    used_low    <= lowest_bit(loaded);
                    used_any    <= loaded != 64'd0;
                    used_single <= at_most_one(loaded);
                end
            end
            default: begin
            end
        endcase
        if (state_hot[REDUCE] & candidate_any) begin
            step <= candidate;
        end
        if (state_hot[BACK_FIND]) begin
            step <= back_high;
        end
    end

    // The candidate is searched in each of the three working masks that the
    // state can choose, so the state picks among finished searches.
    logic [63:0] loaded_work;
    logic [63:0] folded_work;
    logic [5:0]  candidate_next;
    logic        candidate_any_next;

    assign loaded_work = reduce_mask & valid;
    assign folded_work = (work_mask ^ store_rdata) & valid;

    always_comb begin
        candidate_next     = lowest_bit(work_mask & valid);
        candidate_any_next = (work_mask & valid) != 64'd0;
        if (state_hot[IDLE] & reduce_start) begin
            candidate_next     = lowest_bit(loaded_work);
            candidate_any_next = loaded_work != 64'd0;
        end else if (state_hot[REDUCE_WAIT] & (wait_count == 2'd2)) begin
            candidate_next     = lowest_bit(folded_work);
            candidate_any_next = folded_work != 64'd0;
        end
    end

    // The candidate takes the pivot set before this cycle's update. That is
    // exact where it is read, because every reduction step is entered from a
    // cycle that leaves the pivot set unchanged.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid         <= 64'd0;
            candidate     <= 6'd0;
            candidate_any <= 1'b0;
        end else begin
            valid         <= valid_new;
            candidate     <= candidate_next;
            candidate_any <= candidate_any_next;
        end
    end

    // Back elimination walks the dense pivots from the highest down
    always_comb begin
        back_new = back_left;
        if (state_hot[IDLE] & ~reduce_start & ~emit_start & back_start) begin
            back_new = valid;
        end else if (state_hot[BACK_FIND] & back_any) begin
            back_new[back_high] = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_left <= 64'd0;
            back_high <= 6'd0;
            back_any  <= 1'b0;
        end else if (clear) begin
            back_left <= 64'd0;
            back_high <= 6'd0;
            back_any  <= 1'b0;
        end else begin
            back_left <= back_new;
            back_high <= highest_bit(back_new);
            back_any  <= back_new != 64'd0;
        end
    end

    // The next state is also registered one-hot for the datapath selects.
    always_comb begin
        state_next = state;
        unique case (state)
            IDLE: begin
                if (reduce_start) begin
                    state_next = REDUCE;
                end else if (emit_start) begin
                    state_next = EMIT;
                end else if (back_start) begin
                    state_next = BACK_FIND;
                end
            end
            REDUCE: begin
                state_next = candidate_any ? REDUCE_WAIT : DECIDE;
            end
            REDUCE_WAIT: begin
                if (wait_count == 2'd2) begin
                    state_next = REDUCE;
                end
            end
            DECIDE: begin
                state_next = IDLE;
            end
            EMIT: begin
                if (~used_any | (op_ready & used_single)) begin
                    state_next = IDLE;
                end
            end
            BACK_FIND: begin
                state_next = back_any ? BACK_WAIT : BACK_END;
            end
            BACK_WAIT: begin
                if (wait_count == 2'd2) begin
                    state_next = BACK_HEAD;
                end
            end
            BACK_HEAD: begin
                if (~used_any) begin
                    state_next = BACK_FIND;
                end else if (op_ready) begin
                    state_next = BACK_EMIT;
                end
            end
            BACK_EMIT: begin
                if (op_ready & used_single) begin
                    state_next = BACK_FIND;
                end
            end
            default: begin
                if (op_ready) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            state_hot          <= 10'd1;
            pivot_count        <= 7'd0;
            wait_count         <= 2'd0;
            reduce_done        <= 1'b0;
            reduce_independent <= 1'b0;
            reduce_any         <= 1'b0;
            reduce_pivot       <= 6'd0;
        end else if (clear) begin
            state              <= IDLE;
            state_hot          <= 10'd1;
            pivot_count        <= 7'd0;
            wait_count         <= 2'd0;
            reduce_done        <= 1'b0;
            reduce_independent <= 1'b0;
            reduce_any         <= 1'b0;
        end else begin
            state       <= state_next;
            state_hot   <= 10'd1 << state_next;
            reduce_done <= 1'b0;
            unique case (state)
                REDUCE, BACK_FIND: begin
                    wait_count <= 2'd0;
                end
                REDUCE_WAIT, BACK_WAIT: begin
                    wait_count <= wait_count + 2'd1;
                end
                DECIDE: begin
                    reduce_done        <= 1'b1;
                    reduce_independent <= work_any;
                    reduce_any         <= used_any;
                    reduce_pivot       <= work_low;
                    if (work_any) begin
                        pivot_count <= pivot_count + 7'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Op stream
    // -------------------------------------------------------------------------

    // Reduction ops are the used pivots in ascending order. A back
    // elimination run is the pivot itself followed by the higher pivots in its
    // mask. The end marker follows the last run.
    always_comb begin
        op_valid = 1'b0;
        op_first = 1'b0;
        op_end   = 1'b0;
        op_index = used_low;
        case (1'b1)
            state_hot[EMIT]: begin
                op_valid = used_any;
            end
            state_hot[BACK_HEAD]: begin
                op_valid = used_any;
                op_first = 1'b1;
                op_index = step;
            end
            state_hot[BACK_END]: begin
                op_valid = 1'b1;
                op_end   = 1'b1;
            end
            state_hot[BACK_EMIT]: begin
                op_valid = used_any;
            end
            default: begin
            end
        endcase
    end

endmodule
