// =============================================================================
// nitratine_fcd_tb.sv    Self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module nitratine_fcd_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int NUM_SLICES = 4;
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_PASSES = 32;
  localparam int K_MAX      = 320;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h04;
  localparam logic [7:0] REG_CMD          = 8'h08;
  localparam logic [7:0] REG_STATUS       = 8'h0C;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h10;
  localparam logic [7:0] REG_K            = 8'h14;
  localparam logic [7:0] REG_NUM_RX       = 8'h18;
  localparam logic [7:0] REG_SYM_BEATS    = 8'h1C;
  localparam logic [7:0] REG_REPAIR_FIRST = 8'h20;
  localparam logic [7:0] REG_REPAIR_COUNT = 8'h24;
  localparam logic [7:0] REG_INACT_COUNT  = 8'h28;
  localparam logic [7:0] REG_SCHED_WORDS  = 8'h2C;
  localparam logic [7:0] REG_OP_TRACE     = 8'h30;
  localparam logic [7:0] REG_BLOCK_CYCLES = 8'h34;
  localparam logic [7:0] REG_LAST         = 8'h34;

  localparam logic [31:0] ID_VALUE       = 32'h4E46_0100;
  localparam logic [31:0] CTRL_WRITABLE  = 32'h0000_7F07;
  localparam logic [31:0] CMD_START      = 32'h1;
  localparam logic [31:0] CMD_FLUSH_DONE = 32'h2;

  localparam int ST_BUSY          = 0;
  localparam int ST_ERROR         = 1;
  localparam int ST_PAUSED        = 2;
  localparam int ST_FLUSHING      = 3;
  localparam int ST_CORE_IN_RESET = 4;

  localparam int ERR_FRAMING     = 2;
  localparam int ERR_ID_MISMATCH = 3;
  localparam int ERR_INACT_LIMIT = 4;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;
  localparam int RESP_NONE  = 3;

  localparam int AHB_WAIT_LIMIT = 2000;
  localparam int MAX_XFERS      = 40;

  // Timing of the throughput block on the frozen RTL, as run bench-0927
  // measured it. The workload run fails on any change of the core's timing,
  // so a change that keeps every beat right but moves a stall is still seen.
  localparam longint FROZEN_DECODE_CYCLES = 55006;
  localparam longint FROZEN_PASS0_INGRESS = 1669;
  localparam longint FROZEN_PASS0_SOLVE   = 9118;
  localparam longint FROZEN_PASS_INGRESS  = 1343;
  localparam longint FROZEN_PASS_SOLVE    = 3323;
  localparam longint FROZEN_PASS_EGRESS   = 1442;

  // The same for workload_slowest, the slowest block of the model survey,
  // as run bench-2114 measured it
  localparam longint FROZEN_SLOWEST_CYCLES        = 61875;
  localparam longint FROZEN_SLOWEST_PASS0_INGRESS = 1669;
  localparam longint FROZEN_SLOWEST_PASS0_SOLVE   = 10821;
  localparam longint FROZEN_SLOWEST_PASS_INGRESS  = 1343;
  localparam longint FROZEN_SLOWEST_PASS_SOLVE    = 4061;
  localparam longint FROZEN_SLOWEST_PASS_EGRESS   = 1442;

  // First ten ingress beats of decode_flag_link at the full rate after the
  // tuple generator drains an adjacency overflow, in cycles from the first
  // beat, on the frozen RTL (run bench-0853)
  localparam int FROZEN_DRAIN_BEATS = 10;
  localparam int FROZEN_DRAIN_ACCEPT [FROZEN_DRAIN_BEATS] = '{0, 1, 2, 3, 4, 23, 24, 25, 27, 33};

  // ===========================================================================
  // Run options
  // ===========================================================================

  string  test_name      = "workload";
  int     seed           = 1;
  int     sweep_first    = 0;
  int     sweep_last     = 320;
  real    core_period    = 8.474;
  real    fab_period     = 13.333;
  real    sweep_fab      = 0.0;
  real    core_phase     = 0.0;
  real    fab_phase      = 0.0;
  real    reset_min_ns   = 55.0;
  real    watchdog_ns    = 5_000_000.0;
  bit     checks_on      = 1'b0;
  string  case_folder    = "tests/cases/";
  string  single_case    = "";

  // ===========================================================================
  // Clocks, resets and DUT
  // ===========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_fab    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n  = 1'b1;

  logic [63:0] s_axis_tdata  = '0;
  logic [7:0]  s_axis_tkeep  = 8'hFF;
  logic [15:0] s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic        ahb_hsel   = 1'b0;
  logic [7:0]  ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [8:0]  scan_in   = '0;
  logic [8:0]  scan_out;

  wire         ahb_hready = ahb_hreadyout;

  nitratine_fcd dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  task automatic run_core_clock();
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_fab_clock();
    #(fab_phase);
    forever begin
      #(fab_period / 2.0);
      clk_fab = ~clk_fab;
    end
  endtask

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Each driver draws from its own state, so that a change in one test's
  // sequence leaves the stream timing of the others as it was.
  logic [63:0] test_random    = 64'h0123_4567_89AB_CDEF;
  logic [63:0] ingress_random = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] egress_random  = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] draw;
    draw = next_random(test_random);
    return low + int'(draw % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    logic [31:0] draw;
    draw = next_random(test_random);
    return real'(draw % 1000) / 1000.0;
  endfunction

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int    blocks_passed = 0;
  string stage         = "power-up";

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s at %s", test_name, message, now_text());
    failed = 1'b1;
    $finish;
  endtask

  task automatic note(input string message);
    if (!failed) $display("%s  %s", now_text(), message);
  endtask

  // ===========================================================================
  // Test vectors
  // ===========================================================================

  string       case_name = "";
  logic [31:0] case_cfg [0:15];
  logic [83:0] case_in  [0:MAX_BEATS-1];
  logic [83:0] case_out [0:MAX_BEATS-1];
  logic [83:0] base_in  [0:MAX_BEATS-1];
  logic [83:0] base_out [0:MAX_BEATS-1];

  int          cfg_mode;
  int          cfg_k;
  int          cfg_num_rx;
  int          cfg_sym_beats;
  int          cfg_repair_first;
  int          cfg_repair_count;
  int          exp_error;
  int          exp_inact;
  int          exp_sched_words;
  logic [31:0] exp_op_trace;
  int          in_beats;
  int          out_beats;
  int          s_rows;
  int          h_rows;
  int          estimate;
  int          passes;
  int          rx_symbols;
  int          tx_symbols;
  int          pass_in_end   [0:MAX_PASSES-1];
  int          pass_out_start[0:MAX_PASSES-1];

  // Data shaping (same IDs, other data): every bit position of a symbol is
  // its own GF(2) system with the same matrix, so rotating or masking all
  // ingress beats alike rotates or masks the expected egress beats alike.
  int          data_rotate = 0;
  bit          data_zero   = 1'b0;
  logic [7:0]  data_keep   = 8'hFF;

  initial begin
    for (int i = 0; i < 16; i++) case_cfg[i] = '0;
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_in_end[p]    = 0;
      pass_out_start[p] = 0;
    end
  end

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    if (amount == 0) return value;
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) mask[i*8 +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic [63:0] shaped(input logic [63:0] value);
    if (data_zero) return 64'd0;
    return rotate_left(value, data_rotate);
  endfunction

  task automatic load_case(input string name);
    int nb;
    for (int i = 0; i < 16; i++) case_cfg[i] = '0;
    $readmemh({case_folder, name, ".cfg.hex"}, case_cfg);
    case_name        = name;
    cfg_mode         = int'(case_cfg[0]);
    cfg_k            = int'(case_cfg[1]);
    cfg_num_rx       = int'(case_cfg[2]);
    cfg_sym_beats    = int'(case_cfg[3]);
    cfg_repair_first = int'(case_cfg[4]);
    cfg_repair_count = int'(case_cfg[5]);
    exp_error        = int'(case_cfg[6]);
    exp_inact        = int'(case_cfg[7]);
    exp_sched_words  = int'(case_cfg[8]);
    exp_op_trace     = case_cfg[9];
    in_beats         = int'(case_cfg[10]);
    out_beats        = int'(case_cfg[11]);
    s_rows           = int'(case_cfg[12]);
    h_rows           = int'(case_cfg[13]);
    estimate         = int'(case_cfg[14]);
    passes           = int'(case_cfg[15]);
    if (cfg_k == 0 || cfg_sym_beats == 0)
      fail($sformatf("case %s: configuration file missing or empty", name));
    if (in_beats > MAX_BEATS || out_beats > MAX_BEATS || passes > MAX_PASSES)
      fail($sformatf("case %s: %0d ingress or %0d egress beats exceed the bench arrays", name, in_beats, out_beats));
    $readmemh({case_folder, name, ".in.hex"}, case_in, 0, in_beats - 1);
    if (out_beats > 0)
      $readmemh({case_folder, name, ".out.hex"}, case_out, 0, out_beats - 1);

    rx_symbols = (cfg_mode == 1) ? cfg_k : cfg_num_rx;
    tx_symbols = (cfg_mode == 1) ? cfg_repair_count : cfg_k;
    if (passes != (cfg_sym_beats + NUM_SLICES - 1) / NUM_SLICES)
      fail($sformatf("case %s: pass count %0d does not match SYM_BEATS %0d", name, passes, cfg_sym_beats));
    for (int p = 0; p < passes; p++) begin
      nb = cfg_sym_beats - p * NUM_SLICES;
      if (nb > NUM_SLICES) nb = NUM_SLICES;
      pass_in_end[p]    = (p == 0) ? rx_symbols * nb : pass_in_end[p-1] + rx_symbols * nb;
      pass_out_start[p] = (p == 0) ? 0 : pass_out_start[p-1] + tx_symbols * NUM_SLICES;
    end
    if (exp_error == 0 && (in_beats != rx_symbols * cfg_sym_beats || out_beats != tx_symbols * cfg_sym_beats))
      fail($sformatf("case %s: beat counts %0d/%0d do not match the configuration", name, in_beats, out_beats));
  endtask

  // Longer symbols from a one-pass case: pass p carries the case's own
  // beats, rotated by 7p bits. Every slice is its own system, so the
  // expected beats rotate alike, and the IDs, schedule and trace stay.
  task automatic expand_case(input int sym_beats);
    logic [83:0] beat;
    int          base_beats;
    int          nb;
    int          in_index  = 0;
    int          out_index = 0;

    base_beats = cfg_sym_beats;
    if (passes != 1 || base_beats != NUM_SLICES)
      fail($sformatf("case %s cannot be expanded: %0d passes of %0d beats", case_name, passes, base_beats));
    if (rx_symbols * sym_beats > MAX_BEATS || tx_symbols * sym_beats > MAX_BEATS)
      fail($sformatf("case %s expanded to %0d beats exceeds the bench arrays", case_name, sym_beats));
    for (int i = 0; i < rx_symbols * base_beats; i++) base_in[i] = case_in[i];
    for (int i = 0; i < tx_symbols * base_beats; i++) base_out[i] = case_out[i];

    passes = (sym_beats + NUM_SLICES - 1) / NUM_SLICES;
    for (int p = 0; p < passes; p++) begin
      nb = sym_beats - p * NUM_SLICES;
      if (nb > NUM_SLICES) nb = NUM_SLICES;
      for (int n = 0; n < rx_symbols; n++)
        for (int j = 0; j < nb; j++) begin
          beat = base_in[n * base_beats + j];
          case_in[in_index] = {3'b0, n == rx_symbols - 1 && j == nb - 1, beat[79:64], rotate_left(beat[63:0], (7 * p) % 64)};
          in_index++;
        end
      for (int x = 0; x < tx_symbols; x++)
        for (int j = 0; j < nb; j++) begin
          beat = base_out[x * base_beats + j];
          case_out[out_index] = {3'b0, x == tx_symbols - 1 && j == nb - 1, beat[79:64], rotate_left(beat[63:0], (7 * p) % 64)};
          out_index++;
        end
      pass_in_end[p]    = in_index;
      pass_out_start[p] = (p == 0) ? 0 : pass_out_start[p-1] + tx_symbols * NUM_SLICES;
    end
    cfg_sym_beats = sym_beats;
    in_beats      = in_index;
    out_beats     = out_index;
    estimate      = estimate * passes;
    case_name     = $sformatf("%s x%0d", case_name, sym_beats);
  endtask

  // Errors in a later pass of an expanded case. The egress of the passes
  // before it is expected in full and nothing after it.
  localparam int INJECT_TLAST_MISSING = 0;
  localparam int INJECT_TLAST_EARLY   = 1;
  localparam int INJECT_ID_SWAP       = 2;

  task automatic inject_error(input int kind, input int pass);
    int          first;
    int          nb;
    logic [15:0] id0;
    logic [15:0] id1;

    first = (pass == 0) ? 0 : pass_in_end[pass-1];
    nb    = (pass_in_end[pass] - first) / rx_symbols;
    case (kind)
      INJECT_TLAST_MISSING: begin
        case_in[pass_in_end[pass] - 1][80] = 1'b0;
        exp_error = ERR_FRAMING;
      end
      INJECT_TLAST_EARLY: begin
        case_in[first + nb * (rx_symbols / 2) + nb - 1][80] = 1'b1;
        exp_error = ERR_FRAMING;
      end
      default: begin
        id0 = case_in[first][79:64];
        id1 = case_in[first + nb][79:64];
        for (int j = 0; j < nb; j++) begin
          case_in[first + j][79:64]      = id1;
          case_in[first + nb + j][79:64] = id0;
        end
        exp_error = ERR_ID_MISMATCH;
      end
    endcase
    out_beats = pass_out_start[pass];
    case_name = $sformatf("%s error %0d in pass %0d", case_name, kind, pass);
  endtask

  // Encode at every K: one file set holds the configuration words and the
  // two egress beats of each K, and the 320 source beats that block K sends
  // the first K of.
  logic [31:0] sweep_cfg [0:16*K_MAX-1];
  logic [83:0] sweep_in  [0:K_MAX-1];
  logic [83:0] sweep_out [0:2*K_MAX-1];
  bit          sweep_loaded = 1'b0;

  task automatic load_sweep(input int k);
    logic [83:0] beat;
    if (!sweep_loaded) begin
      for (int i = 0; i < 16 * K_MAX; i++) sweep_cfg[i] = '0;
      $readmemh("tests/cases/encode_sweep.cfg.hex", sweep_cfg);
      $readmemh("tests/cases/encode_sweep.in.hex", sweep_in);
      $readmemh("tests/cases/encode_sweep.out.hex", sweep_out);
      sweep_loaded = 1'b1;
    end
    for (int i = 0; i < 16; i++) case_cfg[i] = sweep_cfg[16 * (k - 1) + i];
    if (int'(case_cfg[1]) != k || case_cfg[0] != 32'd1 || int'(case_cfg[11]) != 2 || int'(case_cfg[15]) != 1)
      fail($sformatf("encode_sweep: configuration of K = %0d reads K %0d mode %0d", k, case_cfg[1], case_cfg[0]));
    case_name        = $sformatf("encode_sweep K %0d", k);
    cfg_mode         = 1;
    cfg_k            = k;
    cfg_num_rx       = int'(case_cfg[2]);
    cfg_sym_beats    = int'(case_cfg[3]);
    cfg_repair_first = int'(case_cfg[4]);
    cfg_repair_count = int'(case_cfg[5]);
    exp_error        = int'(case_cfg[6]);
    exp_inact        = int'(case_cfg[7]);
    exp_sched_words  = int'(case_cfg[8]);
    exp_op_trace     = case_cfg[9];
    in_beats         = k;
    out_beats        = 2;
    s_rows           = int'(case_cfg[12]);
    h_rows           = int'(case_cfg[13]);
    estimate         = int'(case_cfg[14]);
    passes           = 1;
    rx_symbols       = k;
    tx_symbols       = 2;
    for (int n = 0; n < k; n++) begin
      beat       = sweep_in[n];
      beat[80]   = (n == k - 1);
      case_in[n] = beat;
    end
    case_out[0]       = sweep_out[2 * (k - 1)];
    case_out[1]       = sweep_out[2 * (k - 1) + 1];
    pass_in_end[0]    = k;
    pass_out_start[0] = 0;
  endtask

  // ===========================================================================
  // Reset monitors
  // ===========================================================================

  // The core logic stays in reset for two clk_core edges after rst_core_n
  // rises, so neither stream may hand over a beat at those edges.
  int  core_release_edges = 0;
  bit  core_reset_event   = 1'b0;
  bit  fab_reset_event    = 1'b0;

  // The outputs are judged from the power-up assertion of rst_core_n on.
  // Before it the block runs from its start state.
  bit  reset_applied      = 1'b0;

  always @(negedge rst_core_n) core_reset_event = 1'b1;
  always @(negedge rst_fab_n)  fab_reset_event  = 1'b1;

  // A reset is judged from the second edge that sees it low, so that one
  // asserted in the time step of an edge never meets outputs sampled from
  // before it.
  bit core_low_before = 1'b0;
  bit fab_low_before  = 1'b0;

  always @(posedge clk_core) begin
    if (checks_on && ((!rst_core_n && core_low_before) || (rst_core_n && core_release_edges < 2 && !scan_mode))) begin
      if (s_axis_tready)
        fail("s_axis_tready high while the core logic is in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while the core logic is in reset");
    end
    core_low_before = !rst_core_n;
    if (!rst_core_n)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges = core_release_edges + 1;
  end

  // ===========================================================================
  // Ingress driver
  // ===========================================================================

  bit      ingress_run       = 1'b0;
  bit      ingress_drop      = 1'b0;
  int      ingress_hold      = -1;
  bit      ingress_allowed   = 1'b0;
  bit      holdoff_check     = 1'b0;
  int      ingress_next      = 0;
  int      ingress_end       = 0;
  int      ingress_gap_pct   = 0;
  int      ingress_count     = 0;
  longint  ingress_first_cycle = 0;
  longint  pass_in_done_cycle  [0:MAX_PASSES-1];
  longint  pass_in_first_cycle [0:MAX_PASSES-1];

  initial begin
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_in_done_cycle[p]  = 0;
      pass_in_first_cycle[p] = 0;
    end
  end

  // Egress state, also read by the hold-off check
  bit      egress_run       = 1'b0;
  int      egress_next      = 0;
  int      egress_end       = 0;
  int      egress_bp_pct    = 0;
  int      egress_hold      = -1;
  bit      egress_freeze    = 1'b0;
  int      egress_started   = 0;
  longint  egress_last_cycle = 0;
  longint  pass_out_valid_cycle [0:MAX_PASSES-1];

  int      accept_offset [0:FROZEN_DRAIN_BEATS-1];

  function automatic int passes_received(input int beats);
    int count = 0;
    for (int p = 0; p < passes; p++)
      if (pass_in_end[p] <= beats) count++;
    return count;
  endfunction

  always @(posedge clk_core) begin
    logic [83:0] beat;
    logic [31:0] draw;
    int          done;

    if (s_axis_tvalid && s_axis_tready) begin
      if (!ingress_allowed)
        fail($sformatf("ingress beat %0d accepted while the core is idle and not flushing", ingress_next));
      if (holdoff_check) begin
        done = passes_received(ingress_count);
        if (done > 0 && done < passes && egress_started < done &&
            !(m_axis_tvalid && egress_next == pass_out_start[done-1]))
          fail($sformatf("ingress beat %0d accepted during the solve of pass %0d, before its egress began (%0d egress beats so far)", ingress_count, done - 1, egress_next));
      end
      if (ingress_count == 0) ingress_first_cycle = core_cycle;
      if (ingress_count < FROZEN_DRAIN_BEATS) accept_offset[ingress_count] = int'(core_cycle - ingress_first_cycle);
      for (int p = 0; p < passes; p++)
        if ((p == 0 ? 0 : pass_in_end[p-1]) == ingress_count) pass_in_first_cycle[p] = core_cycle;
      ingress_count = ingress_count + 1;
      ingress_next  = ingress_next + 1;
      for (int p = 0; p < passes; p++)
        if (pass_in_end[p] == ingress_count) pass_in_done_cycle[p] = core_cycle;
    end

    draw = next_random(ingress_random);
    if (ingress_drop) begin
      s_axis_tvalid <= 1'b0;
      ingress_drop  = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (ingress_run && ingress_next < ingress_end && ingress_next != ingress_hold && int'(draw % 100) >= ingress_gap_pct) begin
        beat = case_in[ingress_next];
        s_axis_tdata  <= (shaped(beat[63:0]) & keep_mask(data_keep)) | ({draw, draw} & ~keep_mask(data_keep));
        s_axis_tkeep  <= data_keep;
        s_axis_tuser  <= (cfg_mode == 1) ? draw[31:16] : beat[79:64];
        s_axis_tlast  <= beat[80];
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= {draw, draw};
        s_axis_tuser  <= draw[15:0];
        s_axis_tlast  <= draw[16];
      end
    end
  end

  task automatic start_ingress(input int first, input int last);
    ingress_next  = first;
    ingress_end   = last;
    ingress_count = first;
    ingress_run   = 1'b1;
  endtask

  // The DMA is stopped: a beat already offered stays until it is taken.
  task automatic stop_ingress();
    ingress_end = ingress_next + (s_axis_tvalid ? 1 : 0);
    ingress_run = 1'b0;
  endtask

  // The DMA is reset: an offered beat is withdrawn.
  task automatic drop_ingress();
    ingress_run  = 1'b0;
    ingress_drop = 1'b1;
    wait (!ingress_drop);
    ingress_end  = ingress_next;
    @(posedge clk_core);
  endtask

  // ===========================================================================
  // Egress monitor
  // ===========================================================================

  bit          egress_stalled = 1'b0;
  logic [80:0] egress_held    = '0;

  longint      pass_out_last_cycle [0:MAX_PASSES-1];

  initial begin
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_out_valid_cycle[p] = 0;
      pass_out_last_cycle[p]  = 0;
    end
  end

  always @(posedge clk_core) begin
    logic [83:0] expected;
    logic [63:0] expected_data;
    logic [31:0] draw;
    int          pass;

    if (reset_applied && egress_stalled && !core_reset_event && rst_core_n) begin
      if (!m_axis_tvalid)
        fail($sformatf("egress beat %0d withdrawn before it was accepted", egress_next));
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != egress_held)
        fail($sformatf("egress beat %0d changed while held off", egress_next));
    end
    core_reset_event = 1'b0;
    egress_stalled   = m_axis_tvalid && !m_axis_tready;
    egress_held      = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (m_axis_tvalid && egress_run) begin
      for (int p = 0; p < passes; p++)
        if (egress_next == pass_out_start[p] && egress_started == p) begin
          egress_started          = p + 1;
          pass_out_valid_cycle[p] = core_cycle;
        end
    end

    if (reset_applied && m_axis_tvalid && m_axis_tkeep != 8'hFF)
      fail($sformatf("egress beat %0d has tkeep %02h", egress_next, m_axis_tkeep));

    if (reset_applied && m_axis_tvalid && m_axis_tready) begin
      if (!egress_run || egress_next >= egress_end)
        fail($sformatf("unexpected egress beat (id %0d, data %016h) after %0d expected beats of case %s", m_axis_tuser, m_axis_tdata, egress_next, case_name));
      expected      = case_out[egress_next];
      expected_data = shaped(expected[63:0]) & keep_mask(data_keep);
      pass = 0;
      for (int p = 0; p < passes; p++)
        if (egress_next >= pass_out_start[p]) pass = p;
      if (m_axis_tuser != expected[79:64])
        fail($sformatf("case %s egress beat %0d (pass %0d): tuser expected %0d got %0d", case_name, egress_next, pass, expected[79:64], m_axis_tuser));
      if (m_axis_tlast != expected[80])
        fail($sformatf("case %s egress beat %0d (pass %0d, id %0d): tlast expected %0d got %0d", case_name, egress_next, pass, expected[79:64], expected[80], m_axis_tlast));
      if (m_axis_tdata != expected_data)
        fail($sformatf("case %s egress beat %0d (pass %0d, id %0d): tdata expected %016h got %016h", case_name, egress_next, pass, expected[79:64], expected_data, m_axis_tdata));
      egress_next       = egress_next + 1;
      egress_last_cycle = core_cycle;
      pass_out_last_cycle[pass] = core_cycle;
    end

    draw = next_random(egress_random);
    if (egress_freeze || (egress_hold >= 0 && egress_next == egress_hold))
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= int'(draw % 100) >= egress_bp_pct;
  end

  task automatic start_egress(input int last);
    egress_next    = 0;
    egress_end     = last;
    egress_started = 0;
    egress_run     = 1'b1;
  endtask

  // ===========================================================================
  // Interrupt monitor
  // ===========================================================================

  int   irq_rises = 0;
  logic irq_seen  = 1'b0;

  always @(posedge clk_fab) begin
    if (irq === 1'b1 && irq_seen !== 1'b1 && rst_fab_n)
      irq_rises = irq_rises + 1;
    irq_seen = irq;
  end

  // ===========================================================================
  // AHB-Lite monitor
  // ===========================================================================

  // IDLE and BUSY transfers get a zero-wait OKAY, and the slave is quiet
  // while the bus reset is asserted.
  bit ahb_data_phase = 1'b0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      if (checks_on && fab_low_before && (!ahb_hreadyout || ahb_hresp || irq))
        fail($sformatf("hreadyout %b hresp %b irq %b while the fabric reset is asserted", ahb_hreadyout, ahb_hresp, irq));
      ahb_data_phase = 1'b0;
    end else begin
      if (checks_on && !ahb_data_phase && (!ahb_hreadyout || ahb_hresp))
        fail("wait state or ERROR without a transfer");
      if (ahb_hreadyout)
        ahb_data_phase = ahb_hsel && ahb_htrans[1];
    end
    fab_low_before = !rst_fab_n;
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  logic [7:0]  xfer_addr  [0:MAX_XFERS-1];
  logic        xfer_write [0:MAX_XFERS-1];
  logic [2:0]  xfer_size  [0:MAX_XFERS-1];
  logic [31:0] xfer_wdata [0:MAX_XFERS-1];
  int          xfer_resp  [0:MAX_XFERS-1];
  logic [31:0] xfer_rdata [0:MAX_XFERS-1];
  logic [63:0] ahb_random = 64'h5851_F42D_4C95_7F2D;

  initial begin
    for (int i = 0; i < MAX_XFERS; i++) begin
      xfer_addr[i]  = '0;
      xfer_write[i] = 1'b0;
      xfer_size[i]  = 3'b010;
      xfer_wdata[i] = '0;
      xfer_resp[i]  = RESP_NONE;
      xfer_rdata[i] = '0;
    end
  end

  // The master samples on the rising edge of clk_fab and drives on the
  // falling edge, so that no bus input changes in the time step in which
  // the register block samples it.
  bit ahb_now = 1'b0;

  task automatic ahb_drive_address(input int index);
    ahb_hsel   = 1'b1;
    ahb_haddr  = xfer_addr[index];
    ahb_htrans = 2'b10;
    ahb_hwrite = xfer_write[index];
    ahb_hsize  = xfer_size[index];
  endtask

  task automatic ahb_drive_idle();
    logic [31:0] draw;
    draw = next_random(ahb_random);
    ahb_hsel   = draw[0];
    ahb_haddr  = draw[15:8];
    ahb_htrans = {1'b0, draw[2]};
    ahb_hwrite = draw[1];
    ahb_hsize  = 3'b010;
  endtask

  // Issues xfer 0..count-1 back to back, the address phase of each over the
  // data phase of the one before. A fabric reset abandons the rest as
  // RESP_RESET. With ahb_now set the caller stands on a falling edge and
  // the first address phase is driven at once.
  task automatic ahb_transfers(input int count);
    int          issued    = 0;
    int          completed = 0;
    int          active    = -1;
    int          waits     = 0;
    bit          error_one = 1'b0;
    bit          ready;
    bit          response;
    logic [31:0] rdata;

    for (int i = 0; i < count; i++) xfer_resp[i] = RESP_NONE;
    if (!ahb_now) @(negedge clk_fab);
    ahb_now         = 1'b0;
    fab_reset_event = 1'b0;
    ahb_drive_address(0);

    while (completed < count) begin
      @(posedge clk_fab);
      ready    = ahb_hreadyout;
      response = ahb_hresp;
      rdata    = ahb_hrdata;
      if (!rst_fab_n || fab_reset_event) begin
        for (int i = completed; i < count; i++) xfer_resp[i] = RESP_RESET;
        @(negedge clk_fab);
        ahb_drive_idle();
        return;
      end

      if (active >= 0) begin
        if (!ready) begin
          if (response) begin
            if (error_one)
              fail($sformatf("ERROR response to 0x%02h longer than two cycles", xfer_addr[active]));
            error_one = 1'b1;
          end else begin
            if (error_one)
              fail($sformatf("ERROR response to 0x%02h dropped after its first cycle", xfer_addr[active]));
            waits++;
            if (waits > AHB_WAIT_LIMIT)
              fail($sformatf("AHB transfer to 0x%02h held in wait states for %0d cycles", xfer_addr[active], waits));
          end
        end else begin
          if (response && !error_one)
            fail($sformatf("one-cycle ERROR response to 0x%02h", xfer_addr[active]));
          if (!response && error_one)
            fail($sformatf("ERROR response to 0x%02h ended with OKAY", xfer_addr[active]));
          xfer_resp[active]  = response ? RESP_ERROR : RESP_OKAY;
          xfer_rdata[active] = rdata;
          completed++;
          active    = -1;
          waits     = 0;
          error_one = 1'b0;
        end
      end else if (!ready) begin
        waits++;
        if (waits > AHB_WAIT_LIMIT)
          fail("AHB hreadyout held low with no transfer in flight");
      end

      if (ready && issued < count) begin
        active = issued;
        issued++;
        @(negedge clk_fab);
        ahb_hwdata = xfer_write[active] ? xfer_wdata[active] : next_random(ahb_random);
        if (issued < count)
          ahb_drive_address(issued);
        else
          ahb_drive_idle();
      end
    end
  endtask

  // Every bus access runs in this one process, which also checks the
  // response. Callers post a request and wait, which keeps the simulator
  // from copying the bus code into each call site.
  localparam int ACCESS_LIST  = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ  = 2;

  int          ahb_count            = 0;
  bit          ahb_request          = 1'b0;
  int          access_kind          = ACCESS_LIST;
  logic [7:0]  access_addr          = '0;
  logic [31:0] access_data          = '0;
  int          access_resp          = RESP_NONE;
  bit          access_check         = 1'b0;
  int          access_expected_resp = RESP_OKAY;
  logic [31:0] access_expected      = '0;
  logic [31:0] access_mask          = '0;
  string       access_what          = "";

  function automatic string resp_text(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_RESET: return "RESET";
      default:    return "NONE";
    endcase
  endfunction

  initial begin
    forever begin
      wait (ahb_request);
      if (access_kind == ACCESS_LIST) begin
        ahb_transfers(ahb_count);
      end else begin
        xfer_addr[0]  = access_addr;
        xfer_write[0] = access_kind == ACCESS_WRITE;
        xfer_size[0]  = 3'b010;
        xfer_wdata[0] = access_data;
        ahb_transfers(1);
        access_resp = xfer_resp[0];
        if (access_kind == ACCESS_READ) access_data = xfer_rdata[0];
        if (access_check && access_resp != access_expected_resp)
          fail($sformatf("%s: %s 0x%02h got %s, expected %s", access_what,
                         access_kind == ACCESS_WRITE ? "write to" : "read of",
                         access_addr, resp_text(access_resp), resp_text(access_expected_resp)));
        if (access_check && access_kind == ACCESS_READ && (access_data & access_mask) !== (access_expected & access_mask))
          fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h", access_what,
                         access_addr, access_data, access_expected, access_mask));
      end
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_run(input int count);
    access_kind = ACCESS_LIST;
    ahb_count   = count;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_access(input int kind, input logic [7:0] addr, input logic [31:0] data, input bit check,
                            input int resp, input logic [31:0] mask, input string what);
    access_kind          = kind;
    access_addr          = addr;
    access_data          = data;
    access_check         = check;
    access_expected_resp = resp;
    access_expected      = data;
    access_mask          = mask;
    access_what          = what;
    ahb_request          = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_write_resp(input logic [7:0] addr, input logic [31:0] data, output int resp);
    ahb_access(ACCESS_WRITE, addr, data, 1'b0, RESP_OKAY, '0, "");
    resp = access_resp;
  endtask

  task automatic ahb_read_resp(input logic [7:0] addr, output logic [31:0] data, output int resp);
    ahb_access(ACCESS_READ, addr, '0, 1'b0, RESP_OKAY, '0, "");
    data = access_data;
    resp = access_resp;
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input int expected, input string what);
    ahb_access(ACCESS_WRITE, addr, data, 1'b1, expected, '0, what);
  endtask

  task automatic write_ok(input logic [7:0] addr, input logic [31:0] data);
    ahb_access(ACCESS_WRITE, addr, data, 1'b1, RESP_OKAY, '0, "register write");
  endtask

  task automatic read_ok(input logic [7:0] addr, output logic [31:0] data);
    ahb_access(ACCESS_READ, addr, '0, 1'b1, RESP_OKAY, '0, "register read");
    data = access_data;
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    ahb_access(ACCESS_READ, addr, expected, 1'b1, RESP_OKAY, mask, what);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic int core_to_fab(input longint cycles);
    return int'(real'(cycles) * core_period / fab_period) + 1;
  endfunction

  // ===========================================================================
  // Status helpers
  // ===========================================================================

  logic [31:0] ctrl_shadow = '0;

  task automatic read_status(output logic [31:0] status);
    read_ok(REG_STATUS, status);
    if (status[ST_PAUSED])
      fail($sformatf("STATUS 0x%08h shows PAUSED in the base revision", status));
  endtask

  task automatic expect_status(input bit busy, input bit flushing, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[ST_BUSY] != busy || status[ST_FLUSHING] != flushing || status[ST_ERROR] || status[ST_CORE_IN_RESET])
      fail($sformatf("%s: STATUS 0x%08h, expected BUSY %0d FLUSHING %0d ERROR 0 CORE_IN_RESET 0", what, status, busy, flushing));
  endtask

  task automatic wait_irq(input int limit, input string what);
    logic [31:0] status;
    int          cycles = 0;
    while (irq !== 1'b1) begin
      @(posedge clk_fab);
      cycles++;
      if (cycles > limit) begin
        read_ok(REG_STATUS, status);
        fail($sformatf("%s: no interrupt after %0d clk_fab cycles (%0d of %0d ingress, %0d of %0d egress beats, STATUS 0x%08h)",
                       what, limit, ingress_count, in_beats, egress_next, egress_end, status));
      end
    end
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    logic [31:0] status;
    int          cycles = 0;
    read_status(status);
    while (status[ST_BUSY]) begin
      wait_fab(8);
      cycles += 10;
      if (cycles > limit)
        fail($sformatf("%s: still BUSY after %0d clk_fab cycles (%0d of %0d ingress, %0d of %0d egress beats)", what, limit, ingress_count, in_beats, egress_next, egress_end));
      read_status(status);
    end
  endtask

  task automatic wait_ingress_done(input int limit, input string what);
    int cycles = 0;
    while (ingress_next < ingress_end || s_axis_tvalid) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit)
        fail($sformatf("%s: %0d of %0d ingress beats accepted after %0d clk_core cycles", what, ingress_next, ingress_end, limit));
    end
  endtask

  task automatic check_results(input string what);
    read_expect(REG_INACT_COUNT, exp_inact,       32'hFFFF_FFFF, {what, " INACT_COUNT"});
    read_expect(REG_SCHED_WORDS, exp_sched_words, 32'hFFFF_FFFF, {what, " SCHED_WORDS"});
    read_expect(REG_OP_TRACE,    exp_op_trace,    32'hFFFF_FFFF, {what, " OP_TRACE"});
  endtask

  function automatic int block_limit();
    return core_to_fab(longint'(estimate) * 4 + longint'(in_beats + out_beats) * 8 + 40000);
  endfunction

  // ===========================================================================
  // Block sequence
  // ===========================================================================

  int     block_gap_pct = 0;
  logic [31:0] irq_status_before = '0;
  int     block_bp_pct  = 0;
  longint start_cycle   = 0;
  longint end_cycle     = 0;

  task automatic configure_block();
    logic [31:0] ctrl;
    logic [31:0] draw;
    draw = next_random(test_random);
    ctrl = {13'd0, draw[18:16], 1'b0, draw[14:8], 5'd0, 1'b1, 1'b1, cfg_mode[0]};
    ctrl_shadow = ctrl & CTRL_WRITABLE;
    write_ok(REG_CTRL, ctrl);
    write_ok(REG_K, cfg_k);
    write_ok(REG_NUM_RX, cfg_mode == 1 ? {22'd0, draw[9:0]} : cfg_num_rx);
    write_ok(REG_SYM_BEATS, cfg_sym_beats);
    write_ok(REG_REPAIR_FIRST, cfg_mode == 1 ? cfg_repair_first : {16'd0, draw[31:16]});
    write_ok(REG_REPAIR_COUNT, cfg_mode == 1 ? cfg_repair_count : {22'd0, draw[25:16]});
    read_expect(REG_CTRL, ctrl_shadow, 32'hFFFF_FFFF, "CTRL read back");
    read_expect(REG_K, cfg_k, 32'hFFFF_FFFF, "K read back");
  endtask

  // Arms both streams, offers the first beat to the idle core for a while,
  // then issues START and checks that BUSY is already visible.
  task automatic start_block();
    data_keep       = (data_keep == 8'h00) ? 8'hFF : data_keep;
    stage           = $sformatf("case %s", case_name);
    ingress_gap_pct = block_gap_pct;
    egress_bp_pct   = block_bp_pct;
    holdoff_check   = (exp_error == 0);
    ingress_allowed = 1'b0;
    egress_hold     = -1;
    ingress_hold    = -1;
    start_egress(out_beats);
    start_ingress(0, in_beats);
    read_expect(REG_IRQ_STATUS, irq_status_before, 32'hFFFF_FFFF, "IRQ_STATUS before START");
    wait_fab(random_range(2, 6));
    if (ingress_count != 0)
      fail("ingress beat accepted before START");
    ingress_allowed = 1'b1;
    start_cycle = core_cycle;
    write_expect(REG_CMD, CMD_START, RESP_OKAY, $sformatf("START of case %s", case_name));
    expect_status(1'b1, 1'b0, $sformatf("after START of case %s", case_name));
  endtask

  // Waits for the block's interrupt and checks every observable result.
  task automatic finish_block();
    logic [31:0] status;
    logic [31:0] cycles;
    longint      span;
    string       what;

    what = $sformatf("case %s", case_name);
    wait_irq(block_limit(), what);
    end_cycle = core_cycle;
    if (exp_error != 0) wait_ingress_done(block_limit() * 2, what);
    if (egress_next != out_beats)
      fail($sformatf("%s: %0d egress beats, expected %0d", what, egress_next, out_beats));
    if (exp_error == 0 && ingress_count != in_beats)
      fail($sformatf("%s: %0d ingress beats accepted, expected %0d", what, ingress_count, in_beats));

    read_expect(REG_IRQ_STATUS, exp_error == 0 ? 32'h1 : 32'h2, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    write_ok(REG_IRQ_STATUS, 32'h3);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS after clear"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high with IRQ_STATUS clear", what));

    read_status(status);
    if (status[ST_BUSY] || status[ST_CORE_IN_RESET])
      fail($sformatf("%s: STATUS 0x%08h after the block", what, status));
    if (exp_error == 0 && (status[ST_ERROR] || status[ST_FLUSHING]))
      fail($sformatf("%s: STATUS 0x%08h shows ERROR or FLUSHING after a good block", what, status));
    if (exp_error != 0 && (!status[ST_ERROR] || !status[ST_FLUSHING] || int'(status[11:8]) != exp_error))
      fail($sformatf("%s: STATUS 0x%08h, expected ERROR, FLUSHING and ERROR_CODE %0d", what, status, exp_error));

    if (exp_error == 0) check_results(what);
    if (exp_error == ERR_INACT_LIMIT)
      read_expect(REG_INACT_COUNT, 32'd64, 32'hFFFF_FFFF, {what, " INACT_COUNT after INACT_LIMIT"});
    if (exp_error == 0) begin
      read_ok(REG_BLOCK_CYCLES, cycles);
      span = egress_last_cycle - ingress_first_cycle;
      if (longint'(cycles) < span - 8 || longint'(cycles) > end_cycle - start_cycle + 8)
        fail($sformatf("%s: BLOCK_CYCLES %0d outside %0d..%0d", what, cycles, span - 8, end_cycle - start_cycle + 8));
    end

    if (exp_error != 0) begin
      write_expect(REG_CMD, CMD_START, RESP_ERROR, {what, " START while flushing"});
      write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, {what, " FLUSH_DONE"});
      expect_status(1'b0, 1'b0, {what, " after FLUSH_DONE"});
    end
    ingress_allowed = 1'b0;
    ingress_run     = 1'b0;
    egress_run      = 1'b0;
    blocks_passed++;
    if (exp_error == 0)
      note($sformatf("%-30s mode %0d K %3d N %3d beats %3d  in %5d out %5d  cycles %6d (model %6d)  inact %2d",
                     case_name, cfg_mode, cfg_k, rx_symbols, cfg_sym_beats, in_beats, out_beats,
                     egress_last_cycle - ingress_first_cycle, estimate, exp_inact));
    else
      note($sformatf("%-30s mode %0d K %3d N %3d beats %3d  in %5d out %5d  error %0d",
                     case_name, cfg_mode, cfg_k, rx_symbols, cfg_sym_beats, in_beats, out_beats, exp_error));
  endtask

  // Block steps run in one process for the same reason as the bus.
  localparam int STEP_LOAD      = 0;
  localparam int STEP_CONFIGURE = 1;
  localparam int STEP_START     = 2;
  localparam int STEP_FINISH    = 3;
  localparam int STEP_RUN       = 4;
  localparam int STEP_EXPAND    = 5;
  localparam int STEP_INJECT    = 6;
  localparam int STEP_SWEEP     = 7;

  int    step_code    = 0;
  int    step_count   = 0;
  int    step_kind    = 0;
  string step_case    = "";
  bit    step_request = 1'b0;

  initial begin
    forever begin
      wait (step_request);
      case (step_code)
        STEP_LOAD:      load_case(step_case);
        STEP_CONFIGURE: configure_block();
        STEP_START:     start_block();
        STEP_FINISH:    finish_block();
        STEP_EXPAND:    expand_case(step_count);
        STEP_INJECT:    inject_error(step_kind, step_count);
        STEP_SWEEP:     load_sweep(step_count);
        default: begin
          load_case(step_case);
          configure_block();
          start_block();
          finish_block();
        end
      endcase
      step_request = 1'b0;
    end
  end

  task automatic block_step(input int code, input string name);
    step_code    = code;
    step_case    = name;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic run_block(input string name);
    block_step(STEP_RUN, name);
  endtask

  task automatic run_injected(input string name, input int sym_beats, input int kind, input int pass);
    block_step(STEP_LOAD, name);
    step_count = sym_beats;
    block_step(STEP_EXPAND, "");
    step_kind  = kind;
    step_count = pass;
    block_step(STEP_INJECT, "");
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    block_step(STEP_FINISH, "");
  endtask

  task automatic run_expanded(input string name, input int sym_beats);
    block_step(STEP_LOAD, name);
    step_count = sym_beats;
    block_step(STEP_EXPAND, "");
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    block_step(STEP_FINISH, "");
  endtask

  task automatic run_shaped(input string name, input int rotate, input bit zero, input logic [7:0] keep);
    data_rotate = rotate;
    data_zero   = zero;
    data_keep   = keep;
    block_step(STEP_LOAD, name);
    case_name = zero ? $sformatf("%s zero", name) : $sformatf("%s rot%0d keep%02h", name, rotate, keep);
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    block_step(STEP_FINISH, "");
    data_rotate = 0;
    data_zero   = 1'b0;
    data_keep   = 8'hFF;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // A core reset ends the block: no egress beat may follow it, and the
  // core flushes whatever the DMA still offers.
  task automatic core_reset(input real length);
    egress_end      = egress_next;
    ingress_allowed = 1'b1;
    holdoff_check   = 1'b0;
    rst_core_n      = 1'b0;
    #(length);
    rst_core_n      = 1'b1;
  endtask

  // Asserted at once, released on a falling clk_fab edge no earlier than
  // length, like every other fabric-side input.
  task automatic fab_reset(input real length);
    rst_fab_n = 1'b0;
    #(length);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  // Exactly the minimum: asserted this far ahead of a falling clk_fab edge.
  task automatic fab_reset_min();
    int  edges;
    real lead;
    edges = int'(reset_min_ns / fab_period) + 1;
    lead  = real'(edges) * fab_period - reset_min_ns;
    @(negedge clk_fab);
    #(lead);
    rst_fab_n = 1'b0;
    repeat (edges) @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  task automatic settle();
    wait_fab(12);
    wait_core(8);
  endtask

  // After a core reset the core flushes until FLUSH_DONE.
  task automatic end_flush(input string what);
    logic [31:0] status;
    read_status(status);
    if (!status[ST_FLUSHING] || status[ST_BUSY] || status[ST_ERROR] || status[ST_CORE_IN_RESET])
      fail($sformatf("%s: STATUS 0x%08h, expected FLUSHING only", what, status));
    stop_ingress();
    wait_ingress_done(20000, what);
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, {what, " FLUSH_DONE"});
    expect_status(1'b0, 1'b0, {what, " after FLUSH_DONE"});
    ingress_allowed = 1'b0;
  endtask

  task automatic check_reset_values(input bit core_too, input string what);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_CMD, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_K, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_NUM_RX, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_SYM_BEATS, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_REPAIR_FIRST, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_REPAIR_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    if (core_too) begin
      read_expect(REG_STATUS, 32'h0, 32'h0000_0F00, {what, " ERROR_CODE"});
      read_expect(REG_INACT_COUNT, 32'h0, 32'hFFFF_FFFF, what);
      read_expect(REG_SCHED_WORDS, 32'h0, 32'hFFFF_FFFF, what);
      read_expect(REG_OP_TRACE, 32'h0, 32'hFFFF_FFFF, what);
      read_expect(REG_BLOCK_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
    end
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after reset", what));
    ctrl_shadow = '0;
  endtask

  // Each reset is asserted only after two edges of its own clock, so that
  // the core reset synchronizer holds 1 and its output falls with
  // rst_core_n. A two-state simulator clears a flop asynchronously only on
  // that falling edge, so a flop behind a clock gate that stays off would
  // otherwise keep its start value.
  task automatic power_up();
    real core_asserted;
    real fab_asserted;

    fork
      begin
        wait_core(2);
        @(negedge clk_core);
        rst_core_n     = 1'b0;
        core_asserted  = $realtime;
        reset_applied  = 1'b1;
      end
      begin
        wait_fab(2);
        @(negedge clk_fab);
        rst_fab_n    = 1'b0;
        fab_asserted = $realtime;
      end
      begin
        wait_fab(3);
        wait_core(3);
      end
    join
    checks_on = 1'b1;
    wait_fab(4);
    @(negedge clk_fab);
    if ($realtime - fab_asserted < reset_min_ns)
      fail($sformatf("power-up fabric reset held %0.3f ns", $realtime - fab_asserted));
    rst_fab_n = 1'b1;
    #(random_fraction() * core_period * 3.0);
    if ($realtime - core_asserted < reset_min_ns)
      fail($sformatf("power-up core reset held %0.3f ns", $realtime - core_asserted));
    rst_core_n = 1'b1;
    ingress_allowed = 1'b1;
    settle();
    check_reset_values(1'b1, "after power-up");
    end_flush("after power-up");
  endtask

  // ===========================================================================
  // Case lists
  // ===========================================================================

  string small_case    = "decode_inact";
  string two_pass_case = "decode_multipass";
  string encode_case   = "encode_k1";
  string sweep_case    = "encode_k1";

  // ===========================================================================
  // Shared test steps
  // ===========================================================================

  // Waits for a point in the block: 0 pass-0 ingress, 1 early solve,
  // 2 late solve, 3 pass-0 egress, 4 pass-1 ingress, 5 late solve of the
  // last pass, 6 egress of the last pass.
  longint solve_first = 0;
  longint solve_last  = 0;

  task automatic wait_phase(input int phase);
    case (phase)
      0: wait (ingress_count >= pass_in_end[0] / 2);
      1: begin
        wait (ingress_count >= pass_in_end[0]);
        wait_core(int'(solve_first / 10));
      end
      2: begin
        wait (ingress_count >= pass_in_end[0]);
        wait_core(int'(solve_first * 85 / 100));
      end
      3: wait (egress_next >= tx_symbols * NUM_SLICES / 2);
      4: wait (ingress_count >= pass_in_end[0] + (pass_in_end[1] - pass_in_end[0]) / 2);
      5: begin
        wait (ingress_count >= pass_in_end[passes-1]);
        wait_core(int'(solve_last * 85 / 100));
      end
      default: wait (egress_next >= pass_out_start[passes-1] + tx_symbols / 2);
    endcase
  endtask

  function automatic string phase_text(input int phase);
    case (phase)
      0:       return "pass-0 ingress";
      1:       return "early solve";
      2:       return "late solve";
      3:       return "pass-0 egress";
      4:       return "pass-1 ingress";
      5:       return "late solve of the last pass";
      default: return "egress of the last pass";
    endcase
  endfunction

  // Runs the two-pass block once to learn how long each solve takes.
  task automatic measure_solve();
    block_gap_pct = 0;
    block_bp_pct  = 0;
    run_block(two_pass_case);
    solve_first = pass_out_valid_cycle[0] - pass_in_done_cycle[0];
    solve_last  = pass_out_valid_cycle[passes-1] - pass_in_done_cycle[passes-1];
    note($sformatf("solve of pass 0 %0d cycles, of pass %0d %0d cycles", solve_first, passes - 1, solve_last));
  endtask

  task automatic random_traffic_settings();
    int levels [0:5] = '{0, 0, 10, 30, 60, 90};
    block_gap_pct = levels[random_range(0, 5)];
    block_bp_pct  = levels[random_range(0, 5)];
  endtask

  task automatic clear_irq_status();
    write_ok(REG_IRQ_STATUS, 32'h3);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clear");
  endtask

  task automatic expect_results_zero(input string what);
    read_expect(REG_INACT_COUNT, 32'h0, 32'hFFFF_FFFF, {what, " INACT_COUNT"});
    read_expect(REG_SCHED_WORDS, 32'h0, 32'hFFFF_FFFF, {what, " SCHED_WORDS"});
    read_expect(REG_OP_TRACE, 32'h0, 32'hFFFF_FFFF, {what, " OP_TRACE"});
    read_expect(REG_BLOCK_CYCLES, 32'h0, 32'hFFFF_FFFF, {what, " BLOCK_CYCLES"});
  endtask

  // ===========================================================================
  // Decode and encode
  // ===========================================================================

  task automatic test_decode();
    // R1 forced inactivation and back substitution
    random_traffic_settings();
    run_block("decode_inact");

    // R4 received rows after the constraint rows, repair IDs only and
    // a short last pass
    random_traffic_settings();
    run_block("decode_repair_only");
    random_traffic_settings();
    run_block("decode_multipass");

    // R12 64 inactivated columns
    random_traffic_settings();
    run_block("limit64");

    // Back elimination run of one pivot at 46 inactivated columns
    random_traffic_settings();
    run_block("decode_inact46");

    // IDs sent more than once
    random_traffic_settings();
    run_block("decode_repeated");

    // Pass counts up to 32, with short last passes
    random_traffic_settings();
    run_expanded("decode_inact", 128);
    random_traffic_settings();
    run_expanded("decode_inact", 5);
    random_traffic_settings();
    run_expanded("decode_inact", 11);

    // R3 stale bank data: the same IDs with other data, back to back, then
    // again with rotated, zero and byte-masked data
    random_traffic_settings();
    run_block("stale_a");
    run_block("stale_b");
    run_shaped("stale_a", random_range(1, 63), 1'b0, 8'hFF);
    run_shaped("stale_a", 0, 1'b1, 8'hFF);
    run_shaped("stale_b", random_range(1, 63), 1'b0, 8'hA5);
    run_shaped(two_pass_case, 0, 1'b0, 8'h3C);

    // A ripple link write and the pending pivot flag of the same row in
    // the first cycle after a walk. It runs last, so that the blocks above
    // keep their traffic draws.
    random_traffic_settings();
    run_block("decode_flag_link");

    // A last pass of one beat at the full ingress rate ends its ingress
    // before the zeroing of the constraint rows, and its replay must wait
    block_gap_pct = 0;
    block_bp_pct  = 0;
    run_expanded("decode_inact", 5);
  endtask

  task automatic test_encode();
    // R10 encode at K = 1, K = 320 and the K with the most inactivated
    // columns, whose repair IDs wrap past 65,535 (R4 in encode)
    random_traffic_settings();
    run_block("encode_k1");
    random_traffic_settings();
    run_block("encode_k320");
    random_traffic_settings();
    run_block("encode_k210");

    // Pass counts above one in encode
    random_traffic_settings();
    run_expanded("encode_k320", 6);

    // R3 in encode: same source positions, other data
    run_shaped("encode_k210", random_range(1, 63), 1'b0, 8'hFF);
    run_shaped("encode_k210", 0, 1'b1, 8'hFF);
    run_shaped("encode_k1", 0, 1'b0, 8'h5A);

    // R10 at every K, odd or even K from +sweep up to +sweep_last. With
    // +sweep_fab_ns the fabric clock slows to that period from here on, a
    // second clock ratio, and its edges then take a smaller share of the
    // simulation time. The change takes effect at the next clock edge.
    if (sweep_first > 0) begin
      int count = 0;
      if (sweep_fab > 0.0) begin
        fab_period = sweep_fab;
        note($sformatf("encode_sweep: clk_fab %0.3f ns", fab_period));
      end
      for (int k = sweep_first; k <= sweep_last; k += 2) begin
        int levels [0:2] = '{0, 0, 10};
        block_gap_pct = levels[random_range(0, 2)];
        block_bp_pct  = levels[random_range(0, 2)] * 3;
        step_count    = k;
        block_step(STEP_SWEEP, "");
        block_step(STEP_CONFIGURE, "");
        block_step(STEP_START, "");
        block_step(STEP_FINISH, "");
        count++;
      end
      note($sformatf("encode_sweep: %0d blocks from K = %0d to %0d in steps of 2", count, sweep_first, sweep_last));
    end
  endtask

  // ===========================================================================
  // Error blocks and the flush rule
  // ===========================================================================

  string error_cases[$];

  initial error_cases = '{"error_framing_early", "error_framing_missing", "error_id_mismatch", "error_rank", "error_inact_limit",
                          "error_adj_overflow"};

  // A block that fails at the end of its pass-0 ingress leaves the
  // scheduler still working on its rows. FLUSH_DONE and a START at once, or
  // at any later point of that work, must give a block that decodes as if
  // the failed one had never run.
  task automatic start_after_late_error();
    int delay;
    for (int trial = 0; trial < 32; trial++) begin
      block_gap_pct = 0;
      block_bp_pct  = 0;
      run_block("error_framing_late");
      delay = trial * 25 + random_range(0, 24);
      stage = $sformatf("START %0d cycles after a late FRAMING error", delay);
      wait_core(delay);
      random_traffic_settings();
      run_block("decode_wide");
    end
  endtask

  // Every error block is followed by a good one, after the flush.
  task automatic test_errors();
    logic [31:0] status;

    foreach (error_cases[i]) begin
      random_traffic_settings();
      run_block(error_cases[i]);
      random_traffic_settings();
      run_block(small_case);
    end

    // The same errors in later passes
    random_traffic_settings();
    run_injected("decode_inact", 8, INJECT_TLAST_MISSING, 1);
    random_traffic_settings();
    run_injected("decode_inact", 10, INJECT_TLAST_EARLY, 2);
    random_traffic_settings();
    run_injected("decode_inact", 12, INJECT_ID_SWAP, 2);
    random_traffic_settings();
    run_injected("encode_k320", 4, INJECT_TLAST_EARLY, 0);
    random_traffic_settings();
    run_block(small_case);

    start_after_late_error();

    // Flushing with the DMA still running, a fabric reset that sets the
    // ERROR flag again from the level, then FLUSH_DONE
    block_step(STEP_LOAD, error_cases[0]);
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    wait_irq(block_limit(), "error block");
    read_expect(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS after an error");
    clear_irq_status();
    write_expect(REG_CMD, CMD_START, RESP_ERROR, "START while flushing");
    fab_reset(reset_min_ns);
    settle();
    read_expect(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS after a fabric reset with ERROR high");
    clear_irq_status();
    read_status(status);
    if (!status[ST_ERROR] || !status[ST_FLUSHING] || status[ST_BUSY] || int'(status[11:8]) != exp_error)
      fail($sformatf("STATUS 0x%08h after a fabric reset while flushing", status));
    write_expect(REG_CMD, CMD_START, RESP_ERROR, "START while flushing");
    wait_ingress_done(block_limit() * 2, "flushing after an error");
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, "FLUSH_DONE while flushing");
    expect_status(1'b0, 1'b0, "after FLUSH_DONE");
    read_expect(REG_STATUS, exp_error << 8, 32'h0000_0F00, "ERROR_CODE after FLUSH_DONE");
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, "FLUSH_DONE while idle");
    expect_status(1'b0, 1'b0, "after FLUSH_DONE while idle");
    ingress_allowed = 1'b0;
    egress_run      = 1'b0;
    run_block(small_case);

    // FLUSH_DONE while the DMA still sends: beats taken until the core
    // leaves FLUSHING are discarded, and none is taken after the write
    block_step(STEP_LOAD, "error_framing_early");
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    wait_irq(block_limit(), "error block");
    clear_irq_status();
    ingress_gap_pct = 50;
    start_ingress(0, in_beats);
    wait_core(random_range(4, 40));
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, "FLUSH_DONE while beats arrive");
    ingress_allowed = 1'b0;
    wait_core(50);
    drop_ingress();
    expect_status(1'b0, 1'b0, "after FLUSH_DONE while beats arrive");
    egress_run = 1'b0;
    run_block(small_case);

    // An adjacency overflow leaves requests in the tuple generator, which
    // the next START drains. The scheduler's ID port opens in the cycle after
    // the drain ends, and a block of one-beat symbols at the full rate shows
    // that cycle in the pace of its first beats, which the two-entry ID tap
    // holds back. It runs last, so that the blocks above keep their draws.
    block_gap_pct = 0;
    block_bp_pct  = 0;
    run_block("error_adj_overflow");
    run_block("decode_flag_link");
    for (int i = 0; i < FROZEN_DRAIN_BEATS; i++)
      if (accept_offset[i] != FROZEN_DRAIN_ACCEPT[i])
        fail($sformatf("decode_flag_link after a generator drain: ingress beat %0d taken %0d cycles after the first, the frozen RTL %0d",
                       i, accept_offset[i], FROZEN_DRAIN_ACCEPT[i]));
  endtask

  // ===========================================================================
  // Registers and commands that meet
  // ===========================================================================

  task automatic check_register_field(input logic [7:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] value;
    write_ok(addr, 32'hFFFF_FFFF);
    read_expect(addr, mask, 32'hFFFF_FFFF, {name, " all ones"});
    value = next_random(test_random);
    write_ok(addr, value);
    read_expect(addr, value & mask, 32'hFFFF_FFFF, {name, " random"});
    write_ok(addr, 32'h0);
    read_expect(addr, 32'h0, 32'hFFFF_FFFF, {name, " zero"});
  endtask

  task automatic check_registers();
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    write_ok(REG_ID, 32'hFFFF_FFFF);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_register_field(REG_CTRL, CTRL_WRITABLE, "CTRL");
    check_register_field(REG_K, 32'h1FF, "K");
    check_register_field(REG_NUM_RX, 32'h3FF, "NUM_RX");
    check_register_field(REG_SYM_BEATS, 32'hFF, "SYM_BEATS");
    check_register_field(REG_REPAIR_FIRST, 32'hFFFF, "REPAIR_FIRST");
    check_register_field(REG_REPAIR_COUNT, 32'h3FF, "REPAIR_COUNT");
    read_expect(REG_CMD, 32'h0, 32'hFFFF_FFFF, "CMD reads zero");

    for (int addr = int'(REG_INACT_COUNT); addr <= int'(REG_BLOCK_CYCLES); addr += 4) begin
      logic [31:0] previous;
      read_ok(addr[7:0], previous);
      write_ok(addr[7:0], 32'hFFFF_FFFF);
      read_expect(addr[7:0], previous, 32'hFFFF_FFFF, "read-only register after a write");
    end
    write_ok(REG_STATUS, 32'hFFFF_FFFF);
    expect_status(1'b0, 1'b0, "STATUS after a write");
    write_ok(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones");

    for (int addr = int'(REG_LAST) + 4; addr < 256; addr += 4) begin
      write_ok(addr[7:0], 32'hFFFF_FFFF);
      read_expect(addr[7:0], 32'h0, 32'hFFFF_FFFF, "unmapped offset");
    end

    // Sizes other than a word get ERROR and change nothing
    write_ok(REG_CTRL, 32'h0000_0102);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      xfer_addr[0]  = REG_CTRL;
      xfer_write[0] = 1'b1;
      xfer_size[0]  = size[2:0];
      xfer_wdata[0] = 32'hFFFF_FFFF;
      xfer_addr[1]  = REG_CTRL;
      xfer_write[1] = 1'b0;
      xfer_size[1]  = size[2:0];
      xfer_addr[2]  = REG_CTRL;
      xfer_write[2] = 1'b0;
      xfer_size[2]  = 3'b010;
      ahb_run(3);
      if (xfer_resp[0] != RESP_ERROR || xfer_resp[1] != RESP_ERROR || xfer_resp[2] != RESP_OKAY)
        fail($sformatf("HSIZE %0d: responses %s %s %s, expected ERROR ERROR OKAY", size,
                       resp_text(xfer_resp[0]), resp_text(xfer_resp[1]), resp_text(xfer_resp[2])));
      if (xfer_rdata[2] != 32'h0000_0102)
        fail($sformatf("HSIZE %0d write changed CTRL to 0x%08h", size, xfer_rdata[2]));
    end
    xfer_size[0] = 3'b010;
    xfer_size[1] = 3'b010;

    // Back-to-back writes and reads
    for (int i = 0; i < 8; i++) begin
      xfer_addr[i]  = REG_REPAIR_FIRST;
      xfer_write[i] = (i % 2 == 0);
      xfer_size[i]  = 3'b010;
      xfer_wdata[i] = next_random(test_random);
    end
    ahb_run(8);
    for (int i = 0; i < 8; i++) begin
      if (xfer_resp[i] != RESP_OKAY)
        fail($sformatf("back-to-back transfer %0d got %s", i, resp_text(xfer_resp[i])));
      if (i % 2 == 1 && xfer_rdata[i] != (xfer_wdata[i-1] & 32'hFFFF))
        fail($sformatf("back-to-back read %0d returned 0x%08h, expected 0x%08h", i, xfer_rdata[i], xfer_wdata[i-1] & 32'hFFFF));
    end

    write_ok(REG_CTRL, 32'h0);
    write_expect(REG_CMD, 32'h0, RESP_OKAY, "CMD zero");
    write_expect(REG_CMD, 32'h3, RESP_ERROR, "CMD with START and FLUSH_DONE");
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, "FLUSH_DONE while idle");
    expect_status(1'b0, 1'b0, "after commands at an idle core");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after commands at an idle core");
  endtask

  task automatic refuse_start(input logic [7:0] addr, input logic [31:0] value, input string what);
    write_ok(addr, value);
    write_expect(REG_CMD, CMD_START, RESP_ERROR, what);
    expect_status(1'b0, 1'b0, {what, " STATUS"});
  endtask

  task automatic check_bad_configurations();
    string decode_name;

    decode_name = two_pass_case;
    block_step(STEP_LOAD, decode_name);
    block_step(STEP_CONFIGURE, "");
    refuse_start(REG_K, 0, "START with K = 0");
    refuse_start(REG_K, 321, "START with K = 321");
    refuse_start(REG_K, 511, "START with K = 511");
    write_ok(REG_K, cfg_k);
    refuse_start(REG_SYM_BEATS, 0, "START with SYM_BEATS = 0");
    refuse_start(REG_SYM_BEATS, 129, "START with SYM_BEATS = 129");
    refuse_start(REG_SYM_BEATS, 255, "START with SYM_BEATS = 255");
    write_ok(REG_SYM_BEATS, cfg_sym_beats);
    refuse_start(REG_NUM_RX, 0, "decode START with NUM_RX = 0");
    refuse_start(REG_NUM_RX, 512 - s_rows - h_rows, "decode START with S+H+NUM_RX = 512");
    refuse_start(REG_NUM_RX, 1023, "decode START with NUM_RX = 1023");
    write_ok(REG_NUM_RX, cfg_num_rx);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after refused STARTs");

    // The largest decode block is accepted and then ended by a core reset
    write_ok(REG_NUM_RX, 511 - s_rows - h_rows);
    ingress_allowed = 1'b1;
    write_expect(REG_CMD, CMD_START, RESP_OKAY, "decode START with S+H+NUM_RX = 511");
    expect_status(1'b1, 1'b0, "decode block with S+H+NUM_RX = 511");
    core_reset(reset_min_ns);
    settle();
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a core reset");
    end_flush("after a core reset of a started block");

    block_step(STEP_LOAD, encode_case);
    block_step(STEP_CONFIGURE, "");
    refuse_start(REG_REPAIR_COUNT, 0, "encode START with REPAIR_COUNT = 0");
    write_ok(REG_REPAIR_COUNT, cfg_repair_count);
    refuse_start(REG_K, 0, "encode START with K = 0");
    write_ok(REG_K, cfg_k);

    // Encode ignores NUM_RX, so zero is accepted
    write_ok(REG_NUM_RX, 0);
    block_step(STEP_START, "");
    block_step(STEP_FINISH, "");
  endtask

  // START and FLUSH_DONE while busy, and new configuration values, leave
  // the running block as it was started.
  task automatic check_commands_while_busy(input string name);
    logic [31:0] junk;

    block_step(STEP_LOAD, name);
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    write_expect(REG_CMD, CMD_START, RESP_ERROR, "START while busy");
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_ERROR, "FLUSH_DONE while busy");
    write_expect(REG_CMD, 32'h3, RESP_ERROR, "CMD 3 while busy");
    write_expect(REG_CMD, 32'h0, RESP_OKAY, "CMD 0 while busy");
    junk = next_random(test_random);
    write_ok(REG_CTRL, (ctrl_shadow & ~32'h0000_7F01) | {17'd0, junk[14:8], 7'd0, ~cfg_mode[0]});
    write_ok(REG_K, {23'd0, junk[8:0]});
    write_ok(REG_NUM_RX, {22'd0, junk[25:16]});
    write_ok(REG_SYM_BEATS, {24'd0, junk[31:24]});
    write_ok(REG_REPAIR_FIRST, junk);
    write_ok(REG_REPAIR_COUNT, {22'd0, junk[9:0]});
    read_expect(REG_K, {23'd0, junk[8:0]}, 32'hFFFF_FFFF, "K written while busy");
    read_expect(REG_SYM_BEATS, {24'd0, junk[31:24]}, 32'hFFFF_FFFF, "SYM_BEATS written while busy");
    expect_status(1'b1, 1'b0, "after commands while busy");
    block_step(STEP_FINISH, "");
  endtask

  // A configuration write directly ahead of START is captured by it, and
  // irq follows the flags and enables within a cycle.
  task automatic check_start_capture();
    block_step(STEP_LOAD, two_pass_case);
    block_step(STEP_CONFIGURE, "");
    write_ok(REG_SYM_BEATS, cfg_sym_beats == 1 ? 2 : 1);
    ingress_gap_pct = 0;
    egress_bp_pct   = 0;
    holdoff_check   = 1'b1;
    egress_hold     = -1;
    start_egress(out_beats);
    start_ingress(0, in_beats);
    ingress_allowed = 1'b1;
    xfer_addr[0]  = REG_SYM_BEATS;
    xfer_write[0] = 1'b1;
    xfer_size[0]  = 3'b010;
    xfer_wdata[0] = cfg_sym_beats;
    xfer_addr[1]  = REG_CMD;
    xfer_write[1] = 1'b1;
    xfer_size[1]  = 3'b010;
    xfer_wdata[1] = CMD_START;
    start_cycle = core_cycle;
    ahb_run(2);
    if (xfer_resp[0] != RESP_OKAY || xfer_resp[1] != RESP_OKAY)
      fail($sformatf("SYM_BEATS write and START back to back got %s and %s", resp_text(xfer_resp[0]), resp_text(xfer_resp[1])));
    wait_irq(block_limit(), "block started right after a configuration write");
    write_ok(REG_CTRL, ctrl_shadow & ~32'h6);
    repeat (2) @(posedge clk_fab);
    if (irq !== 1'b0) fail("irq still high one cycle after DONE_IE was cleared");
    write_ok(REG_CTRL, ctrl_shadow);
    repeat (2) @(posedge clk_fab);
    if (irq !== 1'b1) fail("irq still low one cycle after DONE_IE was set");
    block_step(STEP_FINISH, "");
  endtask

  // A W1C write of ERROR meeting the DONE event: ERROR is cleared and DONE
  // set, whatever the order.
  task automatic sweep_clear_against_done();
    logic [31:0] flags;
    for (int offset = 0; offset <= 12; offset++) begin
      block_step(STEP_LOAD, "error_framing_missing");
      block_step(STEP_CONFIGURE, "");
      block_step(STEP_START, "");
      wait_irq(block_limit(), "error block");
      wait_ingress_done(block_limit(), "error block");
      write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, "FLUSH_DONE");
      ingress_allowed = 1'b0;
      egress_run      = 1'b0;

      irq_status_before = 32'h2;
      block_step(STEP_LOAD, sweep_case);
      block_step(STEP_CONFIGURE, "");
      block_step(STEP_START, "");
      irq_status_before = 32'h0;
      egress_hold = out_beats - 1;
      wait (m_axis_tvalid && egress_next == out_beats - 1);
      @(posedge clk_fab);
      egress_hold = -1;
      wait_fab(offset);
      write_ok(REG_IRQ_STATUS, 32'h2);
      wait_not_busy(block_limit(), "block with a W1C at its end");
      read_ok(REG_IRQ_STATUS, flags);
      if (flags != 32'h1)
        fail($sformatf("IRQ_STATUS 0x%08h after clearing ERROR %0d cycles from the DONE event", flags, offset));
      block_step(STEP_FINISH, "");
    end
  endtask

  task automatic test_commands();
    check_registers();
    sweep_clear_against_done();
    check_start_capture();
    check_bad_configurations();
    random_traffic_settings();
    check_commands_while_busy(two_pass_case);
    check_commands_while_busy(encode_case);
    run_block(small_case);
  endtask

  // ===========================================================================
  // Fabric reset
  // ===========================================================================

  // R6 AHB access in the first clk_fab edges after the fabric reset: write
  // and read back CTRL from edge first_edge on, with the core reset off (0),
  // asserted and released with it (1), or held past the accesses (2).
  task automatic check_first_access(input int first_edge, input int core_mode);
    logic [31:0] value1;
    logic [31:0] value2;
    string       what;

    what   = $sformatf("R6 access from clk_fab edge %0d after the fabric reset (core reset mode %0d)", first_edge, core_mode);
    value1 = next_random(test_random);
    value2 = next_random(test_random);
    @(posedge clk_fab);
    #(random_fraction() * fab_period);
    if (core_mode != 0) begin
      egress_end      = egress_next;
      ingress_allowed = 1'b1;
      rst_core_n      = 1'b0;
    end
    rst_fab_n = 1'b0;
    #(reset_min_ns);
    @(negedge clk_fab);
    if (core_mode == 1) rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (first_edge - 1) @(negedge clk_fab);
    ahb_now = 1'b1;

    xfer_addr[0] = REG_CTRL;       xfer_write[0] = 1'b1; xfer_wdata[0] = value1;
    xfer_addr[1] = REG_CTRL;       xfer_write[1] = 1'b0;
    xfer_addr[2] = REG_CTRL;       xfer_write[2] = 1'b1; xfer_wdata[2] = value2;
    xfer_addr[3] = REG_CTRL;       xfer_write[3] = 1'b0;
    xfer_addr[4] = REG_ID;         xfer_write[4] = 1'b0;
    xfer_addr[5] = REG_IRQ_STATUS; xfer_write[5] = 1'b0;
    for (int i = 0; i < 6; i++) xfer_size[i] = 3'b010;
    ahb_run(6);
    for (int i = 0; i < 6; i++)
      if (xfer_resp[i] != RESP_OKAY)
        fail($sformatf("%s: transfer %0d got %s", what, i, resp_text(xfer_resp[i])));
    if (xfer_rdata[1] != (value1 & CTRL_WRITABLE) || xfer_rdata[3] != (value2 & CTRL_WRITABLE))
      fail($sformatf("%s: CTRL read 0x%08h and 0x%08h, expected 0x%08h and 0x%08h", what,
                     xfer_rdata[1], xfer_rdata[3], value1 & CTRL_WRITABLE, value2 & CTRL_WRITABLE));
    if (xfer_rdata[4] != ID_VALUE || xfer_rdata[5] != 32'h0)
      fail($sformatf("%s: ID 0x%08h IRQ_STATUS 0x%08h", what, xfer_rdata[4], xfer_rdata[5]));

    if (core_mode == 2) begin
      #(random_fraction() * core_period);
      rst_core_n = 1'b1;
    end
    write_ok(REG_CTRL, 32'h0);
    settle();
    if (core_mode != 0) end_flush(what);
    else expect_status(1'b0, 1'b0, what);
  endtask

  // R7 fabric reset during a block phase: BUSY still shows, START gets
  // ERROR, and the block completes with its egress and results intact.
  task automatic fab_reset_in_phase(input int phase);
    string what;

    what = $sformatf("R7 fabric reset in %s", phase_text(phase));

    stage = what;
    random_traffic_settings();
    block_step(STEP_LOAD, two_pass_case);
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    wait_phase(phase);
    egress_freeze = 1'b1;
    fab_reset(reset_min_ns + random_fraction() * 4.0 * fab_period);
    wait_fab(6);
    expect_status(1'b1, 1'b0, what);
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, " CTRL"});
    read_expect(REG_K, 32'h0, 32'hFFFF_FFFF, {what, " K"});
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    block_step(STEP_CONFIGURE, "");
    write_expect(REG_CMD, CMD_START, RESP_ERROR, {what, " START"});
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_ERROR, {what, " FLUSH_DONE"});
    expect_status(1'b1, 1'b0, what);
    egress_freeze = 1'b0;
    block_step(STEP_FINISH, "");
  endtask

  // A fabric reset drops irq at once and clears the flags of a block that
  // has ended.
  task automatic fab_reset_with_irq();
    block_step(STEP_LOAD, small_case);
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    wait_irq(block_limit(), "block before a fabric reset");
    #(random_fraction() * fab_period);
    fab_reset(reset_min_ns);
    settle();
    if (irq !== 1'b0) fail("irq high after a fabric reset");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a fabric reset");
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a fabric reset");
    expect_status(1'b0, 1'b0, "after a fabric reset of an ended block");
    if (egress_next != out_beats)
      fail($sformatf("%0d of %0d egress beats before the fabric reset", egress_next, out_beats));
    ingress_allowed = 1'b0;
    egress_run      = 1'b0;
  endtask

  task automatic test_fab_reset();
    fab_reset_with_irq();
    for (int mode = 0; mode < 3; mode++)
      for (int edge_index = 1; edge_index <= 3; edge_index++)
        check_first_access(edge_index, mode);
    run_block(small_case);

    measure_solve();
    for (int phase = 0; phase < 7; phase++)
      fab_reset_in_phase(phase);
    run_block(small_case);
  endtask

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // Core reset during a block phase: no interrupt, the core flushes, the
  // results read 0, and the same block then decodes from the start.
  task automatic core_reset_in_phase(input int phase, input bit drain);
    real   delay;
    real   length;
    int    valid;
    string what;

    what = $sformatf("core reset in %s", phase_text(phase));

    stage = what;
    random_traffic_settings();
    block_step(STEP_LOAD, two_pass_case);
    block_step(STEP_CONFIGURE, "");
    block_step(STEP_START, "");
    wait_phase(phase);
    delay  = random_fraction() * core_period;
    length = reset_min_ns + random_fraction() * 6.0 * core_period;
    fork
      result_reads();
      begin
        wait_fab(2);
        #(delay);
        core_reset(length);
      end
    join
    check_result_reads(1'b1, 1'b1, 0, 0, 0, what, valid);
    settle();
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    if (irq !== 1'b0) fail({what, ": irq high"});
    expect_results_zero(what);
    if (drain) wait_ingress_done(block_limit(), what);
    end_flush(what);
    egress_run = 1'b0;
    run_block(two_pass_case);
  endtask

  // A beat offered across the release is taken only by the flushing core,
  // never at the release edges, and a beat offered to the idle core waits.
  task automatic check_beat_at_release();
    block_step(STEP_LOAD, small_case);
    ingress_allowed = 1'b0;
    start_ingress(0, 1);
    wait_core(20);
    if (ingress_count != 0) fail("beat accepted by the idle core");
    @(posedge clk_core);
    #(random_fraction() * core_period);
    core_reset(reset_min_ns);
    wait (ingress_count == 1);
    settle();
    end_flush("beat across a core reset");
    run_block(small_case);
  endtask

  task automatic check_commands_in_core_reset();
    logic [31:0] status;

    block_step(STEP_LOAD, small_case);
    block_step(STEP_CONFIGURE, "");
    egress_end      = egress_next;
    ingress_allowed = 1'b1;
    rst_core_n      = 1'b0;
    wait_fab(8);
    read_status(status);
    if (!status[ST_CORE_IN_RESET] || status[ST_BUSY])
      fail($sformatf("STATUS 0x%08h during a core reset", status));
    write_expect(REG_CMD, CMD_START, RESP_ERROR, "START during a core reset");
    write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_ERROR, "FLUSH_DONE during a core reset");
    read_expect(REG_K, cfg_k, 32'hFFFF_FFFF, "K during a core reset");
    #(random_fraction() * core_period);
    rst_core_n = 1'b1;
    settle();
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a core reset");
    read_expect(REG_K, cfg_k, 32'hFFFF_FFFF, "K after a core reset");
    end_flush("after commands during a core reset");
    run_block(small_case);
  endtask

  // Scan mode bypasses the core reset synchronizer and forces every clock
  // gate on. The flushing core then takes an offered beat within two edges
  // of the release, which the synchronizer would forbid, and the idle
  // result registers hold their values with their clock running.
  task automatic check_scan_reset_bypass();
    longint release_cycle;

    stage = "core reset in scan mode";
    block_step(STEP_LOAD, small_case);
    ingress_allowed = 1'b1;
    @(negedge clk_core);
    scan_mode  = 1'b1;
    rst_core_n = 1'b0;
    start_ingress(0, 1);
    wait_core(8);
    if (ingress_count != 0) fail("beat accepted during a core reset in scan mode");
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    release_cycle = core_cycle;
    wait_core(2);
    @(negedge clk_core);
    if (ingress_count != 1)
      fail($sformatf("scan mode: no beat taken in the two edges after the core reset released (%0d edges)",
                     core_cycle - release_cycle));
    wait_core(40);
    read_expect(REG_BLOCK_CYCLES, 32'h0, 32'hFFFF_FFFF, "BLOCK_CYCLES after a core reset in scan mode");
    wait_core(40);
    read_expect(REG_BLOCK_CYCLES, 32'h0, 32'hFFFF_FFFF, "BLOCK_CYCLES of the idle core in scan mode");
    @(negedge clk_core);
    scan_mode = 1'b0;
    core_reset(reset_min_ns);
    settle();
    end_flush("after a core reset in scan mode");
    run_block(small_case);
  endtask

  // Reads STATUS in every other transfer and the four result registers in
  // turn between, all back to back.
  task automatic result_reads();
    for (int i = 0; i < MAX_XFERS; i++) begin
      case (i % 8)
        1:       xfer_addr[i] = REG_INACT_COUNT;
        3:       xfer_addr[i] = REG_SCHED_WORDS;
        5:       xfer_addr[i] = REG_OP_TRACE;
        7:       xfer_addr[i] = REG_BLOCK_CYCLES;
        default: xfer_addr[i] = REG_STATUS;
      endcase
      xfer_write[i] = 1'b0;
      xfer_size[i]  = 3'b010;
    end
    ahb_run(MAX_XFERS);
  endtask

  function automatic string result_name(input int index);
    case (index)
      0:       return "INACT_COUNT";
      1:       return "SCHED_WORDS";
      2:       return "OP_TRACE";
      default: return "BLOCK_CYCLES";
    endcase
  endfunction

  // Judges result_reads() across a core reset. STATUS passes from before
  // the reset (stage 0) through CORE_IN_RESET (1) to after the release (2).
  // A STATUS with BUSY and CORE_IN_RESET at 0 holds the finished block's
  // ERROR_CODE in stage 0 (none may show in mid-block) and 0 in stage 2.
  // No transfer reads STATUS and a result together, so a result read is
  // judged only between two such STATUS reads of one stage.
  task automatic check_result_reads(input bit in_block, input bit reset_done, input int error_code,
                                    input longint cycles_low, input longint cycles_high,
                                    input string what, output int valid_reads);
    int          stage_of [0:MAX_XFERS-1];
    bit          valid    [0:MAX_XFERS-1];
    int          current   = 0;
    int          index;
    logic [3:0]  zero_seen = '0;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;

    valid_reads = 0;
    for (int i = 0; i < MAX_XFERS; i++)
      if (xfer_resp[i] != RESP_OKAY)
        fail($sformatf("%s: read of 0x%02h got %s", what, xfer_addr[i], resp_text(xfer_resp[i])));

    // STATUS reads
    for (int i = 0; i < MAX_XFERS; i += 2) begin
      status = xfer_rdata[i];
      if (current == 0 && status[ST_CORE_IN_RESET])
        current = 1;
      else if (current == 1 && !status[ST_CORE_IN_RESET])
        current = 2;
      else if (current == 2 && status[ST_CORE_IN_RESET])
        fail($sformatf("%s: STATUS 0x%08h in read %0d shows CORE_IN_RESET again", what, status, i));
      stage_of[i] = current;
      valid[i]    = !status[ST_BUSY] && !status[ST_CORE_IN_RESET];
      if (current == 0 && valid[i]) begin
        if (in_block)
          fail($sformatf("%s: STATUS 0x%08h in read %0d shows BUSY 0 before the reset", what, status, i));
        if (int'(status[11:8]) != error_code)
          fail($sformatf("%s: STATUS 0x%08h in read %0d, expected ERROR_CODE %0d", what, status, i, error_code));
        valid_reads++;
      end
      if (current == 2 && (status[ST_BUSY] || status[11:8] != 4'd0))
        fail($sformatf("%s: STATUS 0x%08h in read %0d after the release, expected BUSY 0 and ERROR_CODE 0", what, status, i));
    end

    // Result reads
    for (int i = 1; i + 1 < MAX_XFERS; i += 2) begin
      if (!valid[i-1] || !valid[i+1] || stage_of[i-1] != stage_of[i+1]) continue;
      index = (i % 8) / 2;
      value = xfer_rdata[i];
      if (stage_of[i-1] == 2) begin
        zero_seen[index] = 1'b1;
        if (value != 32'd0)
          fail($sformatf("%s: %s read 0x%08h in read %0d after the release, expected 0", what, result_name(index), value, i));
      end else if (index == 3) begin
        if (longint'(value) < cycles_low || longint'(value) > cycles_high)
          fail($sformatf("%s: BLOCK_CYCLES read %0d in read %0d, expected %0d..%0d", what, value, i, cycles_low, cycles_high));
      end else begin
        expected = index == 0 ? exp_inact : index == 1 ? exp_sched_words : exp_op_trace;
        if (value != expected)
          fail($sformatf("%s: %s read 0x%08h in read %0d, expected 0x%08h", what, result_name(index), value, i, expected));
      end
    end
    if (reset_done && zero_seen != 4'hF)
      fail($sformatf("%s: reads ended before every result register was read after the release", what));
  endtask

  // Results across a core reset at the end of a block. An error block sets
  // ERROR_CODE, which the good block after it keeps. The core reset falls
  // offset clk_core cycles after the last egress beat is taken, from before
  // BUSY falls until a few clk_fab cycles after the fabric takes the results
  // (the reference block without a reset gives that time by its DONE).
  // The test's random state is put back at the end, so that the steps that
  // follow draw as they would without the sweep.
  task automatic sweep_results_at_end();
    logic [63:0] saved_random;
    longint      cycles_low;
    int          window = 0;
    int          waited;
    int          valid;
    logic [31:0] flags;
    string       outcome = "";
    string       what;

    saved_random  = test_random;
    block_gap_pct = 0;
    block_bp_pct  = 0;
    for (int offset = -1; offset <= window; offset++) begin
      what  = offset < 0 ? "results at the end of a block"
                         : $sformatf("core reset %0d cycles after the last egress beat", offset);
      stage = what;
      run_block("error_framing_early");
      block_step(STEP_LOAD, sweep_case);
      block_step(STEP_CONFIGURE, "");
      block_step(STEP_START, "");
      egress_hold = out_beats - 1;
      wait (m_axis_tvalid && egress_next == out_beats - 1);
      @(negedge clk_core);
      egress_hold = -1;
      wait (egress_next == out_beats);
      cycles_low = egress_last_cycle - ingress_first_cycle - 8;

      fork
        result_reads();
        if (offset < 0) begin
          waited = 0;
          while (irq !== 1'b1 && waited < 200) begin
            @(posedge clk_core);
            waited++;
          end
          window = waited + int'(3.0 * fab_period / core_period) + 1;
        end else begin
          wait_core(offset);
          #(0.1 + random_fraction() * (core_period - 0.2));
          core_reset(reset_min_ns);
        end
      join
      check_result_reads(1'b0, offset >= 0, ERR_FRAMING, cycles_low, core_cycle - start_cycle, what, valid);

      if (offset < 0) begin
        if (irq !== 1'b1) fail($sformatf("%s: no interrupt", what));
        read_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
        clear_irq_status();
        if (valid == 0) fail($sformatf("%s: no STATUS read without BUSY", what));
      end else begin
        settle();
        read_ok(REG_IRQ_STATUS, flags);
        if (flags[1]) fail($sformatf("%s: IRQ_STATUS 0x%08h shows ERROR", what, flags));
        clear_irq_status();
        end_flush(what);
        outcome = {outcome, valid > 0 ? "V" : "-"};
      end
      ingress_allowed = 1'b0;
      egress_run      = 1'b0;
    end
    note($sformatf("results read back to back, core reset 0..%0d cycles after the last egress beat: %s", window, outcome));
    test_random = saved_random;
  endtask

  task automatic test_core_reset();
    measure_solve();
    for (int phase = 0; phase < 7; phase++)
      core_reset_in_phase(phase, phase % 2 == 1);
    check_beat_at_release();
    check_commands_in_core_reset();
    check_scan_reset_bypass();
    sweep_results_at_end();
  endtask

  // ===========================================================================
  // Resets in every cycle of a transfer between the clocks
  // ===========================================================================

  int command_resp = RESP_NONE;
  bit command_busy = 1'b0;

  task automatic issue_start_background();
    int resp;
    command_busy = 1'b1;
    command_resp = RESP_NONE;
    fork
      begin
        ahb_write_resp(REG_CMD, CMD_START, resp);
        command_resp = resp;
        command_busy = 1'b0;
      end
    join_none
  endtask

  // R9 command transfer: the reset falls offset clk_fab edges after the
  // START write begins, so every cycle of its wait states is hit. kind 0 is
  // the core reset, 1 the fabric reset, 2 both.
  task automatic sweep_command(input int kind);
    logic [31:0] status;
    string       outcome = "";
    string       name;
    string       what;

    name = kind == 0 ? "core" : kind == 1 ? "fabric" : "both";
    for (int offset = 0; offset <= 20; offset++) begin
      what = $sformatf("R9 %s reset %0d cycles into a START write", name, offset);
      stage = what;
      block_step(STEP_LOAD, sweep_case);
      block_step(STEP_CONFIGURE, "");
      @(posedge clk_fab);
      start_cycle = core_cycle;
      issue_start_background();
      wait_fab(offset);
      #(0.1 + random_fraction() * (fab_period - 0.2));
      case (kind)
        0: core_reset(reset_min_ns);
        1: fab_reset(reset_min_ns);
        default: begin
          egress_end      = egress_next;
          ingress_allowed = 1'b1;
          rst_core_n      = 1'b0;
          fab_reset(reset_min_ns);
          rst_core_n      = 1'b1;
        end
      endcase
      wait (!command_busy);
      settle();
      read_status(status);

      if (kind == 1) begin
        if (command_resp == RESP_ERROR)
          fail($sformatf("%s: START refused", what));
        if (command_resp == RESP_OKAY && !status[ST_BUSY])
          fail($sformatf("%s: START acknowledged but STATUS 0x%08h", what, status));
        if (status[ST_BUSY]) begin
          outcome = {outcome, "B"};
          write_ok(REG_CTRL, ctrl_shadow);
          ingress_gap_pct = 0;
          egress_bp_pct   = 0;
          holdoff_check   = 1'b1;
          ingress_allowed = 1'b1;
          start_egress(out_beats);
          start_ingress(0, in_beats);
          block_step(STEP_FINISH, "");
        end else begin
          outcome = {outcome, "-"};
          read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
          if (status[ST_FLUSHING] || status[ST_ERROR])
            fail($sformatf("%s: STATUS 0x%08h", what, status));
          run_block(sweep_case);
        end
      end else begin
        if (kind == 0 && command_resp != RESP_OKAY && command_resp != RESP_ERROR)
          fail($sformatf("%s: START got %s", what, resp_text(command_resp)));
        if (offset == 0 && command_resp == RESP_OKAY)
          fail($sformatf("%s: START acknowledged by a core in reset", what));
        outcome = {outcome, command_resp == RESP_OKAY ? "O" : command_resp == RESP_ERROR ? "E" : "R"};
        read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
        end_flush(what);
        run_block(sweep_case);
      end
    end
    note($sformatf("R9 START write, %s reset at offsets 0..20: %s", name, outcome));
  endtask

  // R9 status transfer: the last egress beat is held, released, and the
  // reset falls offset clk_fab edges from that release while BUSY falls
  // and DONE is raised.
  task automatic sweep_status(input bit fabric);
    logic [31:0] status;
    logic [31:0] flags;
    int          rises;
    bit          done_before;
    string       outcome = "";
    string       what;

    for (int offset = -8; offset <= 12; offset++) begin
      what = $sformatf("R9 %s reset %0d cycles from the end of a block", fabric ? "fabric" : "core", offset);
      stage = what;
      block_step(STEP_LOAD, sweep_case);
      block_step(STEP_CONFIGURE, "");
      block_step(STEP_START, "");
      egress_hold = out_beats - 1;
      wait (m_axis_tvalid && egress_next == out_beats - 1);
      @(posedge clk_fab);
      rises = irq_rises;
      if (offset < 0) begin
        #(random_fraction() * fab_period);
        done_before = 1'b0;
        fork
          if (fabric) fab_reset(reset_min_ns);
          else core_reset(reset_min_ns);
        join_none
        wait_fab(-offset);
        egress_hold = -1;
        #1;
        wait (rst_fab_n && rst_core_n);
      end else begin
        egress_hold = -1;
        wait_fab(offset);
        #(0.1 + random_fraction() * (fab_period - 0.2));
        done_before = irq_rises != rises;
        if (fabric) fab_reset(reset_min_ns);
        else core_reset(reset_min_ns);
      end
      settle();
      if (fabric) wait_not_busy(block_limit(), what);
      read_status(status);
      read_ok(REG_IRQ_STATUS, flags);
      if (flags[1])
        fail($sformatf("%s: IRQ_STATUS 0x%08h shows ERROR", what, flags));
      if (flags[0] && egress_next != out_beats)
        fail($sformatf("%s: DONE with %0d of %0d egress beats", what, egress_next, out_beats));
      if (fabric) begin
        if (done_before && flags[0])
          fail($sformatf("%s: DONE raised again after the fabric reset", what));
        if (status[ST_BUSY] || status[ST_FLUSHING] || status[ST_ERROR])
          fail($sformatf("%s: STATUS 0x%08h", what, status));
        if (egress_next != out_beats)
          fail($sformatf("%s: %0d of %0d egress beats", what, egress_next, out_beats));
      end else begin
        if (done_before && !flags[0])
          fail($sformatf("%s: DONE lost by the core reset", what));
        if (status[ST_BUSY] || !status[ST_FLUSHING])
          fail($sformatf("%s: STATUS 0x%08h", what, status));
      end
      outcome = {outcome, flags[0] ? "D" : "-"};
      clear_irq_status();
      if (!fabric) end_flush(what);
      ingress_allowed = 1'b0;
      egress_run      = 1'b0;
    end
    note($sformatf("R9 block end, %s reset at offsets -8..12: %s", fabric ? "fabric" : "core", outcome));
    run_block(small_case);
  endtask

  // R9 status transfer of an error: the last ingress beat, whose missing
  // tlast ends the block, is held and released, and the reset falls offset
  // clk_fab edges from that release. ERROR stays high as a level until
  // FLUSH_DONE, so after a fabric reset its flag is always set.
  task automatic sweep_error_status(input bit fabric);
    logic [31:0] status;
    logic [31:0] flags;
    string       outcome = "";
    string       what;

    for (int offset = -8; offset <= 12; offset++) begin
      what = $sformatf("R9 %s reset %0d cycles from a FRAMING error", fabric ? "fabric" : "core", offset);
      stage = what;
      block_step(STEP_LOAD, "error_framing_missing");
      block_step(STEP_CONFIGURE, "");
      block_step(STEP_START, "");
      ingress_hold = in_beats - 1;
      wait (ingress_count == in_beats - 1);
      @(posedge clk_fab);
      if (offset < 0) begin
        #(random_fraction() * fab_period);
        fork
          if (fabric) fab_reset(reset_min_ns);
          else core_reset(reset_min_ns);
        join_none
        wait_fab(-offset);
        ingress_hold = -1;
        #1;
        wait (rst_fab_n && rst_core_n);
      end else begin
        ingress_hold = -1;
        wait_fab(offset);
        #(0.1 + random_fraction() * (fab_period - 0.2));
        if (fabric) fab_reset(reset_min_ns);
        else core_reset(reset_min_ns);
      end
      settle();
      wait_ingress_done(1000, what);
      settle();
      read_status(status);
      read_ok(REG_IRQ_STATUS, flags);
      if (flags[0])
        fail($sformatf("%s: IRQ_STATUS 0x%08h shows DONE", what, flags));
      if (fabric) begin
        if (flags != 32'h2 || !status[ST_ERROR] || !status[ST_FLUSHING] || status[ST_BUSY] || int'(status[11:8]) != ERR_FRAMING)
          fail($sformatf("%s: IRQ_STATUS 0x%08h STATUS 0x%08h", what, flags, status));
      end else begin
        if (status[ST_ERROR] || !status[ST_FLUSHING] || status[ST_BUSY])
          fail($sformatf("%s: STATUS 0x%08h", what, status));
      end
      outcome = {outcome, flags[1] ? "E" : "-"};
      clear_irq_status();
      write_expect(REG_CMD, CMD_FLUSH_DONE, RESP_OKAY, {what, " FLUSH_DONE"});
      expect_status(1'b0, 1'b0, {what, " after FLUSH_DONE"});
      ingress_allowed = 1'b0;
      egress_run      = 1'b0;
    end
    note($sformatf("R9 FRAMING error, %s reset at offsets -8..12: %s", fabric ? "fabric" : "core", outcome));
    run_block(sweep_case);
  endtask

  task automatic test_reset_sweep();
    sweep_command(0);
    sweep_command(1);
    sweep_command(2);
    sweep_status(1'b0);
    sweep_status(1'b1);
    sweep_error_status(1'b0);
    sweep_error_status(1'b1);
  endtask

  // ===========================================================================
  // Resets at the minimum length from a random state
  // ===========================================================================

  task automatic random_register_writes();
    logic [31:0] value;
    for (int i = 0; i < 12; i++) begin
      int index;
      index = random_range(1, 9);
      if (index == 2 || index == 3) continue;
      value = next_random(test_random);
      write_ok(8'(index * 4), value);
    end
  endtask

  task automatic read_config(output logic [31:0] values [0:9]);
    for (int i = 0; i < 10; i++) values[i] = '0;
    read_ok(REG_CTRL, values[1]);
    read_ok(REG_K, values[5]);
    read_ok(REG_NUM_RX, values[6]);
    read_ok(REG_SYM_BEATS, values[7]);
    read_ok(REG_REPAIR_FIRST, values[8]);
    read_ok(REG_REPAIR_COUNT, values[9]);
  endtask

  // kind 0 core alone, 1 fabric alone, 2 both with the core released
  // first, 3 both with the fabric released first, 4 both at once
  task automatic reset_from_random_state(input int kind, input bit traffic);
    logic [31:0] previous [0:9];
    logic [31:0] current  [0:9];
    logic [31:0] status;
    string       what;

    what = $sformatf("minimum-length reset kind %0d %s traffic", kind, traffic ? "with" : "without");

    stage = what;
    random_register_writes();
    if (traffic) begin
      random_traffic_settings();
      block_step(STEP_LOAD, random_range(0, 1) == 0 ? two_pass_case : encode_case);
      block_step(STEP_CONFIGURE, "");
      block_step(STEP_START, "");
      wait_core(random_range(0, estimate + in_beats));
    end else begin
      block_step(STEP_LOAD, small_case);
      start_ingress(0, random_range(0, 1));
      wait_core(random_range(1, 20));
    end
    read_config(previous);

    @(posedge clk_fab);
    #(random_fraction() * fab_period);
    case (kind)
      0: core_reset(reset_min_ns);
      1: fab_reset_min();
      default: begin
        egress_end      = egress_next;
        ingress_allowed = 1'b1;
        holdoff_check   = 1'b0;
        rst_core_n      = 1'b0;
        rst_fab_n       = 1'b0;
        #(reset_min_ns);
        if (kind == 2) begin
          rst_core_n = 1'b1;
          #(random_fraction() * 3.0 * fab_period);
          @(negedge clk_fab);
          rst_fab_n = 1'b1;
        end else if (kind == 3) begin
          @(negedge clk_fab);
          rst_fab_n = 1'b1;
          #(random_fraction() * 3.0 * core_period);
          rst_core_n = 1'b1;
        end else begin
          @(negedge clk_fab);
          rst_fab_n  = 1'b1;
          rst_core_n = 1'b1;
        end
      end
    endcase
    settle();

    read_ok(REG_IRQ_STATUS, status);
    if (status[1] || (status[0] && egress_next != out_beats))
      fail($sformatf("%s: IRQ_STATUS 0x%08h with %0d of %0d egress beats", what, status, egress_next, out_beats));
    if (kind == 0) write_ok(REG_IRQ_STATUS, 32'h3);

    if (kind == 0) begin
      read_config(current);
      for (int i = 0; i < 10; i++)
        if (current[i] != previous[i])
          fail($sformatf("%s: register 0x%02h changed from 0x%08h to 0x%08h", what, i * 4, previous[i], current[i]));
      expect_results_zero(what);
    end else begin
      check_reset_values(kind != 1, what);
    end

    if (kind == 1) begin
      read_status(status);
      if (status[ST_BUSY]) begin
        if (!traffic) fail($sformatf("%s: STATUS 0x%08h without a block", what, status));
        write_ok(REG_CTRL, 32'h6);
        wait_irq(block_limit(), what);
        if (egress_next != out_beats || ingress_count != in_beats)
          fail($sformatf("%s: block ended with %0d/%0d ingress and %0d/%0d egress beats", what, ingress_count, in_beats, egress_next, out_beats));
        read_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
        check_results(what);
        clear_irq_status();
      end else if (status[ST_FLUSHING]) begin
        end_flush(what);
      end
      drop_ingress();
    end else begin
      end_flush(what);
    end
    ingress_allowed = 1'b0;
    egress_run      = 1'b0;
    random_traffic_settings();
    run_block(random_range(0, 1) == 0 ? small_case : encode_case);
  endtask

  task automatic test_reset_min();
    for (int i = 0; i < 10; i++)
      reset_from_random_state(i % 5, i >= 5);
  endtask

  // ===========================================================================
  // Throughput
  // ===========================================================================

  // Ingress, solve and egress of each pass of the last block
  longint pass_ingress_cycles [0:MAX_PASSES-1];
  longint pass_solve_cycles   [0:MAX_PASSES-1];
  longint pass_egress_cycles  [0:MAX_PASSES-1];

  // Ingress offered in every cycle and the egress never held off
  task automatic run_throughput_block(input string name, output longint span);
    block_gap_pct = 0;
    block_bp_pct  = 0;
    run_block(name);
    span = egress_last_cycle - ingress_first_cycle;
    for (int p = 0; p < passes; p++) begin
      pass_ingress_cycles[p] = pass_in_done_cycle[p] - pass_in_first_cycle[p];
      pass_solve_cycles[p]   = pass_out_valid_cycle[p] - pass_in_done_cycle[p];
      pass_egress_cycles[p]  = pass_out_last_cycle[p] - pass_out_valid_cycle[p];
      note($sformatf("pass %0d: ingress %5d cycles, solve %5d cycles, egress %5d cycles", p,
                     pass_ingress_cycles[p], pass_solve_cycles[p], pass_egress_cycles[p]));
    end
    note($sformatf("%s: %0d inactivated columns, %0d schedule words, model estimate %0d cycles",
                   name, exp_inact, exp_sched_words, estimate));
  endtask

  task automatic check_frozen(input string name, input longint span, input longint frozen_span,
                              input longint pass0_ingress, input longint pass0_solve,
                              input longint pass_ingress, input longint pass_solve, input longint pass_egress);
    if (span != frozen_span)
      fail($sformatf("%s took %0d cycles, the frozen RTL %0d", name, span, frozen_span));
    for (int p = 0; p < passes; p++)
      if (pass_ingress_cycles[p] != (p == 0 ? pass0_ingress : pass_ingress) ||
          pass_solve_cycles[p] != (p == 0 ? pass0_solve : pass_solve) || pass_egress_cycles[p] != pass_egress)
        fail($sformatf("%s pass %0d: ingress %0d, solve %0d, egress %0d cycles differ from the frozen RTL", name, p,
                       pass_ingress_cycles[p], pass_solve_cycles[p], pass_egress_cycles[p]));
  endtask

  // The typical block and the slowest of the survey. Only the slower one
  // is the figure, so that the goal judges the target on it.
  task automatic test_workload();
    longint typical;
    longint slowest;

    run_throughput_block("workload", typical);
    $display("FIGURE decode_cycles_typical %0d", typical);
    check_frozen("workload", typical, FROZEN_DECODE_CYCLES, FROZEN_PASS0_INGRESS, FROZEN_PASS0_SOLVE,
                 FROZEN_PASS_INGRESS, FROZEN_PASS_SOLVE, FROZEN_PASS_EGRESS);

    run_throughput_block("workload_slowest", slowest);
    check_frozen("workload_slowest", slowest, FROZEN_SLOWEST_CYCLES, FROZEN_SLOWEST_PASS0_INGRESS,
                 FROZEN_SLOWEST_PASS0_SOLVE, FROZEN_SLOWEST_PASS_INGRESS, FROZEN_SLOWEST_PASS_SOLVE,
                 FROZEN_SLOWEST_PASS_EGRESS);
    $display("FIGURE decode_cycles %0d", typical > slowest ? typical : slowest);
  endtask

  // One block from +case_dir and +case, for the RTL throughput survey
  task automatic test_throughput();
    longint span;

    if (single_case == "")
      fail("+test=throughput needs +case");
    run_throughput_block(single_case, span);
    $display("THROUGHPUT case %s cycles %0d inactive %0d estimate %0d", single_case, span, exp_inact, estimate);
  endtask

  // Each test is its own process, so that no single coroutine holds the
  // whole test program.
  int test_index = 0;
  bit test_done  = 1'b0;

  initial begin
    wait (test_index == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 2);
    test_decode();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 3);
    test_encode();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 4);
    test_errors();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 5);
    test_commands();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 6);
    test_fab_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 7);
    test_core_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 8);
    test_reset_sweep();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 9);
    test_reset_min();
    test_done = 1'b1;
  end

  initial begin
    wait (test_index == 10);
    test_throughput();
    test_done = 1'b1;
  end

  task automatic main();
    case (test_name)
      "workload":    test_index = 1;
      "decode":      test_index = 2;
      "encode":      test_index = 3;
      "errors":      test_index = 4;
      "commands":    test_index = 5;
      "fab_reset":   test_index = 6;
      "core_reset":  test_index = 7;
      "reset_sweep": test_index = 8;
      "reset_min":   test_index = 9;
      "throughput":  test_index = 10;
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait (test_done);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
    void'($value$plusargs("sweep_fab_ns=%f", sweep_fab));
    void'($value$plusargs("case=%s", single_case));
    if ($value$plusargs("case_dir=%s", case_folder) && case_folder.substr(case_folder.len() - 1, case_folder.len() - 1) != "/")
      case_folder = {case_folder, "/"};
    if (sweep_last > K_MAX) sweep_last = K_MAX;
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 1.0 || core_period > 100.0) core_period = 8.474;

    test_random    = test_random    ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    ingress_random = ingress_random ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    egress_random  = egress_random  ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    ahb_random     = ahb_random     ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(next_random(test_random));
    core_phase = random_fraction() * core_period;
    fab_phase  = random_fraction() * fab_period;
    note($sformatf("test %s seed %0d clk_core %0.3f ns (phase %0.3f) clk_fab %0.3f ns (phase %0.3f)",
                   test_name, seed, core_period, core_phase, fab_period, fab_phase));

    fork
      run_core_clock();
      run_fab_clock();
    join_none

    power_up();
    main();
    $display("%0d blocks checked", blocks_passed);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // The limit is read a step after the options, and the encode sweep
  // adds its own share.
  initial begin
    #1;
    if (sweep_first > 0) watchdog_ns = watchdog_ns + 15_000_000.0 * sweep_last / K_MAX;
    #(watchdog_ns - 1.0);
    fail($sformatf("watchdog expired in %s (%0d of %0d ingress, %0d of %0d egress beats)",
                   stage, ingress_count, ingress_end, egress_next, egress_end));
  end

endmodule
