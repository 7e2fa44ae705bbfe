{
  "top": "nitratine_fcd",
  "files": [
    "rtl/fcd_sync.sv",
    "rtl/fcd_reset_sync.sv",
    "rtl/fcd_clock_gate.sv",
    "rtl/fcd_sram_2p512x32.sv",
    "rtl/fcd_sram_1p512x64.sv",
    "rtl/fcd_sram_2p512x16.sv",
    "rtl/fcd_sram_1p64x64.sv",
    "rtl/fcd_tuple_gen.sv",
    "rtl/fcd_peel_select.sv",
    "rtl/fcd_peel_ripple.sv",
    "rtl/fcd_peel_walk.sv",
    "rtl/fcd_peel_front.sv",
    "rtl/fcd_peel_ldpc.sv",
    "rtl/fcd_peel_writer.sv",
    "rtl/fcd_dense_solver.sv",
    "rtl/fcd_peel_service.sv",
    "rtl/fcd_peel_sched.sv",
    "rtl/fcd_bank_slice.sv",
    "rtl/fcd_sym_engine.sv",
    "rtl/fcd_ingress.sv",
    "rtl/fcd_egress.sv",
    "rtl/fcd_reg_ahb.sv",
    "rtl/fcd_cdc.sv",
    "rtl/fcd_ctrl.sv",
    "rtl/nitratine_fcd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "clk_fab", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nitratine_fcd_tb",
    "files": ["tb/nitratine_fcd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=decode +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=decode +seed=3",
      "+test=encode +seed=4 +sweep=1 +sweep_last=256 +sweep_fab_ns=50",
      "+test=errors +seed=5",
      "+test=commands +seed=6",
      "+test=fab_reset +seed=7",
      "+test=core_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=reset_min +seed=11 +verilator+rand+reset+2",
      "+test=encode +seed=12 +verilator+rand+reset+2 +verilator+seed+4 +sweep=2 +sweep_last=256 +sweep_fab_ns=50"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcd_block.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/nitratine_fcd.func.sdc"]},
  "goal": {"figure": "bench_decode_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
