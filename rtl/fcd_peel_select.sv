// =============================================================================
// fcd_peel_select.sv    Pivot row selector with degree buckets
// =============================================================================

module fcd_peel_select (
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
    output logic            ripple_pop,

    input  logic            drained,
    input  logic            accept,
    input  logic            columns_left,

    output logic            scan_read,
    output logic [8:0]      scan_addr,
    input  logic [3:0]      scan_state,

    output logic            issue_valid,
    output logic [8:0]      issue_row,
    output logic            issue_bucket,
    output logic [4:0]      issue_degree,
    output logic            exhausted
);

    // -------------------------------------------------------------------------
    // Received-row buckets, degrees 2 to 7
    // -------------------------------------------------------------------------

    // lowest[d] is a lower bound on the lowest active received row of degree
    // d: it drops when a row enters the bucket and rises only in a scan.
    logic [8:0] count      [2:7];
    logic [8:0] count_next [2:7];
    logic [8:0] count_step [2:7];
    logic [8:0] lowest     [2:7];
    logic [7:2] occupied;
    logic [7:2] occupied_next;
    logic [7:2] occupied_step;
    logic [2:0] bucket;
    logic [2:0] bucket_next;
    logic [2:0] bucket_step;
    logic       bucket_any;

    always_comb begin
        bucket_step = 3'd7;
        for (int d = 7; d >= 2; d--) begin
            if (occupied_step[d]) begin
                bucket_step = 3'(d);
            end
        end
    end

    assign bucket_any = |occupied;

    // -------------------------------------------------------------------------
    // LDPC rows, lowest degree of at least 2, lowest row on a tie
    // -------------------------------------------------------------------------

    // Scanned four rows a cycle once the pipeline has drained: one stage
    // reads the four keys, one takes their minimum, and the last merges it
    // into the running minimum. The minimum and the merge take the hold and
    // the WAIT reset of the cycle before, from flops, so the running key and
    // row follow the key reads exactly one cycle late. The last group still
    // merges before DECIDE, and neither changes there.
    logic [5:0] ldpc_key;
    logic [4:0] ldpc_row;
    logic [5:0] lane_key [4];
    logic [4:0] lane_base;
    logic       lane_valid;
    logic       lane_hold;
    logic [5:0] group_key;
    logic [4:0] group_row;
    logic       group_valid;
    logic [5:0] group_key_next;
    logic [4:0] group_row_next;
    logic       key_hold;
    logic       key_wait;
    logic       key_merge;
    logic [3:0] scan_group;

    function automatic logic [5:0] row_key(input logic active, input logic [4:0] degree);
        return (active & (degree >= 5'd2)) ? {1'b0, degree} : 6'h3F;
    endfunction

    always_ff @(posedge clk) begin
        logic [4:0] base;
        base = {scan_group[2:0], 2'b00};
        for (int i = 0; i < 4; i++) begin
            lane_key[i] <= row_key(ldpc_active[base + 5'(i)], ldpc_degree[base + 5'(i)]);
        end
        lane_base <= base;
    end

    always_comb begin
        logic [5:0] key_a;
        logic [5:0] key_b;
        logic [5:0] key_c;
        logic [5:0] key_d;
        logic [4:0] base;
        logic [4:0] row_a;
        logic [4:0] row_c;
        base  = lane_base;
        key_a = lane_key[0];
        key_b = lane_key[1];
        key_c = lane_key[2];
        key_d = lane_key[3];
        row_a = base;
        row_c = base + 5'd2;
        if (key_b < key_a) begin
            key_a = key_b;
            row_a = base + 5'd1;
        end
        if (key_d < key_c) begin
            key_c = key_d;
            row_c = base + 5'd3;
        end
        if (key_c < key_a) begin
            key_a = key_c;
            row_a = row_c;
        end
        group_key_next = key_a;
        group_row_next = row_a;
    end

    // -------------------------------------------------------------------------
    // Bucket pick sequencer
    // -------------------------------------------------------------------------

    typedef enum logic [2:0] {
        WAIT,
        SETTLE,
        DECIDE,
        SCAN,
        FOUND,
        DONE
    } state_t;

    // SETTLE scans the LDPC rows; their degrees no longer change then.
    state_t     state;
    logic [2:0] scan_degree;
    logic [8:0] scan_next;
    logic [8:0] probe_row  [3];
    logic [2:0] probe_live;
    logic [8:0] found_row;
    logic       hit;
    logic       ldpc_first;

    // The bucket summary and the LDPC-first choice are flops, computed from
    // the next counts and key, so the issue sees no compare. The block clear
    // enters last to keep its fanout tree off the compare chain.
    logic [5:0] ldpc_key_next;
    logic       ldpc_first_next;

    assign key_merge     = group_valid & (group_key < ldpc_key);
    assign ldpc_key_next = key_hold ? ldpc_key : key_wait ? 6'h3F : key_merge ? group_key : ldpc_key;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid  <= 1'b0;
            lane_hold   <= 1'b1;
            group_valid <= 1'b0;
            group_key   <= 6'h3F;
            group_row   <= 5'd0;
            key_hold    <= 1'b1;
            key_wait    <= 1'b0;
            ldpc_key    <= 6'h3F;
            ldpc_row    <= 5'd0;
        end else begin
            lane_valid  <= ~clear & enable & (state == SETTLE) & ~scan_group[3];
            lane_hold   <= clear | ~enable;
            group_valid <= lane_valid;
            if (~lane_hold) begin
                group_key <= group_key_next;
                group_row <= group_row_next;
            end
            key_hold <= clear | ~enable;
            key_wait <= state == WAIT;
            ldpc_key <= ldpc_key_next;
            if (~key_hold & key_merge) begin
                ldpc_row <= group_row;
            end
        end
    end

    assign bucket_next     = clear ? 3'd7 : bucket_step;
    assign occupied_next   = clear ? '0 : occupied_step;
    assign ldpc_first_next = clear ? (ldpc_key_next != 6'h3F)
                           : (ldpc_key_next != 6'h3F)
                             & (~|occupied_step | (ldpc_key_next[4:0] <= 5'(bucket_step)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied   <= '0;
            bucket     <= 3'd7;
            ldpc_first <= 1'b0;
        end else begin
            occupied   <= occupied_next;
            bucket     <= bucket_next;
            ldpc_first <= ldpc_first_next;
        end
    end

    assign hit        = probe_live[2] & (scan_state[2:0] == scan_degree) & ~scan_state[3];

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------

    // The stop request of a pause enters the issue through one gate.
    logic from_ripple;
    logic offer;
    logic issue;
    logic ripple_issue;
    logic bucket_issue;
    logic ldpc_issue;
    logic received_issue;

    assign from_ripple    = columns_left & ripple_valid;
    assign offer          = enable & accept & (from_ripple | ((state == DECIDE) & ldpc_first) | (state == FOUND));
    assign issue          = offer & ~hold;
    assign ripple_issue   = issue & from_ripple;
    assign ldpc_issue     = issue & ~from_ripple & (state == DECIDE);
    assign received_issue = issue & ~from_ripple & (state == FOUND);
    assign bucket_issue   = ldpc_issue | received_issue;

    assign ripple_pop   = ripple_issue;
    assign issue_valid  = issue;
    assign issue_bucket = bucket_issue;

    always_comb begin
        if (from_ripple) begin
            issue_row    = ripple_row;
            issue_degree = 5'd1;
        end else if (state == DECIDE) begin
            issue_row    = {4'd0, ldpc_row};
            issue_degree = ldpc_key[4:0];
        end else begin
            issue_row    = found_row;
            issue_degree = {2'd0, scan_degree};
        end
    end

    assign scan_read  = (state == SCAN) & ~hit;
    assign scan_addr  = scan_next;
    assign exhausted  = enable & (state == DECIDE) & ~ldpc_first & ~bucket_any & ~hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= WAIT;
            scan_group  <= 4'd0;
            scan_degree <= 3'd2;
            scan_next   <= 9'd0;
            found_row   <= 9'd0;
            probe_live  <= 3'd0;
            for (int i = 0; i < 3; i++) begin
                probe_row[i] <= 9'd0;
            end
        end else if (clear | ~enable) begin
            state       <= WAIT;
            scan_group  <= 4'd0;
            probe_live  <= 3'd0;
        end else begin
            probe_live   <= {probe_live[1:0], scan_read};
            probe_row[0] <= scan_next;
            probe_row[1] <= probe_row[0];
            probe_row[2] <= probe_row[1];
            unique case (state)
                WAIT: begin
                    scan_group <= 4'd0;
                    if (drained & ~ripple_valid & columns_left) begin
                        state <= SETTLE;
                    end
                end
                SETTLE: begin
                    scan_group  <= scan_group + 4'd1;
                    if (~drained | ripple_valid) begin
                        state <= WAIT;
                    end else if (scan_group == 4'd9) begin
                        state <= DECIDE;
                    end
                end
                DECIDE: begin
                    if (ldpc_first) begin
                        if (ldpc_issue) begin
                            state <= DONE;
                        end
                    end else if (bucket_any) begin
                        state       <= SCAN;
                        scan_degree <= bucket;
                        scan_next   <= lowest[bucket];
                    end else if (~hold) begin
                        state <= DONE;
                    end
                end
                SCAN: begin
                    if (hit) begin
                        state      <= FOUND;
                        found_row  <= probe_row[2];
                        probe_live <= 3'd0;
                    end else begin
                        scan_next <= scan_next + 9'd1;
                    end
                end
                FOUND: begin
                    if (received_issue) begin
                        state <= DONE;
                    end
                end
                default: begin
                    if (~drained) begin
                        state <= WAIT;
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Bucket counters
    // -------------------------------------------------------------------------

    logic [7:2] bucket_up;
    logic [7:2] bucket_down;
    logic [7:2] walk_down;

    always_comb begin
        for (int d = 2; d <= 7; d++) begin
            bucket_up[d]   = (init_valid & (init_degree == 3'(d))) | (step_valid & (step_degree == 3'(d + 1)));
            walk_down[d]   = step_valid & (step_degree == 3'(d));
            bucket_down[d] = walk_down[d] | (received_issue & (scan_degree == 3'(d)));
        end
    end

    always_comb begin
        for (int d = 2; d <= 7; d++) begin
            count_step[d] = count[d];
            if (bucket_up[d] & ~bucket_down[d]) begin
                count_step[d] = count[d] + 9'd1;
            end else if (bucket_down[d] & ~bucket_up[d]) begin
                count_step[d] = count[d] - 9'd1;
            end
            count_next[d] = clear ? 9'd0 : count_step[d];

            // The summary leaves out the selector's own issue, which keeps
            // the issue off its flops. The summary is read only in DECIDE,
            // and DECIDE never follows the issue cycle, so the count it
            // shows there is exact.
            occupied_step[d] = count[d] != 9'd0;
            if (bucket_up[d] & ~walk_down[d]) begin
                occupied_step[d] = count[d] != 9'd511;
            end else if (walk_down[d] & ~bucket_up[d]) begin
                occupied_step[d] = count[d] != 9'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 2; d <= 7; d++) begin
                count[d]  <= 9'd0;
                lowest[d] <= 9'd511;
            end
        end else if (clear) begin
            for (int d = 2; d <= 7; d++) begin
                count[d]  <= 9'd0;
                lowest[d] <= 9'd511;
            end
        end else begin
            for (int d = 2; d <= 7; d++) begin
                count[d] <= count_next[d];
                if (init_valid & (init_degree == 3'(d)) & (init_row < lowest[d])) begin
                    lowest[d] <= init_row;
                end else if (step_valid & (step_degree == 3'(d + 1)) & (step_row < lowest[d])) begin
                    lowest[d] <= step_row;
                end else if ((state == SCAN) & hit & (scan_degree == 3'(d))) begin
                    lowest[d] <= probe_row[2];
                end
            end
        end
    end

endmodule
