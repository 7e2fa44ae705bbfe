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

    // One read select per nibble of tdata and tuser, and one for tlast and
    // tvalid
    localparam int SELECTS = 21;
    localparam int CONTROL = SELECTS - 1;

    // -------------------------------------------------------------------------
    // Output buffer
    // -------------------------------------------------------------------------

    // The port reads one of two entries through a mux. m_axis_tready only
    // toggles the read selects and clears the entry that was sent, so it
    // never steers the data registers. The read select is kept in one copy
    // per nibble so that every copy drives its four muxes without a buffer
    // tree, which the output budget has no room for.
    logic [63:0]        entry_data [2];
    logic [15:0]        entry_id   [2];
    logic [1:0]         entry_last;
    logic [1:0]         entry_valid;
    logic               write_pointer;
    logic [SELECTS-1:0] read_select;
    logic               push;
    logic               pop;

    assign eg_ready = ~entry_valid[write_pointer];
    assign push     = eg_valid & eg_ready;
    assign pop      = m_axis_tvalid & m_axis_tready;

    // An entry loads whenever it is empty, so that eg_valid sets only a
    // valid flag and never enables the data registers.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (~entry_valid[i]) begin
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
            read_select   <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (push & (write_pointer == 1'(i))) begin
                    entry_valid[i] <= 1'b1;
                    entry_last[i]  <= eg_last;
                end else if (pop & (read_select[CONTROL] == 1'(i))) begin
                    entry_valid[i] <= 1'b0;
                end
            end

            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_select <= ~read_select;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Port
    // -------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            m_axis_tdata[4*lane +: 4] = read_select[lane] ? entry_data[1][4*lane +: 4] : entry_data[0][4*lane +: 4];
        end
        for (int lane = 0; lane < 4; lane++) begin
            m_axis_tuser[4*lane +: 4] = read_select[16+lane] ? entry_id[1][4*lane +: 4] : entry_id[0][4*lane +: 4];
        end
    end

    assign m_axis_tvalid = entry_valid[read_select[CONTROL]];
    assign m_axis_tlast  = entry_last[read_select[CONTROL]];
    assign m_axis_tkeep  = 8'hFF;
    assign egress_idle   = ~(|entry_valid);

endmodule
