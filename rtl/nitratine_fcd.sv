// =============================================================================
// nitratine_fcd.sv    Fountain-code decoder and repair encoder top
// =============================================================================

module nitratine_fcd #(
    parameter int NUM_BANKS = 8
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_fab,
    input  logic        rst_fab_n,

    // Ingress stream
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic [15:0] s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // Egress stream
    output logic [63:0] m_axis_tdata,
    output logic [7:0]  m_axis_tkeep,
    output logic [15:0] m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    // AHB-Lite slave and interrupt
    input  logic        ahb_hsel,
    input  logic [7:0]  ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        irq,

    // Test
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Scan insertion connects the chains
    assign scan_out = 9'd0;

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    logic rst_n;

    fcd_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_n)
    );

    // -------------------------------------------------------------------------
    // Registers and crossing
    // -------------------------------------------------------------------------

    logic        cmd_issue;
    logic        cmd_flush;
    logic        cmd_done;
    logic        cmd_ok;
    logic        reg_mode;
    logic [8:0]  reg_k;
    logic [9:0]  reg_num_rx;
    logic [7:0]  reg_sym_beats;
    logic [15:0] reg_repair_first;
    logic [9:0]  reg_repair_count;
    logic [6:0]  reg_limit;
    logic        core_in_reset;
    logic        core_busy;
    logic        core_error;
    logic        core_paused;
    logic        core_flushing;
    logic [3:0]  result_error_code;
    logic [6:0]  result_inact_count;
    logic [10:0] result_sched_words;
    logic [31:0] result_op_trace;
    logic [31:0] result_block_cycles;

    logic        cmd_start;
    logic        cmd_flush_done;
    logic        cmd_reply;
    logic        cmd_accepted;
    logic        cmd_mode;
    logic [8:0]  cmd_k;
    logic [9:0]  cmd_num_rx;
    logic [7:0]  cmd_sym_beats;
    logic [15:0] cmd_repair_first;
    logic [9:0]  cmd_repair_count;
    logic [6:0]  cmd_limit;
    logic        busy;
    logic        error;
    logic        paused;
    logic        flushing;
    logic [3:0]  error_code;
    logic [6:0]  block_inact_count;
    logic [10:0] block_sched_words;
    logic [31:0] block_op_trace;
    logic [31:0] block_cycles;

    fcd_reg_ahb u_reg_ahb (
        .clk_fab             (clk_fab),
        .rst_fab_n           (rst_fab_n),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .irq                 (irq),
        .cmd_issue           (cmd_issue),
        .cmd_flush           (cmd_flush),
        .cmd_done            (cmd_done),
        .cmd_ok              (cmd_ok),
        .reg_mode            (reg_mode),
        .reg_k               (reg_k),
        .reg_num_rx          (reg_num_rx),
        .reg_sym_beats       (reg_sym_beats),
        .reg_repair_first    (reg_repair_first),
        .reg_repair_count    (reg_repair_count),
        .reg_limit           (reg_limit),
        .core_in_reset       (core_in_reset),
        .core_busy           (core_busy),
        .core_error          (core_error),
        .core_paused         (core_paused),
        .core_flushing       (core_flushing),
        .result_error_code   (result_error_code),
        .result_inact_count  (result_inact_count),
        .result_sched_words  (result_sched_words),
        .result_op_trace     (result_op_trace),
        .result_block_cycles (result_block_cycles)
    );

    fcd_cdc u_cdc (
        .clk_fab             (clk_fab),
        .rst_fab_n           (rst_fab_n),
        .clk_core            (clk_core),
        .rst_core_n          (rst_n),
        .scan_mode           (scan_mode),
        .cmd_issue           (cmd_issue),
        .cmd_flush           (cmd_flush),
        .cmd_done            (cmd_done),
        .cmd_ok              (cmd_ok),
        .reg_mode            (reg_mode),
        .reg_k               (reg_k),
        .reg_num_rx          (reg_num_rx),
        .reg_sym_beats       (reg_sym_beats),
        .reg_repair_first    (reg_repair_first),
        .reg_repair_count    (reg_repair_count),
        .reg_limit           (reg_limit),
        .core_in_reset       (core_in_reset),
        .core_busy           (core_busy),
        .core_error          (core_error),
        .core_paused         (core_paused),
        .core_flushing       (core_flushing),
        .result_error_code   (result_error_code),
        .result_inact_count  (result_inact_count),
        .result_sched_words  (result_sched_words),
        .result_op_trace     (result_op_trace),
        .result_block_cycles (result_block_cycles),
        .cmd_start           (cmd_start),
        .cmd_flush_done      (cmd_flush_done),
        .cmd_reply           (cmd_reply),
        .cmd_accepted        (cmd_accepted),
        .cmd_mode            (cmd_mode),
        .cmd_k               (cmd_k),
        .cmd_num_rx          (cmd_num_rx),
        .cmd_sym_beats       (cmd_sym_beats),
        .cmd_repair_first    (cmd_repair_first),
        .cmd_repair_count    (cmd_repair_count),
        .cmd_limit           (cmd_limit),
        .busy                (busy),
        .error               (error),
        .paused              (paused),
        .flushing            (flushing),
        .error_code          (error_code),
        .inact_count         (block_inact_count),
        .sched_words         (block_sched_words),
        .op_trace            (block_op_trace),
        .block_cycles        (block_cycles)
    );

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    logic        cfg_mode;
    logic [8:0]  cfg_k;
    logic [9:0]  cfg_num_rx;
    logic [6:0]  cfg_limit;
    logic [5:0]  s_rows;
    logic [5:0]  h_rows;
    logic [8:0]  l_cols;

    logic        sched_start;
    logic        sched_done;
    logic        sched_error;
    logic [3:0]  sched_error_code;
    logic [6:0]  inact_count;
    logic [10:0] sched_words;

    logic        pass_start;
    logic [6:0]  pass_index;
    logic [3:0]  pass_beats;
    logic [9:0]  num_sym;
    logic [8:0]  row_base;
    logic        id_mode;
    logic        flush;
    logic        pass_done;
    logic        framing_error;
    logic [31:0] id_crc;

    logic        zero_start;
    logic [8:0]  zero_rows;
    logic        zero_done;
    logic        replay_start;
    logic        replay_done;
    logic [31:0] op_trace;
    logic        regen_start;
    logic [15:0] regen_first_id;
    logic [9:0]  regen_count;
    logic [3:0]  regen_beats;
    logic        regen_done;

    logic        egress_idle;

    fcd_ctrl #(
        .NUM_BANKS (NUM_BANKS)
    ) u_ctrl (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_mode          (scan_mode),
        .cmd_start          (cmd_start),
        .cmd_flush_done     (cmd_flush_done),
        .cmd_reply          (cmd_reply),
        .cmd_accepted       (cmd_accepted),
        .cmd_mode           (cmd_mode),
        .cmd_k              (cmd_k),
        .cmd_num_rx         (cmd_num_rx),
        .cmd_sym_beats      (cmd_sym_beats),
        .cmd_repair_first   (cmd_repair_first),
        .cmd_repair_count   (cmd_repair_count),
        .cmd_limit          (cmd_limit),
        .busy               (busy),
        .error              (error),
        .paused             (paused),
        .flushing           (flushing),
        .error_code         (error_code),
        .result_inact_count (block_inact_count),
        .result_sched_words (block_sched_words),
        .result_op_trace    (block_op_trace),
        .block_cycles       (block_cycles),
        .cfg_mode           (cfg_mode),
        .cfg_k              (cfg_k),
        .cfg_num_rx         (cfg_num_rx),
        .cfg_limit          (cfg_limit),
        .s_rows             (s_rows),
        .h_rows             (h_rows),
        .sched_start        (sched_start),
        .sched_done         (sched_done),
        .sched_error        (sched_error),
        .sched_error_code   (sched_error_code),
        .inact_count        (inact_count),
        .sched_words        (sched_words),
        .pass_start         (pass_start),
        .pass_index         (pass_index),
        .pass_beats         (pass_beats),
        .num_sym            (num_sym),
        .row_base           (row_base),
        .id_mode            (id_mode),
        .flush              (flush),
        .pass_done          (pass_done),
        .framing_error      (framing_error),
        .id_crc             (id_crc),
        .zero_start         (zero_start),
        .zero_rows          (zero_rows),
        .zero_done          (zero_done),
        .replay_start       (replay_start),
        .replay_done        (replay_done),
        .op_trace           (op_trace),
        .regen_start        (regen_start),
        .regen_first_id     (regen_first_id),
        .regen_count        (regen_count),
        .regen_beats        (regen_beats),
        .regen_done         (regen_done),
        .egress_idle        (egress_idle)
    );

    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------

    logic        id_valid;
    logic        id_ready;
    logic [15:0] id_value;
    logic        in_wr_valid;
    logic [3:0]  in_wr_slice;
    logic [8:0]  in_wr_row;
    logic [63:0] in_wr_data;

    fcd_ingress u_ingress (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .pass_start    (pass_start),
        .pass_index    (pass_index),
        .pass_beats    (pass_beats),
        .num_sym       (num_sym),
        .row_base      (row_base),
        .id_mode       (id_mode),
        .flush         (flush),
        .pass_done     (pass_done),
        .framing_error (framing_error),
        .id_crc        (id_crc),
        .id_valid      (id_valid),
        .id_ready      (id_ready),
        .id_value      (id_value),
        .in_wr_valid   (in_wr_valid),
        .in_wr_slice   (in_wr_slice),
        .in_wr_row     (in_wr_row),
        .in_wr_data    (in_wr_data)
    );

    // -------------------------------------------------------------------------
    // Tuple generator
    // -------------------------------------------------------------------------

    logic        tg_req_valid;
    logic        tg_req_ready;
    logic [1:0]  tg_req_kind;
    logic [15:0] tg_req_index;
    logic        tg_col_valid;
    logic        tg_col_ready;
    logic [8:0]  tg_col;
    logic        tg_col_last;

    fcd_tuple_gen u_tuple_gen (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .tg_req_valid (tg_req_valid),
        .tg_req_ready (tg_req_ready),
        .tg_req_kind  (tg_req_kind),
        .tg_req_index (tg_req_index),
        .tg_col_valid (tg_col_valid),
        .tg_col_ready (tg_col_ready),
        .tg_col       (tg_col),
        .tg_col_last  (tg_col_last),
        .tg_k         (cfg_k),
        .tg_s_rows    (s_rows),
        .tg_h_rows    (h_rows),
        .tg_l_cols    (l_cols)
    );

    // -------------------------------------------------------------------------
    // Scheduler and dense solver
    // -------------------------------------------------------------------------

    logic        ax_req_valid;
    logic        ax_req_ready;
    logic        ax_req_kind;
    logic [8:0]  ax_req_row;
    logic [15:0] ax_req_id;
    logic        ax_addr_valid;
    logic        ax_addr_ready;
    logic [8:0]  ax_addr;
    logic        ax_addr_last;
    logic        sw_valid;
    logic [9:0]  sw_addr;
    logic [63:0] sw_data;

    fcd_peel_sched u_peel_sched (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .cfg_mode         (cfg_mode),
        .cfg_k            (cfg_k),
        .cfg_num_rx       (cfg_num_rx),
        .s_rows           (s_rows),
        .h_rows           (h_rows),
        .l_cols           (l_cols),
        .sched_start      (sched_start),
        .sched_done       (sched_done),
        .sched_error      (sched_error),
        .sched_error_code (sched_error_code),
        .inact_count      (inact_count),
        .sched_words      (sched_words),
        .id_valid         (id_valid),
        .id_ready         (id_ready),
        .id_value         (id_value),
        .tg_req_valid     (tg_req_valid),
        .tg_req_ready     (tg_req_ready),
        .tg_req_kind      (tg_req_kind),
        .tg_req_index     (tg_req_index),
        .tg_col_valid     (tg_col_valid),
        .tg_col_ready     (tg_col_ready),
        .tg_col           (tg_col),
        .tg_col_last      (tg_col_last),
        .ax_req_valid     (ax_req_valid),
        .ax_req_ready     (ax_req_ready),
        .ax_req_kind      (ax_req_kind),
        .ax_req_row       (ax_req_row),
        .ax_req_id        (ax_req_id),
        .ax_addr_valid    (ax_addr_valid),
        .ax_addr_ready    (ax_addr_ready),
        .ax_addr          (ax_addr),
        .ax_addr_last     (ax_addr_last),
        .sw_valid         (sw_valid),
        .sw_addr          (sw_addr),
        .sw_data          (sw_data)
    );

    // -------------------------------------------------------------------------
    // Symbol engine and egress
    // -------------------------------------------------------------------------

    logic        eg_valid;
    logic        eg_ready;
    logic [63:0] eg_data;
    logic [15:0] eg_id;
    logic        eg_last;

    fcd_sym_engine #(
        .NUM_BANKS (NUM_BANKS)
    ) u_sym_engine (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .sw_valid       (sw_valid),
        .sw_addr        (sw_addr),
        .sw_data        (sw_data),
        .in_wr_valid    (in_wr_valid),
        .in_wr_slice    (in_wr_slice),
        .in_wr_row      (in_wr_row),
        .in_wr_data     (in_wr_data),
        .zero_start     (zero_start),
        .zero_rows      (zero_rows),
        .zero_done      (zero_done),
        .replay_start   (replay_start),
        .replay_done    (replay_done),
        .op_trace       (op_trace),
        .regen_start    (regen_start),
        .regen_first_id (regen_first_id),
        .regen_count    (regen_count),
        .regen_beats    (regen_beats),
        .regen_done     (regen_done),
        .ax_req_valid   (ax_req_valid),
        .ax_req_ready   (ax_req_ready),
        .ax_req_kind    (ax_req_kind),
        .ax_req_row     (ax_req_row),
        .ax_req_id      (ax_req_id),
        .ax_addr_valid  (ax_addr_valid),
        .ax_addr_ready  (ax_addr_ready),
        .ax_addr        (ax_addr),
        .ax_addr_last   (ax_addr_last),
        .eg_valid       (eg_valid),
        .eg_ready       (eg_ready),
        .eg_data        (eg_data),
        .eg_id          (eg_id),
        .eg_last        (eg_last)
    );

    fcd_egress u_egress (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .eg_valid      (eg_valid),
        .eg_ready      (eg_ready),
        .eg_data       (eg_data),
        .eg_id         (eg_id),
        .eg_last       (eg_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .egress_idle   (egress_idle)
    );

endmodule
