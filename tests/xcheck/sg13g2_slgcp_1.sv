// =============================================================================
// sg13g2_slgcp_1.sv    Four-state model of the kit's clock gate
// =============================================================================

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    // Latch open while the clock is low
    always @(CLK or GATE or SCE) begin
        if (CLK === 1'b0) begin
            enable = GATE | SCE;
        end else if (CLK !== 1'b1) begin
            enable = 1'bx;
        end
    end

    assign GCLK = CLK & enable;

endmodule
