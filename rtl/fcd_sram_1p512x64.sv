// =============================================================================
// fcd_sram_1p512x64.sv    Single-port 512x64 store, adjacency and schedule
// =============================================================================

module fcd_sram_1p512x64 (
    input  logic        clk,

    input  logic        en,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    logic [63:0] macro_dout;

    // Read data captured at the macro pins
    always_ff @(posedge clk) begin
        rdata <= macro_dout;
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK        (clk),
        .A_MEN        (en),
        .A_WEN        (write),
        .A_REN        (en & ~write),
        .A_ADDR       (addr),
        .A_DIN        (wdata),
        .A_DLY        (1'b1),
        .A_DOUT       (macro_dout),
        .A_BM         (wmask),
        .A_BIST_CLK   (1'b0),
        .A_BIST_EN    (1'b0),
        .A_BIST_MEN   (1'b0),
        .A_BIST_WEN   (1'b0),
        .A_BIST_REN   (1'b0),
        .A_BIST_ADDR  (9'd0),
        .A_BIST_DIN   (64'd0),
        .A_BIST_BM    (64'd0)
    );

endmodule
