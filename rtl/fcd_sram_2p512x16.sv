// =============================================================================
// fcd_sram_2p512x16.sv    Row-degree store, two full ports
// =============================================================================

module fcd_sram_2p512x16 (
    input  logic        clk,

    input  logic        a_en,
    input  logic        a_write,
    input  logic [8:0]  a_addr,
    input  logic [15:0] a_wdata,
    input  logic [15:0] a_wmask,
    output logic [15:0] a_rdata,

    input  logic        b_en,
    input  logic        b_write,
    input  logic [8:0]  b_addr,
    input  logic [15:0] b_wdata,
    input  logic [15:0] b_wmask,
    output logic [15:0] b_rdata
);

    logic [15:0] macro_dout_a;
    logic [15:0] macro_dout_b;

    // Read data captured at the macro pins
    always_ff @(posedge clk) begin
        a_rdata <= macro_dout_a;
        b_rdata <= macro_dout_b;
    end

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK        (clk),
        .A_MEN        (a_en),
        .A_WEN        (a_write),
        .A_REN        (a_en & ~a_write),
        .A_ADDR       (a_addr),
        .A_DIN        (a_wdata),
        .A_DLY        (1'b1),
        .A_DOUT       (macro_dout_a),
        .A_BM         (a_wmask),
        .A_BIST_CLK   (1'b0),
        .A_BIST_EN    (1'b0),
        .A_BIST_MEN   (1'b0),
        .A_BIST_WEN   (1'b0),
        .A_BIST_REN   (1'b0),
        .A_BIST_ADDR  (9'd0),
        .A_BIST_DIN   (16'd0),
        .A_BIST_BM    (16'd0),
        .B_CLK        (clk),
        .B_MEN        (b_en),
        .B_WEN        (b_write),
        .B_REN        (b_en & ~b_write),
        .B_ADDR       (b_addr),
        .B_DIN        (b_wdata),
        .B_DLY        (1'b1),
        .B_DOUT       (macro_dout_b),
        .B_BM         (b_wmask),
        .B_BIST_CLK   (1'b0),
        .B_BIST_EN    (1'b0),
        .B_BIST_MEN   (1'b0),
        .B_BIST_WEN   (1'b0),
        .B_BIST_REN   (1'b0),
        .B_BIST_ADDR  (9'd0),
        .B_BIST_DIN   (16'd0),
        .B_BIST_BM    (16'd0)
    );

endmodule
