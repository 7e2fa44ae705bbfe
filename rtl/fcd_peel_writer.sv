// =============================================================================
// fcd_peel_writer.sv    Schedule word packer and store writer
// =============================================================================

module fcd_peel_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        clear,
    input  logic        op_valid,
    input  logic        op_pair,
    input  logic [9:0]  op_first,
    input  logic [9:0]  op_second,
    input  logic        flush,

    output logic        overflow,
    output logic        flushed,
    output logic [10:0] words,

    output logic        sw_valid,
    output logic [9:0]  sw_addr,
    output logic [63:0] sw_data
);

    localparam logic [9:0]  OP_PAD   = 10'h3FF;
    localparam logic [12:0] OPS_MAX  = 13'd6144;

    // -------------------------------------------------------------------------
    // Slot bookkeeping
    // -------------------------------------------------------------------------

    logic [9:0]  slot_op [6];
    logic [2:0]  slot;
    logic [12:0] op_count;
    logic [10:0] word_count;
    logic [10:0] word_after;
    logic [1:0]  op_number;
    logic [12:0] op_count_kept;
    logic        room_one;
    logic        room_two;
    logic        count_over;
    logic [2:0]  slot_second;
    logic        first_closes;
    logic        second_closes;
    logic        word_done;
    logic        word_open;

    assign op_number     = op_valid ? (op_pair ? 2'd2 : 2'd1) : 2'd0;
    assign count_over    = op_valid & (op_pair ? ~room_two : ~room_one);

    // Room for one or two more ops is kept in flops, so the overflow test
    // does not wait for the count adder. The next room is chosen among
    // compares of the present count, by the number of ops taken.
    logic [1:0] op_taken;

    assign op_taken      = count_over ? 2'd0 : op_number;
    assign op_count_kept = op_count + 13'(op_taken);
    assign slot_second   = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
    assign first_closes  = op_valid & (slot == 3'd5);
    assign second_closes = op_valid & op_pair & (slot == 3'd4);
    assign word_done     = first_closes | second_closes;
    assign word_open     = slot != 3'd0;

    always_ff @(posedge clk) begin
        if (op_valid & ~count_over) begin
            slot_op[slot] <= op_first;
            if (op_pair) begin
                slot_op[slot_second] <= op_second;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot       <= 3'd0;
            op_count   <= 13'd0;
            room_one   <= 1'b1;
            room_two   <= 1'b1;
            word_count <= 11'd0;
            word_after <= 11'd1;
            overflow   <= 1'b0;
            flushed    <= 1'b0;
        end else if (clear) begin
            slot       <= 3'd0;
            op_count   <= 13'd0;
            room_one   <= 1'b1;
            room_two   <= 1'b1;
            word_count <= 11'd0;
            word_after <= 11'd1;
            overflow   <= 1'b0;
            flushed    <= 1'b0;
        end else begin
            overflow <= 1'b0;
            flushed  <= 1'b0;
            op_count <= op_count_kept;
            unique case (op_taken)
                2'd1: begin
                    room_one <= op_count < OPS_MAX - 13'd1;
                    room_two <= op_count < OPS_MAX - 13'd2;
                end
                2'd2: begin
                    room_one <= op_count < OPS_MAX - 13'd2;
                    room_two <= op_count < OPS_MAX - 13'd3;
                end
                default: begin
                    room_one <= op_count < OPS_MAX;
                    room_two <= op_count < OPS_MAX - 13'd1;
                end
            endcase
            if (op_valid & count_over) begin
                overflow <= 1'b1;
            end else if (op_valid) begin
                if (op_pair) begin
                    slot <= (slot >= 3'd4) ? slot - 3'd4 : slot + 3'd2;
                end else begin
                    slot <= slot_second;
                end
                if (word_done) begin
                    word_count <= word_after;
                    word_after <= word_after + 11'd1;
                end
            end else if (flush) begin
                flushed <= 1'b1;
                if (word_open) begin
                    word_count <= word_after;
                    word_after <= word_after + 11'd1;
                    slot       <= 3'd0;
                end
            end
        end
    end

    assign words = word_count;

    // -------------------------------------------------------------------------
    // Store write
    // -------------------------------------------------------------------------

    // A word closes either on the first op of the pair (slot 5) or on the
    // second (slot 4); in the first case the second op opens the next word.
    logic [63:0] closed_word;
    logic [9:0]  close_op [6];

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            close_op[i] = slot_op[i];
        end
        if (op_valid) begin
            close_op[slot] = op_first;
            if (op_pair & (slot != 3'd5)) begin
                close_op[slot_second] = op_second;
            end
        end
        if (flush & ~op_valid) begin
            for (int i = 0; i < 6; i++) begin
                if (3'(i) >= slot) begin
                    close_op[i] = OP_PAD;
                end
            end
        end
        closed_word = {4'd0, close_op[5], close_op[4], close_op[3], close_op[2], close_op[1], close_op[0]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sw_valid <= 1'b0;
        end else begin
            sw_valid <= ~clear & ((op_valid & ~count_over & word_done) | (flush & ~op_valid & word_open));
        end
    end

    always_ff @(posedge clk) begin
        sw_addr <= word_count[9:0];
        sw_data <= closed_word;
    end

endmodule
