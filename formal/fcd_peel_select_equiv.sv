// =============================================================================
// fcd_peel_select_equiv.sv    Selector against its frozen reference
// =============================================================================

module fcd_peel_select_equiv (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            clear,
    input  logic            enable,
    input  logic            hold,

    input  logic            init_valid,
    input  logic [8:0]      init_row,
    input  logic [2:0]      init_degree,
    input  logic            step_valid,
    input  logic [8:0]      step_row,
    input  logic [2:0]      step_degree,

    input  logic [31:0]     ldpc_active,
    input  logic [4:0]      ldpc_degree [32],

    input  logic            ripple_valid,
    input  logic [8:0]      ripple_row,

    input  logic            drained,
    input  logic            accept,
    input  logic            columns_left,

    // Row-degree store traffic
    input  logic            other_read,
    input  logic [8:0]      other_addr,
    input  logic            write_enable,
    input  logic [8:0]      write_addr,
    input  logic [3:0]      write_data,
    input  logic [3:0]      collide_data
);

    localparam int REF = 0;
    localparam int NEW = 1;

    logic       first = 1'b1;
    logic       reset_n;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // Start from reset
    // -------------------------------------------------------------------------

    // Reset is free after the first cycle, so a core reset in mid-run is
    // part of the comparison. The first cycle's reset is also applied through
    // the gate below, so that the solver sees it as a constant and both
    // copies start from one state.
    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    assign reset_n = rst_n & ~first;

    // -------------------------------------------------------------------------
    // Selector copies
    // -------------------------------------------------------------------------

    logic       ripple_pop   [2];
    logic       scan_read    [2];
    logic [8:0] scan_addr    [2];
    logic [3:0] scan_state   [2];
    logic       issue_valid  [2];
    logic [8:0] issue_row    [2];
    logic       issue_bucket [2];
    logic [4:0] issue_degree [2];
    logic       exhausted    [2];

    fcd_peel_select_ref u_reference (
        .clk          (clk),
        .rst_n        (reset_n),
        .clear        (clear),
        .enable       (enable),
        .hold         (hold),
        .init_valid   (init_valid),
        .init_row     (init_row),
        .init_degree  (init_degree),
        .step_valid   (step_valid),
        .step_row     (step_row),
        .step_degree  (step_degree),
        .ldpc_active  (ldpc_active),
        .ldpc_degree  (ldpc_degree),
        .ripple_valid (ripple_valid),
        .ripple_row   (ripple_row),
        .ripple_pop   (ripple_pop[REF]),
        .drained      (drained),
        .accept       (accept),
        .columns_left (columns_left),
        .scan_read    (scan_read[REF]),
        .scan_addr    (scan_addr[REF]),
        .scan_state   (scan_state[REF]),
        .issue_valid  (issue_valid[REF]),
        .issue_row    (issue_row[REF]),
        .issue_bucket (issue_bucket[REF]),
        .issue_degree (issue_degree[REF]),
        .exhausted    (exhausted[REF])
    );

    fcd_peel_select u_select (
        .clk          (clk),
        .rst_n        (reset_n),
        .clear        (clear),
        .enable       (enable),
        .hold         (hold),
        .init_valid   (init_valid),
        .init_row     (init_row),
        .init_degree  (init_degree),
        .step_valid   (step_valid),
        .step_row     (step_row),
        .step_degree  (step_degree),
        .ldpc_active  (ldpc_active),
        .ldpc_degree  (ldpc_degree),
        .ripple_valid (ripple_valid),
        .ripple_row   (ripple_row),
        .ripple_pop   (ripple_pop[NEW]),
        .drained      (drained),
        .accept       (accept),
        .columns_left (columns_left),
        .scan_read    (scan_read[NEW]),
        .scan_addr    (scan_addr[NEW]),
        .scan_state   (scan_state[NEW]),
        .issue_valid  (issue_valid[NEW]),
        .issue_row    (issue_row[NEW]),
        .issue_bucket (issue_bucket[NEW]),
        .issue_degree (issue_degree[NEW]),
        .exhausted    (exhausted[NEW])
    );

    // -------------------------------------------------------------------------
    // Row-degree store
    // -------------------------------------------------------------------------

    // Only the four bits on the scan port are kept (degree and pivot flag).
    // Every entry starts at an arbitrary value that holds until the write
    // port changes it, as an SRAM does.
    logic [3:0] row_state [512];

    always_ff @(posedge clk) begin
        if (write_enable) begin
            row_state[write_addr] <= write_data;
        end
    end

    // -------------------------------------------------------------------------
    // Port A path
    // -------------------------------------------------------------------------

    // The scheduler registers the request (a_en, a_addr) and the macro wrapper
    // adds two cycles, so data for a scan read in cycle t arrives in cycle t+3.
    // Other reads stand for the walk, which outranks the scan, and the ripple.

    // One request path, driven by the reference, serves both copies. The other
    // copy's request is asserted equal in every cycle and its data comes three
    // cycles later, so up to the first failing cycle each copy receives the
    // word of its own request. A second path gives the same verdict, but the
    // solver then has to prove the two addresses equal, and its run time
    // doubles with every cycle of depth.
    logic       port_enable;
    logic [8:0] port_addr;
    logic [3:0] port_dout;
    logic [3:0] port_rdata;

    // Request register of the scheduler
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            port_enable <= 1'b0;
        end else begin
            port_enable <= other_read | scan_read[REF];
        end
    end

    always_ff @(posedge clk) begin
        port_addr <= other_read ? other_addr : scan_addr[REF];
    end

    // Macro output, held between reads. A read that meets a write to the same
    // row returns an arbitrary value.
    always_ff @(posedge clk) begin
        if (port_enable) begin
            if (write_enable & (write_addr == port_addr)) begin
                port_dout <= collide_data;
            end else begin
                port_dout <= row_state[port_addr];
            end
        end
    end

    // Capture flop of the macro wrapper
    always_ff @(posedge clk) begin
        port_rdata <= port_dout;
    end

    assign scan_state[REF] = port_rdata;
    assign scan_state[NEW] = port_rdata;

    // -------------------------------------------------------------------------
    // Outputs equal in every cycle
    // -------------------------------------------------------------------------

    always_comb begin
        ripple_pop_equal:   assert (ripple_pop[NEW]   == ripple_pop[REF]);
        scan_read_equal:    assert (scan_read[NEW]    == scan_read[REF]);
        scan_addr_equal:    assert (scan_addr[NEW]    == scan_addr[REF]);
        issue_valid_equal:  assert (issue_valid[NEW]  == issue_valid[REF]);
        issue_row_equal:    assert (issue_row[NEW]    == issue_row[REF]);
        issue_bucket_equal: assert (issue_bucket[NEW] == issue_bucket[REF]);
        issue_degree_equal: assert (issue_degree[NEW] == issue_degree[REF]);
        exhausted_equal:    assert (exhausted[NEW]    == exhausted[REF]);
    end

endmodule
