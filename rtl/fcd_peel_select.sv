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
    logic [8:0] count  [2:7];
    logic [8:0] lowest [2:7];
    logic [7:2] occupied;
    logic [2:0] bucket;
    logic       bucket_any;

    always_comb begin
        for (int d = 2; d <= 7; d++) begin
            occupied[d] = count[d] != 9'd0;
        end
        bucket     = 3'd7;
        bucket_any = |occupied;
        for (int d = 7; d >= 2; d--) begin
            if (occupied[d]) begin
                bucket = 3'(d);
            end
        end
    end

    // -------------------------------------------------------------------------
    // LDPC rows, lowest degree of at least 2, lowest row on a tie
    // -------------------------------------------------------------------------

    // Three registered levels of the 32-way minimum keep each level to two
    // compare-select steps.
    logic [5:0] level_one_key  [8];
    logic [4:0] level_one_row  [8];
    logic [5:0] level_two_key  [2];
    logic [4:0] level_two_row  [2];
    logic [5:0] ldpc_key;
    logic [4:0] ldpc_row;

    function automatic logic [5:0] row_key(input logic active, input logic [4:0] degree);
        return (active & (degree >= 5'd2)) ? {1'b0, degree} : 6'h3F;
    endfunction

    logic [5:0] level_one_key_next [8];
    logic [4:0] level_one_row_next [8];
    logic [5:0] level_two_key_next [2];
    logic [4:0] level_two_row_next [2];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [5:0] key_a;
            logic [5:0] key_b;
            logic [5:0] key_c;
            logic [5:0] key_d;
            logic [4:0] row_a;
            logic [4:0] row_b;
            key_a = row_key(ldpc_active[4*i],   ldpc_degree[4*i]);
            key_b = row_key(ldpc_active[4*i+1], ldpc_degree[4*i+1]);
            key_c = row_key(ldpc_active[4*i+2], ldpc_degree[4*i+2]);
            key_d = row_key(ldpc_active[4*i+3], ldpc_degree[4*i+3]);
            row_a = 5'(4*i);
            row_b = 5'(4*i+2);
            if (key_b < key_a) begin
                key_a = key_b;
                row_a = 5'(4*i+1);
            end
            if (key_d < key_c) begin
                key_c = key_d;
                row_b = 5'(4*i+3);
            end
            if (key_c < key_a) begin
                key_a = key_c;
                row_a = row_b;
            end
            level_one_key_next[i] = key_a;
            level_one_row_next[i] = row_a;
        end
        for (int i = 0; i < 2; i++) begin
            logic [5:0] key_a;
            logic [5:0] key_b;
            logic [4:0] row_a;
            logic [4:0] row_b;
            key_a = level_one_key[4*i];
            row_a = level_one_row[4*i];
            if (level_one_key[4*i+1] < key_a) begin
                key_a = level_one_key[4*i+1];
                row_a = level_one_row[4*i+1];
            end
            key_b = level_one_key[4*i+2];
            row_b = level_one_row[4*i+2];
            if (level_one_key[4*i+3] < key_b) begin
                key_b = level_one_key[4*i+3];
                row_b = level_one_row[4*i+3];
            end
            if (key_b < key_a) begin
                key_a = key_b;
                row_a = row_b;
            end
            level_two_key_next[i] = key_a;
            level_two_row_next[i] = row_a;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                level_one_key[i] <= 6'h3F;
                level_one_row[i] <= 5'd0;
            end
            for (int i = 0; i < 2; i++) begin
                level_two_key[i] <= 6'h3F;
                level_two_row[i] <= 5'd0;
            end
            ldpc_key <= 6'h3F;
            ldpc_row <= 5'd0;
        end else begin
            level_one_key <= level_one_key_next;
            level_one_row <= level_one_row_next;
            level_two_key <= level_two_key_next;
            level_two_row <= level_two_row_next;
            if (level_two_key[1] < level_two_key[0]) begin
                ldpc_key <= level_two_key[1];
                ldpc_row <= level_two_row[1];
            end else begin
                ldpc_key <= level_two_key[0];
                ldpc_row <= level_two_row[0];
            end
        end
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

    // SETTLE covers the three levels of the LDPC minimum after the last
    // degree change, so DECIDE sees the settled value.
    state_t     state;
    logic [1:0] settle;
    logic [2:0] scan_degree;
    logic [8:0] scan_next;
    logic [8:0] probe_row  [3];
    logic [2:0] probe_live;
    logic [8:0] found_row;
    logic       hit;
    logic       ldpc_first;

    assign ldpc_first = (ldpc_key != 6'h3F) & (~bucket_any | (ldpc_key[4:0] <= 5'(bucket)));
    assign hit        = probe_live[2] & (scan_state[2:0] == scan_degree) & ~scan_state[3];

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------

    logic ripple_issue;
    logic bucket_issue;
    logic ldpc_issue;
    logic received_issue;

    assign ripple_issue   = enable & ~hold & columns_left & ripple_valid & accept;
    assign ldpc_issue     = enable & ~hold & (state == DECIDE) & ldpc_first & accept;
    assign received_issue = enable & ~hold & (state == FOUND) & accept;
    assign bucket_issue   = ldpc_issue | received_issue;

    assign ripple_pop   = ripple_issue;
    assign issue_valid  = ripple_issue | bucket_issue;
    assign issue_bucket = bucket_issue;

    always_comb begin
        if (ldpc_issue) begin
            issue_row    = {4'd0, ldpc_row};
            issue_degree = ldpc_key[4:0];
        end else if (received_issue) begin
            issue_row    = found_row;
            issue_degree = {2'd0, scan_degree};
        end else begin
            issue_row    = ripple_row;
            issue_degree = 5'd1;
        end
    end

    assign scan_read  = (state == SCAN) & ~hit;
    assign scan_addr  = scan_next;
    assign exhausted  = enable & (state == DECIDE) & ~ldpc_first & ~bucket_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= WAIT;
            settle      <= 2'd0;
            scan_degree <= 3'd2;
            scan_next   <= 9'd0;
            found_row   <= 9'd0;
            probe_live  <= 3'd0;
            for (int i = 0; i < 3; i++) begin
                probe_row[i] <= 9'd0;
            end
        end else if (clear | ~enable) begin
            state      <= WAIT;
            settle     <= 2'd0;
            probe_live <= 3'd0;
        end else begin
            probe_live   <= {probe_live[1:0], scan_read};
            probe_row[0] <= scan_next;
            probe_row[1] <= probe_row[0];
            probe_row[2] <= probe_row[1];
            unique case (state)
                WAIT: begin
                    settle <= 2'd0;
                    if (drained & ~ripple_valid & columns_left) begin
                        state <= SETTLE;
                    end
                end
                SETTLE: begin
                    settle <= settle + 2'd1;
                    if (~drained | ripple_valid) begin
                        state <= WAIT;
                    end else if (settle == 2'd3) begin
                        state <= DECIDE;
                    end
                end
                DECIDE: begin
                    if (hold) begin
                        state <= DECIDE;
                    end else if (ldpc_first) begin
                        if (accept) begin
                            state <= DONE;
                        end
                    end else if (bucket_any) begin
                        state       <= SCAN;
                        scan_degree <= bucket;
                        scan_next   <= lowest[bucket];
                    end else begin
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
                    if (accept & ~hold) begin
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

    always_comb begin
        for (int d = 2; d <= 7; d++) begin
            bucket_up[d]   = (init_valid & (init_degree == 3'(d))) | (step_valid & (step_degree == 3'(d + 1)));
            bucket_down[d] = (step_valid & (step_degree == 3'(d))) | (received_issue & (scan_degree == 3'(d)));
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
                if (bucket_up[d] & ~bucket_down[d]) begin
                    count[d] <= count[d] + 9'd1;
                end else if (bucket_down[d] & ~bucket_up[d]) begin
                    count[d] <= count[d] - 9'd1;
                end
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
