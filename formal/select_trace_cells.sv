// =============================================================================
// select_trace_cells.sv    Clock-gate cell model for the trace builds
// =============================================================================

// The gate is modelled by its Liberty function, as in the sign-off bench, so
// that the trace builds count the same cycles. The kit's UDP model changes
// the workload's decode_cycles from 55,011 to 55,006.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
