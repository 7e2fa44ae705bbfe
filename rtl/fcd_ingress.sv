// =============================================================================
// fcd_ingress.sv    Ingress stream port and bank write path
// =============================================================================

module fcd_ingress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic [15:0] s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    input  logic        pass_start,
    input  logic [6:0]  pass_index,
    input  logic [3:0]  pass_beats,
    input  logic [9:0]  num_sym,
    input  logic [8:0]  row_base,
    input  logic        id_mode,
    input  logic        flush,
    output logic        pass_done,
    output logic        framing_error,
    output logic [31:0] id_crc,

    output logic        id_valid,
    input  logic        id_ready,
    output logic [15:0] id_value,

    output logic        in_wr_valid,
    output logic [3:0]  in_wr_slice,
    output logic [8:0]  in_wr_row,
    output logic [63:0] in_wr_data
);

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] data);
        logic [31:0] value;
        value = crc ^ {16'd0, data};
        for (int i = 0; i < 16; i++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        end
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Port registers
    // -------------------------------------------------------------------------

    // Two entries behind a registered tready, so a beat sent in the cycle
    // that tready falls still has a place.
    logic [63:0] entry_data [2];
    logic [7:0]  entry_keep [2];
    logic [15:0] entry_user [2];
    logic [1:0]  entry_last;
    logic [1:0]  entry_valid;
    logic        ready;
    logic        accept;
    logic        pop;
    logic        shift;
    logic        load_first;
    logic        load_second;
    logic        second_next;
    logic        open;
    logic        open_next;

    assign accept        = s_axis_tvalid & ready;
    assign s_axis_tready = ready;
    assign shift         = pop & entry_valid[1];
    assign load_first    = accept & (pop | ~entry_valid[0]);
    assign load_second   = accept & (entry_valid[1] | (entry_valid[0] & ~pop));
    assign second_next   = load_second | (entry_valid[1] & ~pop);

    always_ff @(posedge clk) begin
        if (shift) begin
            entry_data[0] <= entry_data[1];
            entry_keep[0] <= entry_keep[1];
            entry_user[0] <= entry_user[1];
        end else if (load_first) begin
            entry_data[0] <= s_axis_tdata;
            entry_keep[0] <= s_axis_tkeep;
            entry_user[0] <= s_axis_tuser;
        end

        if (load_second) begin
            entry_data[1] <= s_axis_tdata;
            entry_keep[1] <= s_axis_tkeep;
            entry_user[1] <= s_axis_tuser;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_last  <= '0;
            ready       <= 1'b0;
        end else begin
            if (shift) begin
                entry_last[0] <= entry_last[1];
            end else if (load_first) begin
                entry_last[0] <= s_axis_tlast;
            end
            if (load_second) begin
                entry_last[1] <= s_axis_tlast;
            end

            entry_valid[0] <= accept | entry_valid[1] | (entry_valid[0] & ~pop);
            entry_valid[1] <= second_next;

            ready <= flush | (open_next & ~second_next);
        end
    end

    // -------------------------------------------------------------------------
    // Pass state
    // -------------------------------------------------------------------------

    logic        active;
    logic        pass_zero;
    logic        take_tuser;
    logic [3:0]  beat_last;
    logic [9:0]  symbol_last;
    logic [3:0]  beat;
    logic [9:0]  symbol;
    logic [8:0]  row;
    logic        advance;
    logic        first_beat;
    logic        expected_last;
    logic        framing_bad;
    logic        tap_stall;
    logic [15:0] symbol_id;

    assign first_beat    = (beat == 4'd0);
    assign expected_last = (beat == beat_last) & (symbol == symbol_last);
    assign framing_bad   = entry_last[0] ^ expected_last;
    assign symbol_id     = take_tuser ? entry_user[0] : {6'd0, symbol};
    assign tap_stall     = pass_zero & first_beat & id_valid & ~id_ready;

    // Beats are dropped whenever no pass is running, which also clears
    // leftovers from a flush or a failed pass.
    assign advance = entry_valid[0] & active & ~tap_stall;
    assign pop     = entry_valid[0] & (~active | ~tap_stall);

    assign open_next = ~flush & (pass_start | (open & ~(accept & s_axis_tlast) & ~(advance & framing_bad)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open   <= 1'b0;
            active <= 1'b0;
        end else begin
            open <= open_next;
            if (flush) begin
                active <= 1'b0;
            end else if (pass_start) begin
                active <= 1'b1;
            end else if (advance & (expected_last | framing_bad)) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_zero   <= 1'b0;
            take_tuser  <= 1'b0;
            beat_last   <= '0;
            symbol_last <= '0;
            beat        <= '0;
            symbol      <= '0;
            row         <= '0;
        end else if (pass_start) begin
            pass_zero   <= (pass_index == 7'd0);
            take_tuser  <= ~id_mode;
            beat_last   <= pass_beats - 4'd1;
            symbol_last <= num_sym - 10'd1;
            beat        <= '0;
            symbol      <= '0;
            row         <= row_base;
        end else if (advance) begin
            if (beat == beat_last) begin
                beat   <= '0;
                symbol <= symbol + 10'd1;
                row    <= row + 9'd1;
            end else begin
                beat <= beat + 4'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Symbol ID tap
    // -------------------------------------------------------------------------

    logic [31:0] crc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            id_valid <= 1'b0;
            id_value <= '0;
            crc      <= '1;
        end else begin
            if (advance & first_beat & pass_zero) begin
                id_valid <= 1'b1;
                id_value <= symbol_id;
            end else if (id_ready) begin
                id_valid <= 1'b0;
            end

            if (pass_start) begin
                crc <= '1;
            end else if (advance & first_beat) begin
                crc <= crc_step(crc, symbol_id);
            end
        end
    end

    assign id_crc = ~crc;

    // -------------------------------------------------------------------------
    // Pipeline east
    // -------------------------------------------------------------------------

    logic [63:0] keep_mask;
    logic        stage1_valid;
    logic        stage1_done;
    logic [3:0]  stage1_slice;
    logic [8:0]  stage1_row;
    logic [63:0] stage1_data;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            keep_mask[8*i +: 8] = {8{entry_keep[0][i]}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid  <= 1'b0;
            stage1_done   <= 1'b0;
            framing_error <= 1'b0;
            in_wr_valid   <= 1'b0;
            pass_done     <= 1'b0;
        end else begin
            stage1_valid  <= advance;
            stage1_done   <= advance & expected_last & ~framing_bad;
            framing_error <= advance & framing_bad;
            in_wr_valid   <= stage1_valid;
            pass_done     <= stage1_done;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage1_slice <= beat;
            stage1_row   <= row;
            stage1_data  <= entry_data[0] & keep_mask;
        end
        if (stage1_valid) begin
            in_wr_slice <= stage1_slice;
            in_wr_row   <= stage1_row;
            in_wr_data  <= stage1_data;
        end
    end

endmodule
