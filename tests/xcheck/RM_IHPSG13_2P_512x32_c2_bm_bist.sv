// =============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv    Four-state model of the kit's SRAM macro
// =============================================================================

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

    xcheck_sram #(
        .ADDRESS_BITS (9),
        .DATA_BITS    (32)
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
        .b_clk     (B_CLK),
        .b_men     (B_MEN),
        .b_wen     (B_WEN),
        .b_ren     (B_REN),
        .b_addr    (B_ADDR),
        .b_din     (B_DIN),
        .b_bm      (B_BM),
        .b_bist_en (B_BIST_EN),
        .b_dout    (B_DOUT)
    );

endmodule
