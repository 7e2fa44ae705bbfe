// =============================================================================
// scan_shift_sim.sv    Shift bench, clock gates and SRAM stubs
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Shift bench
// -----------------------------------------------------------------------------

module scan_shift_bench;

    localparam int CHAINS     = 9;
    localparam int MAX_CYCLES = 65536;
    localparam int SHOWN      = 4;

    // Both clocks at the 25 MHz shift frequency
    localparam real HALF_PERIOD = 20.0;

    logic        clk_core = 1'b0;
    logic        clk_fab  = 1'b0;
    logic [8:0]  scan_in  = '0;
    logic [8:0]  scan_out;

    logic [31:0] plan [CHAINS];
    logic [31:0] lfsr [CHAINS];
    logic [CHAINS-1:0] sent [MAX_CYCLES];
    int          length     [CHAINS];
    logic        inverted   [CHAINS];
    int          compared   [CHAINS];
    int          mismatches [CHAINS];
    int          cycles;
    string       plan_file;
    logic        expected;
    logic [CHAINS-1:0] bits;

    always #(HALF_PERIOD) clk_core = ~clk_core;
    always #(HALF_PERIOD) clk_fab  = ~clk_fab;

    nitratine_fcd dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .clk_fab       (clk_fab),
        .rst_fab_n     (1'b1),
        .s_axis_tdata  (64'd0),
        .s_axis_tkeep  (8'd0),
        .s_axis_tuser  (16'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tkeep  (),
        .m_axis_tuser  (),
        .m_axis_tlast  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (8'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .irq           (),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Plan word of a chain: bit 16 set when the path inverts, length below
    initial begin
        if (!$value$plusargs("plan=%s", plan_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN SHIFT ERROR plusargs plan and cycles are required");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT ERROR %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemh(plan_file, plan);
        for (int c = 0; c < CHAINS; c++) begin
            length[c]     = plan[c][15:0];
            inverted[c]   = plan[c][16];
            compared[c]   = 0;
            mismatches[c] = 0;
            lfsr[c]       = 32'hACE1_0000 + 32'h0101_1357 * (c + 1);
        end

        // Input bit k leaves the chain as output bit k + length
        #5;
        for (int k = 0; k < cycles; k++) begin
            if (k > 0) begin
                @(negedge clk_core);
            end

            for (int c = 0; c < CHAINS; c++) begin
                if (k >= length[c]) begin
                    expected = sent[k - length[c]][c] ^ inverted[c];
                    compared[c]++;
                    if (scan_out[c] !== expected) begin
                        mismatches[c]++;
                        if (mismatches[c] <= SHOWN) begin
                            $display("MISMATCH chain %0d cycle %0d out %b expected %b", c, k, scan_out[c], expected);
                        end
                    end
                end
            end

            for (int c = 0; c < CHAINS; c++) begin
                lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
                bits[c] = lfsr[c][0];
            end
            sent[k] = bits;
            scan_in = bits;
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("CHAIN %0d LENGTH %0d COMPARED %0d MISMATCHES %0d", c, length[c], compared[c], mismatches[c]);
        end
        $display("SCAN SHIFT DONE");
        $finish;
    end

endmodule

// -----------------------------------------------------------------------------
// Clock gates
// -----------------------------------------------------------------------------

// The Liberty models leave the integrated clock gates out
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    input  CLK,
    input  GATE,
    output GCLK
);

    reg enable;

    always @(CLK or GATE) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

// -----------------------------------------------------------------------------
// SRAM stubs
// -----------------------------------------------------------------------------

// No chain passes through a macro, so the read ports give X and anything that
// depends on them during shift shows up as X at scan_out.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    assign A_DOUT = {64{1'bx}};

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [5:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [5:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    assign A_DOUT = {64{1'bx}};

endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [15:0] B_DIN,
    input         B_DLY,
    output [15:0] B_DOUT,
    input  [15:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [15:0] B_BIST_DIN,
    input  [15:0] B_BIST_BM
);

    assign A_DOUT = {16{1'bx}};
    assign B_DOUT = {16{1'bx}};

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    assign A_DOUT = {32{1'bx}};
    assign B_DOUT = {32{1'bx}};

endmodule
