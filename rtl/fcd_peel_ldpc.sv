// =============================================================================
// fcd_peel_ldpc.sv    LDPC row column enumerator
// =============================================================================

module fcd_peel_ldpc (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       clear,
    input  logic [8:0] k,
    input  logic       wide,

    input  logic       start,
    input  logic [4:0] row,

    output logic       col_valid,
    input  logic       col_ready,
    output logic [8:0] col,
    output logic       col_last
);

    // -------------------------------------------------------------------------
    // Block sizes
    // -------------------------------------------------------------------------

    logic [4:0] mask;
    logic [3:0] blocks;

    assign mask   = wide ? 5'h1F : 5'h0F;
    assign blocks = wide ? 4'((k + 9'd31) >> 5) : 4'((k + 9'd15) >> 4);

    function automatic logic [8:0] block_column(input logic [3:0] block, input logic [4:0] base, input logic is_wide);
        return is_wide ? {block, base} : {1'b0, block, base[3:0]};
    endfunction

    // -------------------------------------------------------------------------
    // Next block bases, two stages ahead of the output
    // -------------------------------------------------------------------------

    // Steps of block g+1 are kept incrementally (a = 2g+1, 3a = 6g+3) so that
    // each stage holds one subtract or one compare-exchange.
    logic [4:0] row_reg;
    logic [4:0] step_one;
    logic [4:0] step_three;
    logic [4:0] diff_one;
    logic [4:0] diff_three;
    logic [4:0] sort_low;
    logic [4:0] sort_mid;
    logic [4:0] sort_high;
    logic [4:0] base_low;
    logic [4:0] base_mid;
    logic [4:0] base_high;

    always_comb begin
        logic [4:0] a;
        logic [4:0] b;
        logic [4:0] c;
        logic [4:0] t;
        t = 5'd0;
        a = row_reg;
        b = diff_one;
        c = diff_three;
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
        sort_low  = a;
        sort_mid  = b;
        sort_high = c;
    end

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        SETUP_DIFF,
        SETUP_SORT,
        EMIT,
        IDENTITY
    } state_t;

    state_t     state;
    logic [3:0] block;
    logic [1:0] index;
    logic [8:0] column;
    logic       advance;
    logic       block_end;

    always_comb begin
        unique case (index)
            2'd0:    column = block_column(block, base_low, wide);
            2'd1:    column = block_column(block, base_mid, wide);
            default: column = block_column(block, base_high, wide);
        endcase
    end

    assign advance   = ~col_valid | col_ready;
    assign block_end = index == 2'd2;

    always_ff @(posedge clk) begin
        if (start) begin
            row_reg    <= row;
            step_one   <= 5'd1;
            step_three <= 5'd3;
        end else if ((state == SETUP_DIFF) | ((state == EMIT) & advance & block_end)) begin
            step_one   <= (step_one + 5'd2) & mask;
            step_three <= (step_three + 5'd6) & mask;
        end
        if ((state == SETUP_DIFF) | ((state == EMIT) & advance & (index == 2'd0))) begin
            diff_one   <= (row_reg - step_one) & mask;
            diff_three <= (row_reg - step_three) & mask;
        end
        if ((state == SETUP_SORT) | ((state == EMIT) & advance & block_end)) begin
            base_low  <= sort_low;
            base_mid  <= sort_mid;
            base_high <= sort_high;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            block     <= 4'd0;
            index     <= 2'd0;
            col_valid <= 1'b0;
            col       <= 9'd0;
            col_last  <= 1'b0;
        end else if (clear) begin
            state     <= IDLE;
            col_valid <= 1'b0;
        end else begin
            if (col_valid & col_ready) begin
                col_valid <= 1'b0;
            end
            unique case (state)
                IDLE: begin
                    if (start) begin
                        state <= SETUP_DIFF;
                        block <= 4'd0;
                        index <= 2'd0;
                    end
                end
                SETUP_DIFF: begin
                    state <= SETUP_SORT;
                end
                SETUP_SORT: begin
                    state <= EMIT;
                end
                EMIT: begin
                    if (advance) begin
                        col_valid <= 1'b1;
                        if (column >= k) begin
                            col      <= k + 9'(row_reg);
                            col_last <= 1'b1;
                            state    <= IDLE;
                        end else begin
                            col      <= column;
                            col_last <= 1'b0;
                            if (block_end) begin
                                index <= 2'd0;
                                block <= block + 4'd1;
                                if (block + 4'd1 == blocks) begin
                                    state <= IDENTITY;
                                end
                            end else begin
                                index <= index + 2'd1;
                            end
                        end
                    end
                end
                default: begin
                    if (advance) begin
                        col_valid <= 1'b1;
                        col       <= k + 9'(row_reg);
                        col_last  <= 1'b1;
                        state     <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
