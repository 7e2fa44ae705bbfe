// =============================================================================
// fcd_egress.sv    Egress stream port with skid register
// =============================================================================

module fcd_egress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        eg_valid,
    output logic        eg_ready,
    input  logic [63:0] eg_data,
    input  logic [15:0] eg_id,
    input  logic        eg_last,

    output logic [63:0] m_axis_tdata,
    output logic [7:0]  m_axis_tkeep,
    output logic [15:0] m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    output logic        egress_idle
);

    // -------------------------------------------------------------------------
    // Output and skid registers
    // -------------------------------------------------------------------------

    // eg_ready comes from the skid register alone, so m_axis_tready only
    // steers register loads and never reaches the engine in the same cycle.
    logic        skid_valid;
    logic [63:0] skid_data;
    logic [15:0] skid_id;
    logic        skid_last;
    logic        accept;
    logic        output_free;

    assign eg_ready    = ~skid_valid;
    assign accept      = eg_valid & eg_ready;
    assign output_free = ~m_axis_tvalid | m_axis_tready;

    always_ff @(posedge clk) begin
        if (output_free & skid_valid) begin
            m_axis_tdata <= skid_data;
            m_axis_tuser <= skid_id;
        end else if (output_free & accept) begin
            m_axis_tdata <= eg_data;
            m_axis_tuser <= eg_id;
        end

        if (accept & ~output_free) begin
            skid_data <= eg_data;
            skid_id   <= eg_id;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
            skid_valid    <= 1'b0;
            skid_last     <= 1'b0;
        end else begin
            if (output_free) begin
                m_axis_tvalid <= skid_valid | accept;
                if (skid_valid) begin
                    m_axis_tlast <= skid_last;
                end else if (accept) begin
                    m_axis_tlast <= eg_last;
                end
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
                skid_last  <= eg_last;
            end
        end
    end

    assign m_axis_tkeep = 8'hFF;
    assign egress_idle  = ~m_axis_tvalid & ~skid_valid;

endmodule
