// =============================================================================
// fcd_egress.sv    Egress stream port with two-entry output buffer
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
    // Output buffer
    // -------------------------------------------------------------------------

    // The port reads one of two entries through a mux. m_axis_tready only
    // moves the read pointer and clears the entry that was sent, so it loads
    // three flops and never steers the data registers.
    logic [63:0] entry_data [2];
    logic [15:0] entry_id   [2];
    logic [1:0]  entry_last;
    logic [1:0]  entry_valid;
    logic        write_pointer;
    logic        read_pointer;
    logic        push;
    logic        pop;

    assign eg_ready = ~entry_valid[write_pointer];
    assign push     = eg_valid & eg_ready;
    assign pop      = m_axis_tvalid & m_axis_tready;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (push & (write_pointer == 1'(i))) begin
                entry_data[i] <= eg_data;
                entry_id[i]   <= eg_id;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid   <= '0;
            entry_last    <= '0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (push & (write_pointer == 1'(i))) begin
                    entry_valid[i] <= 1'b1;
                    entry_last[i]  <= eg_last;
                end else if (pop & (read_pointer == 1'(i))) begin
                    entry_valid[i] <= 1'b0;
                end
            end

            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Port
    // -------------------------------------------------------------------------

    assign m_axis_tvalid = entry_valid[read_pointer];
    assign m_axis_tdata  = entry_data[read_pointer];
    assign m_axis_tuser  = entry_id[read_pointer];
    assign m_axis_tlast  = entry_last[read_pointer];
    assign m_axis_tkeep  = 8'hFF;
    assign egress_idle   = ~(|entry_valid);

endmodule
