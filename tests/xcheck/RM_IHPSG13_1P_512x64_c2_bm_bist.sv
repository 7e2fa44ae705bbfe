// =============================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv    Four-state model of the kit's SRAM macro
// =============================================================================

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

    xcheck_sram #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (64)
    ) u_array (
        .a_clk     (A_CLK),
        .a_men     (A_MEN),
        .a_wen     (A_WEN),
        .a_ren     (A_REN),
        .a_addr    (A_ADDR),
        .a_din     (A_DIN),
        .a_bm      (A_BM),
        .a_bist_en (A_BIST_EN),
        .a_dout    (A_DOUT),
        .b_clk     (1'b0),
        .b_men     (1'b0),
        .b_wen     (1'b0),
        .b_ren     (1'b0),
        .b_addr    ('0),
        .b_din     ('0),
        .b_bm      ('0),
        .b_bist_en (1'b0),
        .b_dout    ()
    );

endmodule
