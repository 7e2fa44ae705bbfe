// =============================================================================
// fcd_egress.sv    Egress stream port with skid register
// =============================================================================

module fcd_egress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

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

    // The stream ports are driven straight from registers. m_axis_tready
    // reaches the data registers only through the enables of their two
    // clock gates, so it loads two gates and the valid flags instead of a
    // select tree over 80 flops. eg_ready comes from the skid register
    // alone and never depends on m_axis_tready.
    logic        skid_valid;
    logic [63:0] skid_data;
    logic [15:0] skid_id;
    logic        skid_last;
    logic        accept;
    logic        output_free;
    logic        skid_load;
    logic        output_clk;
    logic        skid_clk;

    assign eg_ready    = ~skid_valid;
    assign accept      = eg_valid & ~skid_valid;
    assign output_free = ~m_axis_tvalid | m_axis_tready;
    assign skid_load   = accept & ~output_free;

    fcd_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_free),
        .test_enable (scan_mode),
        .gated_clk   (output_clk)
    );

    fcd_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_mode),
        .gated_clk   (skid_clk)
    );

    // The output registers load whenever they are free. While nothing is
    // accepted they take eg_data with m_axis_tvalid low.
    always_ff @(posedge output_clk) begin
        m_axis_tdata <= skid_valid ? skid_data : eg_data;
        m_axis_tuser <= skid_valid ? skid_id : eg_id;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= eg_data;
        skid_id   <= eg_id;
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
                m_axis_tlast  <= skid_valid ? skid_last : eg_last;
                skid_valid    <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
                skid_last  <= eg_last;
            end
        end
    end

    assign m_axis_tkeep = 8'hFF;
    assign egress_idle  = ~m_axis_tvalid & ~skid_valid;

endmodule
