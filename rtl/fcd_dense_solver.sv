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
    logic        gated_clk;
    logic        work_enable;
    logic [63:0] used;
    logic [63:0] valid;
    logic [1:0]  wait_count;
    logic [5:0]  step;
    logic [6:0]  back_row;

    assign work_enable = clear | (state != IDLE) | reduce_start;
    assign busy        = state != IDLE;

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

    logic [63:0] candidates;
    logic [5:0]  candidate;
    logic [5:0]  used_next;
    logic [63:0] back_valid;
    logic [5:0]  back_next;

    assign candidates = work_mask & valid;
    assign candidate  = lowest_bit(candidates);
    assign used_next  = lowest_bit(used);
    assign back_valid = valid & ~({64{1'b1}} << back_row);
    assign back_next  = highest_bit(back_valid);

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    always_comb begin
        own_en    = 1'b0;
        own_write = 1'b0;
        own_addr  = step;
        if ((state == REDUCE) & (candidates != 64'd0)) begin
            own_en   = 1'b1;
            own_addr = candidate;
        end else if ((state == DECIDE) & (work_mask != 64'd0)) begin
            own_en    = 1'b1;
            own_write = 1'b1;
            own_addr  = lowest_bit(work_mask);
        end else if ((state == BACK_FIND) & (back_valid != 64'd0)) begin
            own_en   = 1'b1;
            own_addr = back_next;
        end
    end

    always_ff @(posedge gated_clk) begin
        unique case (state)
            IDLE: begin
                if (reduce_start) begin
                    work_mask <= reduce_mask;
                    used      <= 64'd0;
                end
            end
            REDUCE: begin
                if (candidates != 64'd0) begin
                    step <= candidate;
                end
            end
            REDUCE_WAIT: begin
                if (wait_count == 2'd2) begin
                    work_mask  <= work_mask ^ store_rdata;
                    used[step] <= 1'b1;
                end
            end
            EMIT: begin
                if (op_ready) begin
                    used[used_next] <= 1'b0;
                end
            end
            BACK_FIND: begin
                step <= back_next;
            end
            BACK_WAIT: begin
                if (wait_count == 2'd2) begin
                    used       <= store_rdata;
                    used[step] <= 1'b0;
                end
            end
            BACK_EMIT: begin
                if (op_ready) begin
                    used[used_next] <= 1'b0;
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            pivot_count        <= 7'd0;
            wait_count         <= 2'd0;
            back_row           <= 7'd64;
            reduce_done        <= 1'b0;
            reduce_independent <= 1'b0;
            reduce_any         <= 1'b0;
            reduce_pivot       <= 6'd0;
        end else if (clear) begin
            state              <= IDLE;
            pivot_count        <= 7'd0;
            wait_count         <= 2'd0;
            back_row           <= 7'd64;
            reduce_done        <= 1'b0;
            reduce_independent <= 1'b0;
            reduce_any         <= 1'b0;
        end else begin
            reduce_done <= 1'b0;
            unique case (state)
                IDLE: begin
                    if (reduce_start) begin
                        state <= REDUCE;
                    end else if (emit_start) begin
                        state <= EMIT;
                    end else if (back_start) begin
                        state    <= BACK_FIND;
                        back_row <= 7'd64;
                    end
                end
                REDUCE: begin
                    wait_count <= 2'd0;
                    if (candidates != 64'd0) begin
                        state <= REDUCE_WAIT;
                    end else begin
                        state <= DECIDE;
                    end
                end
                REDUCE_WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        state <= REDUCE;
                    end
                end
                DECIDE: begin
                    state              <= IDLE;
                    reduce_done        <= 1'b1;
                    reduce_independent <= work_mask != 64'd0;
                    reduce_any         <= used != 64'd0;
                    reduce_pivot       <= lowest_bit(work_mask);
                    if (work_mask != 64'd0) begin
                        pivot_count <= pivot_count + 7'd1;
                    end
                end
                EMIT: begin
                    if ((used == 64'd0) | (op_ready & at_most_one(used))) begin
                        state <= IDLE;
                    end
                end
                BACK_FIND: begin
                    wait_count <= 2'd0;
                    if (back_valid != 64'd0) begin
                        state    <= BACK_WAIT;
                        back_row <= {1'b0, back_next};
                    end else begin
                        state <= BACK_END;
                    end
                end
                BACK_WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        state <= BACK_HEAD;
                    end
                end
                BACK_HEAD: begin
                    if (used == 64'd0) begin
                        state <= BACK_FIND;
                    end else if (op_ready) begin
                        state <= BACK_EMIT;
                    end
                end
                BACK_EMIT: begin
                    if (op_ready & at_most_one(used)) begin
                        state <= BACK_FIND;
                    end
                end
                default: begin
                    if (op_ready) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 64'd0;
        end else if (clear) begin
            valid <= 64'd0;
        end else if ((state == DECIDE) & (work_mask != 64'd0)) begin
            valid[lowest_bit(work_mask)] <= 1'b1;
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
        op_index = used_next;
        unique case (state)
            EMIT: begin
                op_valid = used != 64'd0;
            end
            BACK_HEAD: begin
                op_valid = used != 64'd0;
                op_first = 1'b1;
                op_index = step;
            end
            BACK_END: begin
                op_valid = 1'b1;
                op_end   = 1'b1;
            end
            BACK_EMIT: begin
                op_valid = used != 64'd0;
            end
            default: begin
            end
        endcase
    end

endmodule
