// =============================================================================
// fcd_bank_slice.sv    Bank pair with its accumulator slice
// =============================================================================

module fcd_bank_slice #(
    parameter int SLICE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        issue_read,
    input  logic        issue_load,
    input  logic        issue_close,
    input  logic        issue_store,
    input  logic        issue_clear,
    input  logic [8:0]  issue_addr,
    input  logic [8:0]  issue_target,
    input  logic [1:0]  issue_forward,

    input  logic        in_wr_valid,
    input  logic [3:0]  in_wr_slice,
    input  logic [8:0]  in_wr_row,
    input  logic [63:0] in_wr_data,

    input  logic        zero_start,
    input  logic [8:0]  zero_last,
    output logic        zero_busy,

    input  logic        select,
    output logic        hold_full,
    output logic [63:0] hold_data
);

    // -------------------------------------------------------------------------
    // Encodings
    // -------------------------------------------------------------------------

    localparam logic [1:0] FORWARD_BANK = 2'd0;
    localparam logic [1:0] FORWARD_ACC  = 2'd1;

    // -------------------------------------------------------------------------
    // Clock gates
    // -------------------------------------------------------------------------

    logic control_clk;
    logic acc_clk;
    logic stored_clk;
    logic hold_clk;

    logic control_on;
    logic acc_load;
    logic stored_load;
    logic hold_load;

    fcd_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_on),
        .test_enable (scan_mode),
        .gated_clk   (control_clk)
    );

    fcd_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_load),
        .test_enable (scan_mode),
        .gated_clk   (acc_clk)
    );

    fcd_clock_gate u_stored_gate (
        .clk         (clk),
        .enable      (stored_load),
        .test_enable (scan_mode),
        .gated_clk   (stored_clk)
    );

    fcd_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_mode),
        .gated_clk   (hold_clk)
    );

    // -------------------------------------------------------------------------
    // Local control pipeline
    // -------------------------------------------------------------------------

    logic       c_read;
    logic       c_load;
    logic       c_close;
    logic       c_store;
    logic       c_clear;
    logic [8:0] c_addr;
    logic [8:0] c_target;
    logic [1:0] c_forward;

    logic       r_read;
    logic       r_load;
    logic       r_close;
    logic       r_store;
    logic [8:0] r_target;
    logic [1:0] r_forward;

    logic       x_read;
    logic       x_close;
    logic       x_store;
    logic       x_keep_acc;
    logic       x_take_bank;
    logic       x_take_stored;

    logic issue_any;
    logic c_any;
    logic r_any;
    logic x_any;

    assign issue_any  = issue_read | issue_close | issue_clear;
    assign c_any      = c_read | c_close | c_clear;
    assign r_any      = r_read | r_close;
    assign x_any      = x_read | x_close;
    assign control_on = issue_any | c_any | r_any | x_any;

    // Issue copy, the only driver of this pair's read port
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            c_read  <= 1'b0;
            c_close <= 1'b0;
            c_clear <= 1'b0;
        end else begin
            c_read  <= issue_read;
            c_close <= issue_close;
            c_clear <= issue_clear;
        end
    end

    always_ff @(posedge control_clk) begin
        c_load    <= issue_load;
        c_store   <= issue_store;
        c_addr    <= issue_addr;
        c_target  <= issue_target;
        c_forward <= issue_forward;
    end

    // SRAM read stage
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            r_read  <= 1'b0;
            r_close <= 1'b0;
        end else begin
            r_read  <= c_read;
            r_close <= c_close;
        end
    end

    always_ff @(posedge control_clk) begin
        r_load    <= c_load;
        r_store   <= c_store;
        r_target  <= c_target;
        r_forward <= c_forward;
    end

    // Result stage. The operand selects are decoded here into one flop
    // each, so every select reaches the 64 accumulator bits through its own
    // buffer tree and no decode sits behind a tree.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_read        <= 1'b0;
            x_close       <= 1'b0;
            x_keep_acc    <= 1'b0;
            x_take_bank   <= 1'b0;
            x_take_stored <= 1'b0;
        end else begin
            x_read        <= r_read;
            x_close       <= r_close;
            x_keep_acc    <= r_read & (r_load == (r_forward == FORWARD_ACC));
            x_take_bank   <= r_read & (r_forward == FORWARD_BANK);
            x_take_stored <= r_read & (r_forward != FORWARD_BANK) & (r_forward != FORWARD_ACC);
        end
    end

    always_ff @(posedge control_clk) begin
        x_store <= r_store;
    end

    // -------------------------------------------------------------------------
    // Bank pair
    // -------------------------------------------------------------------------

    // Port B writes straight from the accumulator, which also carries the
    // ingress beats and the zeros while the engine is idle.
    logic [63:0] read_data;
    logic [63:0] acc;
    logic        write_en;
    logic [8:0]  write_addr;

    fcd_sram_2p512x32 u_bank_low (
        .clk        (clk),
        .read_en    (c_read),
        .read_addr  (c_addr),
        .read_data  (read_data[31:0]),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (acc[31:0])
    );

    fcd_sram_2p512x32 u_bank_high (
        .clk        (clk),
        .read_en    (c_read),
        .read_addr  (c_addr),
        .read_data  (read_data[63:32]),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (acc[63:32])
    );

    // -------------------------------------------------------------------------
    // Port B requests
    // -------------------------------------------------------------------------

    logic        store_next;
    logic        ingress_hit;
    logic [8:0]  ingress_row;
    logic [63:0] ingress_data;
    logic        zero_go;
    logic [8:0]  zero_row;

    // The ingress beat is registered once more before it is decoded, so
    // the bus from the west edge ends in plain flops. Row and data load in
    // every cycle and count only with the hit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_hit <= 1'b0;
        end else begin
            ingress_hit <= in_wr_valid & (in_wr_slice == 4'(SLICE));
        end
    end

    always_ff @(posedge clk) begin
        ingress_row  <= in_wr_row;
        ingress_data <= in_wr_data;
    end

    assign store_next = r_close & r_store;
    assign zero_go    = zero_busy & ~ingress_hit;

    // A store is requested from the R stage, so the bank is written in the
    // cycle that the closing operation reaches the accumulator.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en   <= 1'b0;
            write_addr <= '0;
        end else begin
            write_en <= store_next | ingress_hit | zero_go;
            if (store_next) begin
                write_addr <= r_target;
            end else if (ingress_hit) begin
                write_addr <= ingress_row;
            end else if (zero_go) begin
                write_addr <= zero_row;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Accumulator
    // -------------------------------------------------------------------------

    // A load takes the operand, an XOR adds it to the kept accumulator, and
    // an XOR of the accumulator with itself keeps nothing. The operand is
    // the bank read, the accumulator or the stored copy, as forwarded.
    logic [63:0] stored;
    logic [63:0] hold;
    logic [63:0] kept;
    logic [63:0] operand;
    logic        take_ingress;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_ingress <= 1'b0;
        end else begin
            take_ingress <= ~r_read & in_wr_valid & (in_wr_slice == 4'(SLICE));
        end
    end

    assign kept    = acc & {64{x_keep_acc}};
    assign operand = (read_data & {64{x_take_bank}}) | (stored & {64{x_take_stored}})
                   | (ingress_data & {64{take_ingress}});

    assign acc_load = x_read | ingress_hit | zero_go;

    always_ff @(posedge acc_clk) begin
        acc <= kept ^ operand;
    end

    // A closed run stays in stored until its bank write can be read back
    assign stored_load = x_close;

    always_ff @(posedge stored_clk) begin
        stored <= acc;
    end

    // -------------------------------------------------------------------------
    // Zeroing
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_busy <= 1'b0;
            zero_row  <= '0;
        end else if (zero_start) begin
            zero_busy <= 1'b1;
            zero_row  <= '0;
        end else if (zero_go) begin
            zero_busy <= (zero_row != zero_last);
            zero_row  <= zero_row + 9'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Hold register
    // -------------------------------------------------------------------------

    // During regeneration stored and hold form a two-entry queue of finished
    // symbols, and the egress takes this slice's beat from hold. A symbol goes
    // straight to hold when it is free, which keeps the queue from adding a
    // cycle per symbol.
    logic handoff_now;
    logic stored_full;
    logic take;
    logic move;
    logic direct;

    assign handoff_now = x_close & ~x_store;
    assign take        = select & hold_full;
    assign move        = stored_full & (~hold_full | take);
    assign direct      = handoff_now & ~stored_full & (~hold_full | take);
    assign hold_load   = move | direct;

    // The data select leaves take out, because hold only loads through its
    // clock gate and select arrives late from the engine.
    always_ff @(posedge hold_clk) begin
        if (handoff_now & ~stored_full) begin
            hold <= acc;
        end else begin
            hold <= stored;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_full <= 1'b0;
            hold_full  <= 1'b0;
        end else if (c_clear) begin
            stored_full <= 1'b0;
            hold_full  <= 1'b0;
        end else begin
            if (handoff_now & ~direct) begin
                stored_full <= 1'b1;
            end else if (move) begin
                stored_full <= 1'b0;
            end

            if (move | direct) begin
                hold_full <= 1'b1;
            end else if (take) begin
                hold_full <= 1'b0;
            end
        end
    end

    assign hold_data = hold;

endmodule
