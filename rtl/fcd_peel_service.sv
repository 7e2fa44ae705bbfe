// =============================================================================
// fcd_peel_service.sv    Bank address service for replay and regeneration
// =============================================================================

module fcd_peel_service (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        enable,

    input  logic        row_valid,
    output logic        row_room,
    input  logic [63:0] mask_rdata,

    output logic        entry_read,
    output logic [5:0]  entry_index,
    input  logic [8:0]  entry_rdata,

    output logic        tg_req_valid,
    input  logic        tg_req_ready,
    output logic [15:0] tg_req_index,
    input  logic        column_valid,
    output logic        column_take,
    input  logic        column_last,
    input  logic [8:0]  map_rdata,

    input  logic        ax_req_valid,
    output logic        ax_req_ready,
    input  logic        ax_req_kind,
    input  logic [15:0] ax_req_id,
    output logic        ax_addr_valid,
    input  logic        ax_addr_ready,
    output logic [8:0]  ax_addr,
    output logic        ax_addr_last
);

    // Each address queue covers its read latency plus two entries, which
    // keeps one address a cycle flowing. The entry queue has one more,
    // because its room test is a flop that sees pops a cycle late.
    localparam int ENTRY_DEPTH = 7;
    localparam int MAP_DEPTH   = 5;
    localparam int KIND_DEPTH  = 8;

    // -------------------------------------------------------------------------
    // Bit helpers
    // -------------------------------------------------------------------------

    // Index of the lowest or highest set bit, found by a tree of two-way
    // choices
    function automatic logic [5:0] lowest_index(input logic [63:0] value);
        logic [63:0] found;
        logic [5:0]  index [64];
        found = value;
        for (int i = 0; i < 64; i++) begin
            index[i] = 6'd0;
        end
        for (int width = 1; width < 64; width = width * 2) begin
            for (int i = 0; i < 64; i = i + 2 * width) begin
                if (!found[i]) begin
                    index[i] = index[i + width] | 6'(width);
                end
                found[i] = found[i] | found[i + width];
            end
        end
        return index[0];
    endfunction

    function automatic logic [5:0] highest_index(input logic [63:0] value);
        logic [63:0] found;
        logic [5:0]  index [64];
        found = value;
        for (int i = 0; i < 64; i++) begin
            index[i] = 6'd0;
        end
        for (int width = 1; width < 64; width = width * 2) begin
            for (int i = 0; i < 64; i = i + 2 * width) begin
                if (found[i + width]) begin
                    index[i] = index[i + width] | 6'(width);
                end
                found[i] = found[i] | found[i + width];
            end
        end
        return index[0];
    endfunction

    // Every bit above the lowest set bit, by a prefix OR tree
    function automatic logic [63:0] above_lowest(input logic [63:0] value);
        logic [63:0] below;
        below = value << 1;
        for (int width = 1; width < 64; width = width * 2) begin
            below = below | (below << width);
        end
        return value & below;
    endfunction

    function automatic logic at_most_one(input logic [63:0] value);
        logic [63:0] any;
        logic [63:0] many;
        any  = value;
        many = '0;
        for (int width = 1; width < 64; width = width * 2) begin
            for (int i = 0; i < 64; i = i + 2 * width) begin
                many[i] = many[i] | many[i + width] | (any[i] & any[i + width]);
                any[i]  = any[i] | any[i + width];
            end
        end
        return ~many[0];
    endfunction

    // -------------------------------------------------------------------------
    // Mask slots
    // -------------------------------------------------------------------------

    // The masks of the masked pivot rows are read in pivot order ahead of
    // the requests, wrapping to the first row after the last. Every replay
    // asks for them in exactly this order, so a request only claims the next
    // run of prefetched addresses. Slot 0 is the one being expanded. A slot
    // holds its mask without the top bit, which is sent last, so the end of
    // a mask is known from a flop.
    logic        mask_back [3];
    logic        slot_valid  [2];
    logic [63:0] slot_rest   [2];
    logic [5:0]  slot_top    [2];
    logic        slot_single [2];
    logic        row_take;
    logic        room_two;
    logic        room_three;
    logic [1:0]  slot_valid_next;
    logic [2:0]  load_next;

    logic [63:0] arrive_rest;
    logic [5:0]  arrive_top;
    logic        arrive_single;

    logic [63:0] rest_next;
    logic [5:0]  rest_index;
    logic        rest_single;

    logic        issue;
    logic        release_slot;
    logic [3:0]  entry_count;
    logic [2:0]  entry_flight;
    logic        entry_room;

    assign arrive_top    = highest_index(mask_rdata);
    assign arrive_rest   = mask_rdata & ~(64'd1 << arrive_top);
    assign arrive_single = at_most_one(mask_rdata);

    assign rest_index  = lowest_index(slot_rest[0]);
    assign rest_next   = above_lowest(slot_rest[0]);
    assign rest_single = at_most_one(slot_rest[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_room <= 1'b1;
        end else if (clear) begin
            entry_room <= 1'b1;
        end else begin
            entry_room <= (entry_count + 4'(entry_flight) + 4'(issue)) < 4'(ENTRY_DEPTH);
        end
    end
    // A slot fills only through a row taken while enabled, and only a block
    // clear ends the service, so the slot state stands for the enable here.
    assign issue        = slot_valid[0] & entry_room;
    assign release_slot = issue & slot_single[0];

    // Room for a row is taken from flops that hold the next slot load
    // compared with two and three, so the row take leaves through one mux.
    // A released slot makes room for one more row in the same cycle.
    assign row_room = release_slot ? room_three : room_two;
    assign row_take = enable & row_valid & row_room;

    always_comb begin
        slot_valid_next = {slot_valid[1], slot_valid[0]};
        if (release_slot) begin
            slot_valid_next = {slot_valid[1] & mask_back[2], slot_valid[1] | mask_back[2]};
        end else if (mask_back[2]) begin
            slot_valid_next = {slot_valid[0], 1'b1};
        end
        load_next = 3'(slot_valid_next[0]) + 3'(slot_valid_next[1])
                  + 3'(row_take) + 3'(mask_back[0]) + 3'(mask_back[1]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_two   <= 1'b1;
            room_three <= 1'b1;
        end else if (clear) begin
            room_two   <= 1'b1;
            room_three <= 1'b1;
        end else begin
            room_two   <= load_next < 3'd2;
            room_three <= load_next < 3'd3;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                mask_back[i] <= 1'b0;
            end
            slot_valid[0] <= 1'b0;
            slot_valid[1] <= 1'b0;
        end else if (clear) begin
            for (int i = 0; i < 3; i++) begin
                mask_back[i] <= 1'b0;
            end
            slot_valid[0] <= 1'b0;
            slot_valid[1] <= 1'b0;
        end else begin
            mask_back[0] <= row_take;
            mask_back[1] <= mask_back[0];
            mask_back[2] <= mask_back[1];
            if (release_slot) begin
                slot_valid[0] <= slot_valid[1] | mask_back[2];
                slot_valid[1] <= slot_valid[1] & mask_back[2];
            end else if (mask_back[2]) begin
                slot_valid[0] <= 1'b1;
                slot_valid[1] <= slot_valid[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (release_slot) begin
            if (slot_valid[1]) begin
                slot_rest[0]   <= slot_rest[1];
                slot_top[0]    <= slot_top[1];
                slot_single[0] <= slot_single[1];
            end else begin
                slot_rest[0]   <= arrive_rest;
                slot_top[0]    <= arrive_top;
                slot_single[0] <= arrive_single;
            end
        end else if (issue) begin
            slot_rest[0]   <= rest_next;
            slot_single[0] <= rest_single;
        end else if (mask_back[2] & ~slot_valid[0]) begin
            slot_rest[0]   <= arrive_rest;
            slot_top[0]    <= arrive_top;
            slot_single[0] <= arrive_single;
        end
        if (mask_back[2]) begin
            slot_rest[1]   <= arrive_rest;
            slot_top[1]    <= arrive_top;
            slot_single[1] <= arrive_single;
        end
    end

    // -------------------------------------------------------------------------
    // Dense pivot entry reads
    // -------------------------------------------------------------------------

    logic entry_last;
    logic entry_back      [3];
    logic entry_back_last [3];

    assign entry_flight = 3'(entry_read) + 3'(entry_back[0]) + 3'(entry_back[1]) + 3'(entry_back[2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_read <= 1'b0;
            for (int i = 0; i < 3; i++) begin
                entry_back[i] <= 1'b0;
            end
        end else if (clear) begin
            entry_read <= 1'b0;
            for (int i = 0; i < 3; i++) begin
                entry_back[i] <= 1'b0;
            end
        end else begin
            entry_read    <= issue;
            entry_back[0] <= entry_read;
            entry_back[1] <= entry_back[0];
            entry_back[2] <= entry_back[1];
        end
    end

    always_ff @(posedge clk) begin
        entry_index        <= slot_single[0] ? slot_top[0] : rest_index;
        entry_last         <= slot_single[0];
        entry_back_last[0] <= entry_last;
        entry_back_last[1] <= entry_back_last[0];
        entry_back_last[2] <= entry_back_last[1];
    end

    // -------------------------------------------------------------------------
    // Regeneration requests and column map reads
    // -------------------------------------------------------------------------

    logic       gen_pending;
    logic       map_back      [3];
    logic       map_back_last [3];
    logic [3:0] map_count;
    logic [2:0] map_flight;

    assign tg_req_valid = gen_pending;
    assign map_flight   = 3'(map_back[0]) + 3'(map_back[1]) + 3'(map_back[2]);
    assign column_take  = enable & column_valid & ((map_count + 4'(map_flight)) < 4'(MAP_DEPTH));

    // -------------------------------------------------------------------------
    // Requests in order of arrival
    // -------------------------------------------------------------------------

    // The kind of every open request is queued so that addresses leave in
    // request order. Prefetched mask addresses wait behind any earlier
    // regeneration request.
    logic [KIND_DEPTH-1:0] kind_queue;
    logic [2:0]            kind_head;
    logic [2:0]            kind_tail;
    logic [3:0]            kind_count;
    logic                  head_kind;
    logic                  accept;
    logic                  deliver;
    logic                  deliver_last;

    assign ax_req_ready = enable & (kind_count != 4'(KIND_DEPTH)) & (~gen_pending | tg_req_ready);
    assign accept       = ax_req_valid & ax_req_ready;
    assign head_kind    = kind_queue[kind_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_pending <= 1'b0;
            kind_head   <= '0;
            kind_tail   <= '0;
            kind_count  <= '0;
            for (int i = 0; i < 3; i++) begin
                map_back[i] <= 1'b0;
            end
        end else if (clear) begin
            gen_pending <= 1'b0;
            kind_head   <= '0;
            kind_tail   <= '0;
            kind_count  <= '0;
            for (int i = 0; i < 3; i++) begin
                map_back[i] <= 1'b0;
            end
        end else begin
            if (accept & ax_req_kind) begin
                gen_pending <= 1'b1;
            end else if (tg_req_ready) begin
                gen_pending <= 1'b0;
            end
            map_back[0] <= column_take;
            map_back[1] <= map_back[0];
            map_back[2] <= map_back[1];
            if (accept) begin
                kind_tail <= kind_tail + 3'd1;
            end
            if (deliver & deliver_last) begin
                kind_head <= kind_head + 3'd1;
            end
            kind_count <= kind_count + 4'(accept) - 4'(deliver & deliver_last);
        end
    end

    always_ff @(posedge clk) begin
        if (accept & ax_req_kind) begin
            tg_req_index <= ax_req_id;
        end
        if (accept) begin
            kind_queue[kind_tail] <= ax_req_kind;
        end
        map_back_last[0] <= column_last;
        map_back_last[1] <= map_back_last[0];
        map_back_last[2] <= map_back_last[1];
    end

    // -------------------------------------------------------------------------
    // Address queues
    // -------------------------------------------------------------------------

    logic [9:0] entry_queue [ENTRY_DEPTH];
    logic [2:0] entry_head;
    logic [2:0] entry_tail;
    logic [9:0] map_queue [MAP_DEPTH];
    logic [2:0] map_head;
    logic [2:0] map_tail;
    logic [9:0] head_word;
    logic       entry_pop;
    logic       map_pop;

    assign head_word     = head_kind ? map_queue[map_head] : entry_queue[entry_head];
    assign ax_addr_valid = (kind_count != 4'd0) & (head_kind ? (map_count != 4'd0) : (entry_count != 4'd0));
    assign ax_addr       = head_word[8:0];
    assign ax_addr_last  = head_word[9];
    assign deliver       = ax_addr_valid & ax_addr_ready;
    assign deliver_last  = head_word[9];
    assign entry_pop     = deliver & ~head_kind;
    assign map_pop       = deliver & head_kind;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_head  <= '0;
            entry_tail  <= '0;
            entry_count <= '0;
            map_head    <= '0;
            map_tail    <= '0;
            map_count   <= '0;
        end else if (clear) begin
            entry_head  <= '0;
            entry_tail  <= '0;
            entry_count <= '0;
            map_head    <= '0;
            map_tail    <= '0;
            map_count   <= '0;
        end else begin
            if (entry_back[2]) begin
                entry_tail <= (entry_tail == 3'(ENTRY_DEPTH - 1)) ? 3'd0 : entry_tail + 3'd1;
            end
            if (entry_pop) begin
                entry_head <= (entry_head == 3'(ENTRY_DEPTH - 1)) ? 3'd0 : entry_head + 3'd1;
            end
            entry_count <= entry_count + 4'(entry_back[2]) - 4'(entry_pop);
            if (map_back[2]) begin
                map_tail <= (map_tail == 3'(MAP_DEPTH - 1)) ? 3'd0 : map_tail + 3'd1;
            end
            if (map_pop) begin
                map_head <= (map_head == 3'(MAP_DEPTH - 1)) ? 3'd0 : map_head + 3'd1;
            end
            map_count <= map_count + 4'(map_back[2]) - 4'(map_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (entry_back[2]) begin
            entry_queue[entry_tail] <= {entry_back_last[2], entry_rdata};
        end
        if (map_back[2]) begin
            map_queue[map_tail] <= {map_back_last[2], map_rdata};
        end
    end

endmodule
