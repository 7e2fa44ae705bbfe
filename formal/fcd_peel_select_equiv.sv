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

    // -------------------------------------------------------------------------
    // Register correspondence
    // -------------------------------------------------------------------------

    // These assertions tie the registers of the two copies together. They are
    // checked like the outputs, so they add no assumption, but the solver
    // takes every one that holds in a step as a fact for the later steps.
    // Without them it has to find again in every step that the two copies
    // hold the same counters, and the run time grows by two to two and a half
    // times a step from step 12 on.
    //
    // The restructured selector runs its LDPC scan one stage deeper, so its
    // group and running minimum registers equal the reference's one cycle
    // earlier. Its bucket summary leaves out the received-row issue of the
    // cycle before and is exact in every other cycle.
    //
    // read_slang resolves the hierarchical names below. The fault task shows
    // them failing, so they are read and not dropped as a bind would be.
    logic       select_ldpc_first;
    logic       reference_issue_late;
    logic       reference_valid_late;
    logic [5:0] reference_group_key_late;
    logic [4:0] reference_group_row_late;
    logic [5:0] reference_key_late;
    logic [4:0] reference_row_late;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reference_issue_late     <= 1'b0;
            reference_valid_late     <= 1'b0;
            reference_group_key_late <= 6'h3F;
            reference_group_row_late <= 5'd0;
            reference_key_late       <= 6'h3F;
            reference_row_late       <= 5'd0;
        end else begin
            reference_issue_late     <= u_reference.received_issue;
            reference_valid_late     <= u_reference.group_valid;
            reference_group_key_late <= u_reference.group_key;
            reference_group_row_late <= u_reference.group_row;
            reference_key_late       <= u_reference.ldpc_key;
            reference_row_late       <= u_reference.ldpc_row;
        end
    end

    // Sequencer and scan
    always_comb begin
        state_match:       assert (u_select.state       == u_reference.state);
        scan_group_match:  assert (u_select.scan_group  == u_reference.scan_group);
        scan_degree_match: assert (u_select.scan_degree == u_reference.scan_degree);
        scan_next_match:   assert (u_select.scan_next   == u_reference.scan_next);
        probe_live_match:  assert (u_select.probe_live  == u_reference.probe_live);
        probe_row_match:   assert (u_select.probe_row   == u_reference.probe_row);
        found_row_match:   assert (u_select.found_row   == u_reference.found_row);
    end

    // Bucket counters and summary
    always_comb begin
        count_match:  assert (u_select.count  == u_reference.count);
        lowest_match: assert (u_select.lowest == u_reference.lowest);
        if (!reference_issue_late) begin
            occupied_match: assert (u_select.occupied == u_reference.occupied);
            bucket_match:   assert (u_select.bucket   == u_reference.bucket);
        end
    end

    // LDPC scan, one cycle behind
    assign select_ldpc_first = (u_select.ldpc_key != 6'h3F)
                             & (~|u_select.occupied
                                | (u_select.ldpc_key[4:0] <= 5'(u_select.bucket)));

    always_comb begin
        lane_valid_match:  assert (u_select.lane_valid  == u_reference.group_valid);
        group_valid_match: assert (u_select.group_valid == reference_valid_late);
        group_key_match:   assert (u_select.group_key   == reference_group_key_late);
        group_row_match:   assert (u_select.group_row   == reference_group_row_late);
        ldpc_key_match:    assert (u_select.ldpc_key    == reference_key_late);
        ldpc_row_match:    assert (u_select.ldpc_row    == reference_row_late);
        ldpc_first_match:  assert (u_select.ldpc_first  == select_ldpc_first);
    end

    // -------------------------------------------------------------------------
    // Reachable picks
    // -------------------------------------------------------------------------

    // Within the 24 cycles every kind of pick is reached, a received row only
    // after a scan through the row-degree store.
    always_comb begin
        if (reset_n) begin
            ripple_pick_reached:   cover (u_reference.ripple_issue);
            ldpc_pick_reached:     cover (u_reference.ldpc_issue);
            received_pick_reached: cover (u_reference.received_issue);
            exhausted_reached:     cover (exhausted[REF]);
        end
    end

endmodule
