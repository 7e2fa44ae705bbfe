// =============================================================================
// fcd_ingress.sv    Ingress stream port and bank write path
// =============================================================================

module fcd_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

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

    localparam int DEPTH = 3;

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

    // The stream inputs go straight into flops without an enable, so only
    // port_valid, open and ready see s_axis_tvalid at the west edge.
    logic [63:0] keep_mask;
    logic [63:0] port_data;
    logic [15:0] port_user;
    logic        port_last;
    logic        port_valid;
    logic        ready;
    logic        accept;

    assign accept        = s_axis_tvalid & ready;
    assign s_axis_tready = ready;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            keep_mask[8*i +: 8] = {8{s_axis_tkeep[i]}};
        end
    end

    always_ff @(posedge clk) begin
        port_data <= s_axis_tdata & keep_mask;
        port_user <= s_axis_tuser;
        port_last <= s_axis_tlast;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= accept;
        end
    end

    // -------------------------------------------------------------------------
    // Beat buffer
    // -------------------------------------------------------------------------

    // A ring of three entries. ready is registered and the port stage adds
    // a cycle, so ready falls while two beats can still arrive, which sets
    // the depth. An entry loads whenever it is empty and the read position
    // selects the head, so a pop moves only the positions and one flag and
    // never enables the entry registers. read_slot serves the pass control
    // and read_lane the data mux. They rotate, which keeps synthesis from
    // merging them.
    logic [63:0]      entry_data [DEPTH];
    logic [15:0]      entry_user [DEPTH];
    logic [DEPTH-1:0] entry_last;
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_free;
    logic [DEPTH-1:0] valid_next;
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] read_slot;
    logic [DEPTH-1:0] read_lane;
    logic             head_valid;
    logic             head_last;
    logic [15:0]      head_user;
    logic [63:0]      head_data;
    logic [1:0]       used_next;
    logic             pop;
    logic             room;
    logic             open;
    logic             open_next;

    assign valid_next = (entry_valid & ~({DEPTH{pop}} & read_slot)) | ({DEPTH{port_valid}} & write_slot);
    assign head_valid = |(entry_valid & read_slot);
    assign head_last  = |(entry_last & read_slot);

    always_comb begin
        head_user = '0;
        head_data = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (read_slot[i]) begin
                head_user = head_user | entry_user[i];
            end
            if (read_lane[i]) begin
                head_data = head_data | entry_data[i];
            end
        end
    end

    // Room for every beat that may still come if ready stays high one more cycle
    always_comb begin
        used_next = '0;
        for (int i = 0; i < DEPTH; i++) begin
            used_next = used_next + 2'(valid_next[i]);
        end
    end

    assign room = ready ? (used_next < 2'd2) : (used_next < 2'd3);

    // The entry loads take an inverted copy of the valid flags, so the pass
    // control does not wait for the 81 load enables of each entry.
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (entry_free[i]) begin
                entry_data[i] <= port_data;
                entry_user[i] <= port_user;
                entry_last[i] <= port_last;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_free  <= '1;
            write_slot  <= DEPTH'(1);
            read_slot   <= DEPTH'(1);
            read_lane   <= DEPTH'(1);
            open        <= 1'b0;
            ready       <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            entry_free  <= ~valid_next;
            if (port_valid) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            if (pop) begin
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
                read_lane <= {read_lane[DEPTH-2:0], read_lane[DEPTH-1]};
            end
            open  <= open_next;
            ready <= flush | (open_next & room);
        end
    end

    // -------------------------------------------------------------------------
    // Pass state
    // -------------------------------------------------------------------------

    // The sequencer's start pulse also reaches the banks, so it is taken
    // into a local flop here and the pass opens one cycle later.
    logic start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= pass_start;
        end
    end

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
    logic        tap_full;
    logic [15:0] symbol_id;

    assign expected_last = (beat == beat_last) & (symbol == symbol_last);
    assign framing_bad   = head_last ^ expected_last;
    assign symbol_id     = take_tuser ? head_user : {6'd0, symbol};
    assign tap_stall     = pass_zero & first_beat & tap_full;

    // Beats are dropped whenever no pass is running, which also clears
    // leftovers from a flush or a failed pass. The tlast of a pass closes
    // the port as it is accepted, so no beat of the next pass gets in.
    assign advance = head_valid & active & ~tap_stall;
    assign pop     = head_valid & (~active | ~tap_stall);

    assign open_next = ~flush & (start | (open & ~(accept & s_axis_tlast) & ~(advance & framing_bad)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (flush) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (advance & (expected_last | framing_bad)) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_zero   <= 1'b0;
            take_tuser  <= 1'b0;
            beat_last   <= '0;
            symbol_last <= '0;
        end else if (start) begin
            pass_zero   <= (pass_index == 7'd0);
            take_tuser  <= ~id_mode;
            beat_last   <= pass_beats - 4'd1;
            symbol_last <= num_sym - 10'd1;
        end
    end

    // The position counters sit behind a clock gate, so that advance
    // enables one gate and stays out of their carry chains.
    logic count_step;
    logic count_clk;

    assign count_step = start | advance;

    fcd_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_step),
        .test_enable (scan_mode),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat       <= '0;
            first_beat <= 1'b1;
            symbol     <= '0;
            row        <= '0;
        end else if (start) begin
            beat       <= '0;
            first_beat <= 1'b1;
            symbol     <= '0;
            row        <= row_base;
        end else if (beat == beat_last) begin
            beat       <= '0;
            first_beat <= 1'b1;
            symbol     <= symbol + 10'd1;
            row        <= row + 9'd1;
        end else begin
            beat       <= beat + 4'd1;
            first_beat <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Symbol ID tap
    // -------------------------------------------------------------------------

    // Two IDs wait for the scheduler, so id_ready only moves the read
    // pointer and clears an entry. A pass start drops IDs that a failed
    // block left, so that a restarted scheduler never sees them. The full
    // flag is kept as a flop of its own because it stalls the beat buffer.
    logic [15:0] tap_id [2];
    logic [1:0]  tap_valid;
    logic [1:0]  tap_valid_next;
    logic        tap_write;
    logic        tap_write_next;
    logic        tap_read;
    logic        tap_read_next;
    logic        tap_push;
    logic        tap_pop;
    logic [31:0] crc;

    assign tap_push = advance & first_beat & pass_zero;
    assign tap_pop  = id_valid & id_ready;
    assign id_valid = tap_valid[tap_read];
    assign id_value = tap_id[tap_read];

    always_comb begin
        tap_valid_next = tap_valid;
        tap_write_next = tap_write ^ tap_push;
        tap_read_next  = tap_read ^ tap_pop;
        if (tap_push) begin
            tap_valid_next[tap_write] = 1'b1;
        end
        if (tap_pop) begin
            tap_valid_next[tap_read] = 1'b0;
        end
        if (start) begin
            tap_valid_next = '0;
            tap_write_next = 1'b0;
            tap_read_next  = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_id[0] <= '0;
            tap_id[1] <= '0;
            tap_valid <= '0;
            tap_write <= 1'b0;
            tap_read  <= 1'b0;
            tap_full  <= 1'b0;
            crc       <= '1;
        end else begin
            if (tap_push) begin
                tap_id[tap_write] <= symbol_id;
            end
            tap_valid <= tap_valid_next;
            tap_write <= tap_write_next;
            tap_read  <= tap_read_next;
            tap_full  <= tap_valid_next[tap_write_next];

            if (start) begin
                crc <= '1;
            end else if (advance & first_beat) begin
                crc <= crc_step(crc, symbol_id);
            end
        end
    end

    assign id_crc = ~crc;

    // -------------------------------------------------------------------------
    // Bank write
    // -------------------------------------------------------------------------

    // The beat crosses to the banks in one hop and is registered again
    // beside them. The pass end takes two stages, so it still comes with
    // that second register.
    logic stage1_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_done   <= 1'b0;
            framing_error <= 1'b0;
            in_wr_valid   <= 1'b0;
            pass_done     <= 1'b0;
        end else begin
            stage1_done   <= advance & expected_last & ~framing_bad;
            framing_error <= advance & framing_bad;
            in_wr_valid   <= advance;
            pass_done     <= stage1_done;
        end
    end

    // The bus registers load in every cycle and count only with in_wr_valid
    always_ff @(posedge clk) begin
        in_wr_slice <= beat;
        in_wr_row   <= row;
        in_wr_data  <= head_data;
    end

endmodule
