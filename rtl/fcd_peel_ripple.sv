// =============================================================================
// fcd_peel_ripple.sv    Ripple queue of degree-one rows
// =============================================================================

module fcd_peel_ripple (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        clear,
    input  logic        load,
    input  logic [31:0] ldpc_rows,
    input  logic [8:0]  chain_head,
    input  logic [9:0]  chain_count,

    input  logic        push,
    input  logic [8:0]  push_row,
    output logic        space,

    input  logic        pop,
    output logic        head_valid,
    output logic [8:0]  head_row,
    output logic        empty,

    input  logic        link_valid,
    input  logic [8:0]  link_row,
    input  logic [8:0]  link_next,

    output logic        read_due,
    output logic        read_req,
    output logic [8:0]  read_addr,
    input  logic        read_grant,
    input  logic [8:0]  read_data,

    output logic        write_req,
    output logic [8:0]  write_addr,
    output logic [8:0]  write_data,
    input  logic        write_grant
);

    localparam logic [8:0] NONE = 9'd511;

    // The ripple is the LDPC rows of degree one at the start (ascending), then
    // the received rows of degree one chained through slot 6 of their list
    // words during the build, then every row pushed during the walk, chained
    // through the link field of the row-degree store.

    // -------------------------------------------------------------------------
    // Initial LDPC rows
    // -------------------------------------------------------------------------

    logic [31:0] ldpc_left;
    logic [4:0]  ldpc_first;

    always_comb begin
        ldpc_first = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (ldpc_left[i]) begin
                ldpc_first = 5'(i);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Received rows of degree one from the build
    // -------------------------------------------------------------------------

    logic [8:0] chain_row;
    logic [9:0] chain_left;
    logic       chain_wait;

    // -------------------------------------------------------------------------
    // Rows pushed during the walk
    // -------------------------------------------------------------------------

    // The head is offered only once its successor is known, so a pop can
    // always step to the next row.
    logic [9:0] walk_count;
    logic [8:0] walk_head;
    logic [8:0] walk_next;
    logic       walk_next_valid;
    logic [8:0] walk_tail;
    logic       fetch_pending;
    logic [1:0] fetch_age;
    logic       fetch_needed;

    logic [8:0] queue_addr [8];
    logic [8:0] queue_data [8];
    logic [7:0] queue_valid;
    logic [2:0] queue_head;
    logic [2:0] queue_tail;
    logic [3:0] queue_count;
    logic       queue_push;
    logic       forward_hit;
    logic [8:0] forward_data;

    // Room for the walk's visits in flight, four of them plus the one issued.
    // The test is a flop, computed from the next count, because it gates
    // the walk's visit and the row-degree port behind it.
    logic [3:0] queue_count_next;

    assign queue_count_next = queue_count + 4'(queue_push) - 4'(write_req & write_grant);

    always_comb begin
        forward_hit  = 1'b0;
        forward_data = NONE;
        for (int i = 0; i < 8; i++) begin
            if (queue_valid[i] & (queue_addr[i] == walk_head)) begin
                forward_hit  = 1'b1;
                forward_data = queue_data[i];
            end
        end
    end

    assign fetch_needed = (walk_count >= 10'd2) & ~walk_next_valid & ~fetch_pending;
    assign read_due     = fetch_needed;
    assign read_req     = fetch_needed & ~forward_hit;
    assign read_addr    = walk_head;

    assign queue_push = push & (walk_count != 10'd0);
    assign write_req  = queue_count != 4'd0;
    assign write_addr = queue_addr[queue_head];
    assign write_data = queue_data[queue_head];

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_addr[queue_tail] <= walk_tail;
            queue_data[queue_tail] <= push_row;
        end
    end

    // -------------------------------------------------------------------------
    // Head selection
    // -------------------------------------------------------------------------

    logic       from_ldpc;
    logic       from_chain;
    logic       from_walk;

    assign from_ldpc  = ldpc_left != 32'd0;
    assign from_chain = ~from_ldpc & (chain_left != 10'd0);
    assign from_walk  = ~from_ldpc & (chain_left == 10'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_row   <= 9'd0;
        end else if (clear) begin
            head_valid <= 1'b0;
        end else begin
            if (pop) begin
                head_valid <= 1'b0;
            end else if (from_ldpc) begin
                head_valid <= 1'b1;
                head_row   <= {4'd0, ldpc_first};
            end else if (from_chain) begin
                head_valid <= ~chain_wait;
                head_row   <= chain_row;
            end else begin
                head_valid <= (walk_count == 10'd1) | ((walk_count >= 10'd2) & walk_next_valid);
                head_row   <= walk_head;
            end
        end
    end

    assign empty = ~from_ldpc & (chain_left == 10'd0) & (walk_count == 10'd0);

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ldpc_left       <= 32'd0;
            chain_row       <= 9'd0;
            chain_left      <= 10'd0;
            chain_wait      <= 1'b0;
            walk_count      <= 10'd0;
            walk_head       <= 9'd0;
            walk_next       <= 9'd0;
            walk_next_valid <= 1'b0;
            walk_tail       <= 9'd0;
            fetch_pending   <= 1'b0;
            fetch_age       <= 2'd0;
            queue_head      <= 3'd0;
            queue_tail      <= 3'd0;
            queue_count     <= 4'd0;
            queue_valid     <= 8'd0;
            space           <= 1'b1;
        end else if (clear) begin
            ldpc_left       <= 32'd0;
            chain_left      <= 10'd0;
            chain_wait      <= 1'b0;
            walk_count      <= 10'd0;
            walk_next_valid <= 1'b0;
            fetch_pending   <= 1'b0;
            queue_head      <= 3'd0;
            queue_tail      <= 3'd0;
            queue_count     <= 4'd0;
            queue_valid     <= 8'd0;
            space           <= 1'b1;
        end else begin
            if (load) begin
                ldpc_left  <= ldpc_rows;
                chain_row  <= chain_head;
                chain_left <= chain_count;
                chain_wait <= 1'b0;
            end

            // Pops
            if (pop & from_ldpc) begin
                ldpc_left[ldpc_first] <= 1'b0;
            end
            if (pop & from_chain) begin
                chain_left <= chain_left - 10'd1;
                chain_wait <= chain_left != 10'd1;
            end
            if (chain_wait & link_valid & (link_row == chain_row)) begin
                chain_wait <= 1'b0;
                chain_row  <= link_next;
            end

            // Walk chain
            if (pop & from_walk) begin
                walk_head       <= walk_next;
                walk_next_valid <= 1'b0;
            end
            if (push) begin
                walk_tail <= push_row;
                if (walk_count == 10'd0) begin
                    walk_head <= push_row;
                end else if ((walk_count == 10'd1) & ~(pop & from_walk)) begin
                    walk_next       <= push_row;
                    walk_next_valid <= 1'b1;
                end else if ((walk_count == 10'd1) & pop & from_walk) begin
                    walk_head <= push_row;
                end else if ((walk_count == 10'd2) & pop & from_walk) begin
                    walk_next       <= push_row;
                    walk_next_valid <= 1'b1;
                end
            end
            walk_count <= walk_count + 10'(push) - 10'(pop & from_walk);

            // Successor fetch
            if (fetch_needed & forward_hit) begin
                walk_next       <= forward_data;
                walk_next_valid <= 1'b1;
            end
            if (read_req & read_grant) begin
                fetch_pending <= 1'b1;
                fetch_age     <= 2'd0;
            end
            if (fetch_pending) begin
                fetch_age <= fetch_age + 2'd1;
                if (fetch_age == 2'd2) begin
                    fetch_pending   <= 1'b0;
                    walk_next       <= read_data;
                    walk_next_valid <= 1'b1;
                end
            end

            // Link writes
            if (queue_push) begin
                queue_tail              <= queue_tail + 3'd1;
                queue_valid[queue_tail] <= 1'b1;
            end
            if (write_req & write_grant) begin
                queue_head              <= queue_head + 3'd1;
                queue_valid[queue_head] <= 1'b0;
            end
            queue_count <= queue_count_next;
            space       <= queue_count_next <= 4'd3;
        end
    end

endmodule
