// =============================================================================
// fcd_sym_engine.sv    Schedule replay and symbol regeneration
// =============================================================================

module fcd_sym_engine #(
    parameter int NUM_BANKS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        sw_valid,
    input  logic [9:0]  sw_addr,
    input  logic [63:0] sw_data,

    input  logic        in_wr_valid,
    input  logic [3:0]  in_wr_slice,
    input  logic [8:0]  in_wr_row,
    input  logic [63:0] in_wr_data,

    input  logic        zero_start,
    input  logic [8:0]  zero_rows,
    output logic        zero_done,

    input  logic        replay_start,
    output logic        replay_done,
    output logic [31:0] op_trace,

    input  logic        regen_start,
    input  logic [15:0] regen_first_id,
    input  logic [9:0]  regen_count,
    input  logic [3:0]  regen_beats,
    output logic        regen_done,

    output logic        ax_req_valid,
    input  logic        ax_req_ready,
    output logic        ax_req_kind,
    output logic [8:0]  ax_req_row,
    output logic [15:0] ax_req_id,
    input  logic        ax_addr_valid,
    output logic        ax_addr_ready,
    input  logic [8:0]  ax_addr,
    input  logic        ax_addr_last,

    output logic        eg_valid,
    input  logic        eg_ready,
    output logic [63:0] eg_data,
    output logic [15:0] eg_id,
    output logic        eg_last
);

    localparam int NUM_SLICES = NUM_BANKS / 2;

    // -------------------------------------------------------------------------
    // Encodings
    // -------------------------------------------------------------------------

    localparam logic [8:0] ESCAPE         = 9'd511;
    localparam logic [1:0] FORWARD_BANK   = 2'd0;
    localparam logic [1:0] FORWARD_ACC    = 2'd1;
    localparam logic [1:0] FORWARD_STORED = 2'd2;
    localparam logic       KIND_MASK      = 1'b0;
    localparam logic       KIND_COLUMNS   = 1'b1;

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] data);
        logic [31:0] value;
        value = crc ^ {16'd0, data};
        for (int i = 0; i < 16; i++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        end
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Modes
    // -------------------------------------------------------------------------

    logic replay_on;
    logic regen_on;
    logic regen_launch;
    logic extract_on;
    logic end_issue;
    logic regen_end_issue;

    // The regeneration start fans out over the send registers and every
    // slice, so it is taken into a local flop first and the step begins
    // one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_on    <= 1'b0;
            regen_on     <= 1'b0;
            regen_launch <= 1'b0;
        end else begin
            regen_launch <= regen_start;

            if (replay_start) begin
                replay_on <= 1'b1;
            end else if (end_issue) begin
                replay_on <= 1'b0;
            end

            if (regen_launch) begin
                regen_on <= 1'b1;
            end else if (regen_end_issue) begin
                regen_on <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Schedule stores
    // -------------------------------------------------------------------------

    logic [1:0]  store_enable;
    logic        store_write;
    logic [8:0]  store_addr;
    logic [63:0] store_wdata;
    logic [63:0] store_rdata_low;
    logic [63:0] store_rdata_high;

    logic        fetch_on;
    logic [9:0]  fetch_addr;
    logic        fetch_go;
    logic        read_request;
    logic        read_stage1;
    logic        read_stage2;
    logic        read_high1;
    logic        read_high2;
    logic [1:0]  word_count;
    logic [2:0]  words_owed;

    assign read_request = (|store_enable) & ~store_write;
    assign words_owed   = 3'(word_count) + 3'(read_request) + 3'(read_stage1) + 3'(read_stage2);
    assign fetch_go     = fetch_on & ~sw_valid & (words_owed < 3'd2);

    // Scheduler writes win, because the engine is idle while they arrive
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_enable <= '0;
            store_write  <= 1'b0;
        end else begin
            store_enable <= '0;
            if (sw_valid) begin
                store_enable[sw_addr[9]] <= 1'b1;
                store_write              <= 1'b1;
            end else if (fetch_go) begin
                store_enable[fetch_addr[9]] <= 1'b1;
                store_write                 <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sw_valid) begin
            store_addr  <= sw_addr[8:0];
            store_wdata <= sw_data;
        end else if (fetch_go) begin
            store_addr <= fetch_addr[8:0];
        end
    end

    fcd_sram_1p512x64 u_store_low (
        .clk   (clk),
        .en    (store_enable[0]),
        .write (store_write),
        .addr  (store_addr),
        .wdata (store_wdata),
        .wmask ({64{1'b1}}),
        .rdata (store_rdata_low)
    );

    fcd_sram_1p512x64 u_store_high (
        .clk   (clk),
        .en    (store_enable[1]),
        .write (store_write),
        .addr  (store_addr),
        .wdata (store_wdata),
        .wmask ({64{1'b1}}),
        .rdata (store_rdata_high)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            read_high1  <= 1'b0;
            read_high2  <= 1'b0;
            fetch_addr  <= '0;
        end else begin
            read_stage1 <= read_request;
            read_stage2 <= read_stage1;
            read_high1  <= store_enable[1];
            read_high2  <= read_high1;
            if (replay_start) begin
                fetch_addr <= '0;
            end else if (fetch_go) begin
                fetch_addr <= fetch_addr + 10'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Word buffer
    // -------------------------------------------------------------------------

    // Each word keeps a flag per operation slot for the escape address, so
    // extraction decodes START, MASK and END without a compare.
    logic [63:0] word_buffer [2];
    logic [5:0]  word_escape [2];
    logic [63:0] fetched_word;
    logic [5:0]  fetched_escape;
    logic        word_write;
    logic        word_push;
    logic        word_pop;

    assign word_push    = read_stage2 & fetch_on;
    assign fetched_word = read_high2 ? store_rdata_high : store_rdata_low;

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            fetched_escape[i] = (fetched_word[10*i +: 9] == ESCAPE);
        end
    end

    always_ff @(posedge clk) begin
        if (word_push) begin
            word_buffer[word_write] <= fetched_word;
            word_escape[word_write] <= fetched_escape;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
            word_write <= 1'b0;
        end else if (replay_start) begin
            word_count <= '0;
            word_write <= 1'b0;
        end else begin
            word_count <= word_count + 2'(word_push) - 2'(word_pop);
            if (word_push) begin
                word_write <= ~word_write;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Operation extraction
    // -------------------------------------------------------------------------

    // One-hot over the twelve slots of both buffered words, in read order
    logic [11:0] op_slot;
    logic [9:0]  op_code;
    logic        op_escape;
    logic        op_start;
    logic        op_mask;
    logic        op_end;
    logic        extract;
    logic [8:0]  last_start_row;
    logic        ax_req_free;
    logic        queue_full;

    always_comb begin
        op_code   = '0;
        op_escape = 1'b0;
        for (int w = 0; w < 2; w++) begin
            for (int i = 0; i < 6; i++) begin
                if (op_slot[6*w + i]) begin
                    op_code   = op_code | word_buffer[w][10*i +: 10];
                    op_escape = op_escape | word_escape[w][i];
                end
            end
        end
    end

    assign op_start    = op_code[9] & ~op_escape;
    assign op_end      = op_code[9] & op_escape;
    assign op_mask     = ~op_code[9] & op_escape;
    assign ax_req_free = ~ax_req_valid | ax_req_ready;

    // A MASK leaves for the queue only with its expansion request, so the
    // scheduler can look the mask up while the ops ahead of it issue.
    assign extract  = extract_on & (word_count != 2'd0) & ~queue_full & (~op_mask | ax_req_free);
    assign word_pop = extract & (op_end | op_slot[5] | op_slot[11]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_on   <= 1'b0;
            extract_on <= 1'b0;
            op_slot    <= 12'd1;
        end else if (replay_start) begin
            fetch_on   <= 1'b1;
            extract_on <= 1'b1;
            op_slot    <= 12'd1;
        end else if (extract) begin
            if (op_end) begin
                fetch_on   <= 1'b0;
                extract_on <= 1'b0;
            end
            op_slot <= {op_slot[10:0], op_slot[11]};
        end
    end

    always_ff @(posedge clk) begin
        if (extract & op_start) begin
            last_start_row <= op_code[8:0];
        end
    end

    // -------------------------------------------------------------------------
    // Operation queue
    // -------------------------------------------------------------------------

    // Entry 0 is the head, so the issue logic starts from flops and not
    // from a read mux.
    logic [8:0] queue_addr  [4];
    logic       queue_start [4];
    logic       queue_mask  [4];
    logic       queue_end   [4];
    logic [3:0] queue_valid;
    logic [4:0] queue_above;
    logic [3:0] queue_shifted;
    logic [4:0] queue_below;
    logic [3:0] queue_load;
    logic       queue_pop;
    logic       head_valid;
    logic [8:0] head_addr;
    logic       head_start;
    logic       head_mask;
    logic       head_end;

    assign queue_full    = queue_valid[3];
    assign queue_above   = {1'b0, queue_valid};
    assign queue_shifted = queue_pop ? queue_above[4:1] : queue_valid;
    assign queue_below   = {queue_shifted, 1'b1};
    assign queue_load    = {4{extract}} & ~queue_shifted & queue_below[3:0];

    assign head_valid = queue_valid[0];
    assign head_addr  = queue_addr[0];
    assign head_start = queue_start[0];
    assign head_mask  = queue_mask[0];
    assign head_end   = queue_end[0];

    for (genvar i = 0; i < 4; i++) begin : g_queue
        if (i < 3) begin : g_inner
            always_ff @(posedge clk) begin
                if (queue_load[i]) begin
                    queue_addr[i] <= op_code[8:0];
                end else if (queue_pop) begin
                    queue_addr[i] <= queue_addr[i+1];
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_start[i] <= 1'b0;
                    queue_mask[i]  <= 1'b0;
                    queue_end[i]   <= 1'b0;
                end else if (queue_load[i]) begin
                    queue_start[i] <= op_start;
                    queue_mask[i]  <= op_mask;
                    queue_end[i]   <= op_end;
                end else if (queue_pop) begin
                    queue_start[i] <= queue_start[i+1];
                    queue_mask[i]  <= queue_mask[i+1];
                    queue_end[i]   <= queue_end[i+1];
                end
            end
        end else begin : g_tail
            always_ff @(posedge clk) begin
                if (queue_load[i]) begin
                    queue_addr[i] <= op_code[8:0];
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_start[i] <= 1'b0;
                    queue_mask[i]  <= 1'b0;
                    queue_end[i]   <= 1'b0;
                end else if (queue_load[i]) begin
                    queue_start[i] <= op_start;
                    queue_mask[i]  <= op_mask;
                    queue_end[i]   <= op_end;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else if (replay_start) begin
            queue_valid <= '0;
        end else begin
            queue_valid <= queue_shifted | queue_load;
        end
    end

    // -------------------------------------------------------------------------
    // Address stream
    // -------------------------------------------------------------------------

    logic [8:0] stream_addr [2];
    logic       stream_last [2];
    logic [1:0] stream_occupied;
    logic [1:0] stream_shifted;
    logic [1:0] stream_load;
    logic       stream_push;
    logic       stream_pop;
    logic       stream_valid;
    logic [8:0] stream_head;
    logic       stream_head_last;

    assign ax_addr_ready    = ~stream_occupied[1];
    assign stream_push      = ax_addr_valid & ax_addr_ready;
    assign stream_valid     = stream_occupied[0];
    assign stream_head      = stream_addr[0];
    assign stream_head_last = stream_last[0];
    assign stream_shifted   = stream_pop ? {1'b0, stream_occupied[1]} : stream_occupied;
    assign stream_load      = {2{stream_push}} & ~stream_shifted & {stream_shifted[0], 1'b1};

    always_ff @(posedge clk) begin
        if (stream_load[0]) begin
            stream_addr[0] <= ax_addr;
            stream_last[0] <= ax_addr_last;
        end else if (stream_pop) begin
            stream_addr[0] <= stream_addr[1];
            stream_last[0] <= stream_last[1];
        end
        if (stream_load[1]) begin
            stream_addr[1] <= ax_addr;
            stream_last[1] <= ax_addr_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_occupied <= '0;
        end else begin
            stream_occupied <= stream_shifted | stream_load;
        end
    end

    // -------------------------------------------------------------------------
    // Address requests
    // -------------------------------------------------------------------------

    logic [15:0] request_id;
    logic [9:0]  request_left;
    logic        mask_request;
    logic        regen_request;

    assign mask_request  = extract & op_mask;
    assign regen_request = regen_on & (request_left != 10'd0) & ax_req_free;

    // Replay and regeneration never overlap, so each field has its own load
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ax_req_valid <= 1'b0;
            ax_req_kind  <= KIND_MASK;
            ax_req_row   <= '0;
            ax_req_id    <= '0;
        end else begin
            if (mask_request | regen_request) begin
                ax_req_valid <= 1'b1;
            end else if (ax_req_ready) begin
                ax_req_valid <= 1'b0;
            end

            if (mask_request) begin
                ax_req_kind <= KIND_MASK;
                ax_req_row  <= last_start_row;
            end

            if (regen_request) begin
                ax_req_kind <= KIND_COLUMNS;
                ax_req_id   <= request_id;
            end

        end
    end

    // The request counters sit behind a clock gate, because ax_req_ready
    // arrives late and would otherwise enter their carry chains.
    logic request_step;
    logic request_clk;

    assign request_step = regen_launch | regen_request;

    fcd_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_step),
        .test_enable (scan_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_id   <= '0;
            request_left <= '0;
        end else if (regen_launch) begin
            request_id   <= regen_first_id;
            request_left <= regen_count;
        end else begin
            request_id   <= request_id + 16'd1;
            request_left <= request_left - 10'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------

    logic            open_valid;
    logic [8:0]      open_target;
    logic [1:0]      recent_store;
    logic [1:0][8:0] recent_row;
    logic            symbol_first;
    logic [9:0]      issue_left;
    logic [1:0]      credits;
    logic            credit_full;
    logic            credit_return;

    logic            issue_read;
    logic            issue_load;
    logic            issue_close;
    logic            issue_store;
    logic [8:0]      issue_addr;
    logic [1:0]      issue_forward;

    logic            regen_go;
    logic            close_blocked;

    assign credit_full = (credits == 2'd2);

    // Two stores never issue in adjacent cycles. A run always holds an XOR,
    // so this only stalls a malformed schedule, and it lets one stored copy
    // per slice cover every store that is still in flight.
    assign close_blocked = open_valid & recent_store[0];

    always_comb begin
        issue_read      = 1'b0;
        issue_load      = 1'b0;
        issue_close     = 1'b0;
        issue_store     = 1'b0;
        issue_addr      = head_addr;
        queue_pop       = 1'b0;
        stream_pop      = 1'b0;
        end_issue       = 1'b0;
        regen_end_issue = 1'b0;

        // Replay from the operation queue
        if (replay_on & head_valid) begin
            if (head_start) begin
                issue_read  = ~close_blocked;
                issue_load  = 1'b1;
                issue_close = open_valid & ~close_blocked;
                issue_store = 1'b1;
                queue_pop   = ~close_blocked;
            end else if (head_end) begin
                issue_close = open_valid & ~close_blocked;
                issue_store = 1'b1;
                queue_pop   = ~close_blocked;
                end_issue   = ~close_blocked;
            end else if (head_mask) begin
                issue_read = stream_valid;
                issue_addr = stream_head;
                stream_pop = stream_valid;
                queue_pop  = stream_valid & stream_head_last;
            end else begin
                issue_read = 1'b1;
                queue_pop  = 1'b1;
            end
        end

        // Regeneration from the address stream
        if (regen_on) begin
            issue_addr = stream_head;
            if (stream_valid) begin
                if (symbol_first & open_valid) begin
                    issue_read  = ~credit_full;
                    issue_load  = 1'b1;
                    issue_close = ~credit_full;
                    stream_pop  = ~credit_full;
                end else begin
                    issue_read = 1'b1;
                    issue_load = symbol_first;
                    stream_pop = 1'b1;
                end
            end else if ((issue_left == 10'd0) & open_valid) begin
                issue_close     = ~credit_full;
                regen_end_issue = ~credit_full;
            end
        end
    end

    assign regen_go = regen_on & stream_pop;

    // Forward selects. Both address sources are compared in parallel and
    // the source select comes last, which keeps it off the compare path.
    logic use_stream;
    logic own_match;
    logic recent_match [2];

    assign use_stream = regen_on | (replay_on & head_valid & head_mask);

    // A START that reopens the run it closes takes the accumulator itself
    assign own_match = replay_on & head_valid & head_start & open_valid & (head_addr == open_target);

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            recent_match[i] = recent_store[i] & (use_stream ? (stream_head == recent_row[i])
                                                            : (head_addr == recent_row[i]));
        end
    end

    always_comb begin
        if (own_match) begin
            issue_forward = FORWARD_ACC;
        end else if (recent_match[0] | recent_match[1]) begin
            issue_forward = FORWARD_STORED;
        end else begin
            issue_forward = FORWARD_BANK;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid   <= 1'b0;
            open_target  <= '0;
            recent_store <= '0;
            recent_row   <= '0;
            symbol_first <= 1'b1;
            issue_left   <= '0;
        end else begin
            recent_store <= {recent_store[0], issue_close & issue_store};
            recent_row   <= {recent_row[0], open_target};

            if (replay_start | regen_launch) begin
                open_valid <= 1'b0;
            end else if (issue_load & issue_read) begin
                open_valid  <= 1'b1;
                open_target <= issue_addr;
            end else if (end_issue | regen_end_issue) begin
                open_valid <= 1'b0;
            end

            if (regen_launch) begin
                symbol_first <= 1'b1;
                issue_left   <= regen_count;
            end else if (regen_go) begin
                symbol_first <= stream_head_last;
                if (stream_head_last) begin
                    issue_left <= issue_left - 10'd1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Operation trace
    // -------------------------------------------------------------------------

    logic        trace_valid;
    logic [9:0]  trace_element;
    logic [31:0] trace_crc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_valid   <= 1'b0;
            trace_element <= '0;
            trace_crc     <= '1;
        end else begin
            trace_valid   <= replay_on & issue_read;
            trace_element <= {issue_load, issue_addr};
            if (replay_start) begin
                trace_crc <= '1;
            end else if (trace_valid) begin
                trace_crc <= crc_step(trace_crc, {6'd0, trace_element});
            end
        end
    end

    assign op_trace = ~trace_crc;

    // -------------------------------------------------------------------------
    // Replay end
    // -------------------------------------------------------------------------

    // The pulse comes with the last store's port B write, so any access
    // that follows it sees the stored row.
    logic [2:0] end_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_stage <= '0;
        end else begin
            end_stage <= {end_stage[1:0], end_issue};
        end
    end

    assign replay_done = end_stage[2];

    // -------------------------------------------------------------------------
    // Zeroing
    // -------------------------------------------------------------------------

    logic [8:0]            zero_last;
    logic                  zero_slice_start;
    logic                  zero_pending;
    logic [NUM_SLICES-1:0] zero_busy;

    assign zero_slice_start = zero_start & (zero_rows != 9'd0);

    always_ff @(posedge clk) begin
        if (zero_start) begin
            zero_last <= zero_rows - 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_pending <= 1'b0;
            zero_done    <= 1'b0;
        end else begin
            zero_done <= 1'b0;
            if (zero_start) begin
                zero_pending <= 1'b1;
            end else if (zero_pending & ~(|zero_busy)) begin
                zero_pending <= 1'b0;
                zero_done    <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Bank slices
    // -------------------------------------------------------------------------

    logic [NUM_SLICES-1:0] select;
    logic [NUM_SLICES-1:0] hold_full;
    logic [63:0]           hold_data [NUM_SLICES];

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
        fcd_bank_slice #(
            .SLICE (s)
        ) u_slice (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_mode     (scan_mode),
            .issue_read    (issue_read),
            .issue_load    (issue_load),
            .issue_close   (issue_close),
            .issue_store   (issue_store),
            .issue_clear   (regen_launch),
            .issue_addr    (issue_addr),
            .issue_target  (open_target),
            .issue_forward (issue_forward),
            .in_wr_valid   (in_wr_valid),
            .in_wr_slice   (in_wr_slice),
            .in_wr_row     (in_wr_row),
            .in_wr_data    (in_wr_data),
            .zero_start    (zero_slice_start),
            .zero_last     (zero_last),
            .zero_busy     (zero_busy[s]),
            .select        (select[s]),
            .hold_full     (hold_full[s]),
            .hold_data     (hold_data[s])
        );
    end

    // -------------------------------------------------------------------------
    // Hand-off to the egress
    // -------------------------------------------------------------------------

    // The beat position is one-hot. send_slot steers the control, and one
    // copy of it per byte lane steers the data mux, so no select flop drives
    // more than eight mux inputs per slice. The positions rotate rather than
    // shift, so that every bit depends on its own copy and synthesis keeps
    // the copies apart. The position and the symbol counters sit behind a
    // clock gate enabled by the take, so the take loads one gate instead of
    // their 60 enables. The two-entry output buffer keeps eg_ready off the
    // send logic, and eg_ready only moves out_read and clears one entry.
    logic                  send_active;
    logic [NUM_SLICES-1:0] send_slot;
    logic [NUM_SLICES-1:0] send_lane [8];
    logic [NUM_SLICES-1:0] send_last_slot;
    logic [9:0]            send_left;
    logic [15:0]           send_id;
    logic                  send_free;
    logic                  send_take;
    logic                  send_symbol_end;
    logic                  send_at_last;
    logic                  send_last_flag;
    logic [NUM_SLICES-1:0] slot_after;
    logic [NUM_SLICES-1:0] last_after;
    logic                  send_step;
    logic                  send_clk;
    logic [63:0]           send_data;

    logic [63:0]           out_data [2];
    logic [15:0]           out_id   [2];
    logic [1:0]            out_last;
    logic [1:0]            out_valid;
    logic                  out_write;
    logic                  out_read;
    logic                  out_pop;

    assign send_free       = ~out_valid[out_write];
    assign send_take       = send_active & send_free & (|(send_slot & hold_full));
    assign send_at_last    = send_last_flag;
    assign send_symbol_end = send_take & send_at_last;
    assign send_step       = send_take | regen_launch;
    assign credit_return   = send_symbol_end;
    assign out_pop         = eg_valid & eg_ready;

    fcd_clock_gate u_send_gate (
        .clk         (clk),
        .enable      (send_step),
        .test_enable (scan_mode),
        .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk or negedge rst_n) begin
        if (!rst_n) begin
            send_slot <= '0;
            send_left <= '0;
            send_id   <= '0;
        end else if (regen_launch) begin
            send_slot <= NUM_SLICES'(1);
            send_left <= regen_count;
            send_id   <= regen_first_id;
        end else if (send_at_last) begin
            send_slot <= NUM_SLICES'(1);
            send_left <= send_left - 10'd1;
            send_id   <= send_id + 16'd1;
        end else begin
            send_slot <= {send_slot[NUM_SLICES-2:0], send_slot[NUM_SLICES-1]};
        end
    end

    // The last-beat test of the next position is a flop, so the counters'
    // selects and the credit return start at a register.
    always_comb begin
        slot_after = send_slot;
        last_after = send_last_slot;
        if (send_step) begin
            slot_after = (regen_launch | send_last_flag) ? NUM_SLICES'(1)
                       : {send_slot[NUM_SLICES-2:0], send_slot[NUM_SLICES-1]};
        end
        if (regen_launch) begin
            for (int s = 0; s < NUM_SLICES; s++) begin
                last_after[s] = (regen_beats == 4'(s + 1));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_last_flag <= 1'b0;
        end else begin
            send_last_flag <= |(slot_after & last_after);
        end
    end

    // Each lane copy finds the symbol end from its own bits, so only
    // regen_launch is shared between the copies.
    always_ff @(posedge send_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 8; lane++) begin
                send_lane[lane] <= '0;
            end
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                if (regen_launch | (|(send_lane[lane] & send_last_slot))) begin
                    send_lane[lane] <= NUM_SLICES'(1);
                end else begin
                    send_lane[lane] <= {send_lane[lane][NUM_SLICES-2:0], send_lane[lane][NUM_SLICES-1]};
                end
            end
        end
    end

    // Each slice takes its beat from its own hold_full, so no path runs from
    // one slice through the engine and back to a slice.
    assign select = {NUM_SLICES{send_active & send_free}} & send_slot;

    always_comb begin
        send_data = '0;
        for (int lane = 0; lane < 8; lane++) begin
            for (int s = 0; s < NUM_SLICES; s++) begin
                if (send_lane[lane][s]) begin
                    send_data[8*lane +: 8] = send_data[8*lane +: 8] | hold_data[s][8*lane +: 8];
                end
            end
        end
    end

    // An entry loads whenever it is empty, because its contents do not
    // matter until it is marked valid.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (~out_valid[i]) begin
                out_data[i] <= send_data;
                out_id[i]   <= send_id;
            end
        end
    end

    assign eg_valid = out_valid[out_read];
    assign eg_data  = out_data[out_read];
    assign eg_id    = out_id[out_read];
    assign eg_last  = out_last[out_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid      <= '0;
            out_last       <= '0;
            out_write      <= 1'b0;
            out_read       <= 1'b0;
            send_active    <= 1'b0;
            send_last_slot <= '0;
            credits        <= '0;
            regen_done     <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (send_take & (out_write == 1'(i))) begin
                    out_valid[i] <= 1'b1;
                    out_last[i]  <= send_symbol_end & (send_left == 10'd1);
                end else if (out_pop & (out_read == 1'(i))) begin
                    out_valid[i] <= 1'b0;
                end
            end
            if (send_take) begin
                out_write <= ~out_write;
            end
            if (out_pop) begin
                out_read <= ~out_read;
            end

            if (regen_launch) begin
                send_active <= 1'b1;
                for (int s = 0; s < NUM_SLICES; s++) begin
                    send_last_slot[s] <= (regen_beats == 4'(s + 1));
                end
            end else if (send_symbol_end & (send_left == 10'd1)) begin
                send_active <= 1'b0;
            end

            if (regen_launch) begin
                credits <= '0;
            end else begin
                credits <= credits + 2'(regen_on & issue_close) - 2'(credit_return);
            end

            regen_done <= out_pop & eg_last;
        end
    end

endmodule
