# ==============================================================================
# nitratine_fcd_eco.toml    Sign-off configuration of the ECO revision
# ==============================================================================

# make eco-tree writes the patched copy of the frozen tree that design names.
include  = ["signoff/nitratine_fcd_eco.limits.toml", "signoff/power_sources.toml"]
design   = "build/eco/tree/design.json"
patience = 4

# make eco writes the ECO database into build/eco_flow from the routed base
# database of make signoff. A run on other folders names them with
# -D flow=PATH and -D base=PATH.
[vars]
flow = "build/eco_flow"
base = "build/signoff_flow"

[files]
synth = "$flow/results/ihp-sg13g2/nitratine_fcd/eco/1_synth.v"
odb   = "$flow/results/ihp-sg13g2/nitratine_fcd/eco/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/nitratine_fcd/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Bench, coverage and mutants
# ------------------------------------------------------------------------------

# The bench is the copy's, with eco/tb.patch applied to tb/ and to the
# plusargs in design.json. Coverage and mutants judge it as the base
# configuration does, with no exclusion, kept module or extra bench.

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

# The new paths lie inside clk_core, inside clk_fab, or between the two, where
# the constraints of the base revision already bound them by clock.
[[mode]]
name = "func"
sdc  = ["constraints/nitratine_fcd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nitratine_fcd.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement, and the new flops join the base chains"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tkeep"]
reason = "every egress beat is full, so the byte enables are ones, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "transfers are word-sized, NONSEQ and SEQ are taken alike, and no register field lies above bit 18"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge", "u_cdc.request", "u_cdc.continue_request", "u_ctrl.busy", "u_ctrl.error",
          "u_ctrl.paused", "u_ctrl.flush"]
reason = "request, acknowledge and continue toggles and the core's status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_cdc.fab_reset_n", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "either reset is asserted asynchronously into the other domain's crossing flops and released through that domain's synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_cdc.u_core_reset_sync.stage1"]
modes  = ["shift"]
reason = "in scan mode the core reset synchronizer is bypassed, so the tester's core reset reaches the fabric side's synchronizer directly"

[[crossing]]
scheme = "reset"
from   = ["u_cdc.fab_reset_n"]
modes  = ["shift"]
reason = "the fabric reset is asserted asynchronously into the core's crossing flops and released through the core's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cmd_mode", "u_cdc.cmd_k", "u_cdc.cmd_num_rx", "u_cdc.cmd_sym_beats", "u_cdc.cmd_repair_first",
          "u_cdc.cmd_repair_count", "u_cdc.cmd_limit", "u_cdc.payload_flush"]
reason = "the command payload, LIMIT included, is held in the fabric while the request toggle crosses, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.result_sched_words", "u_ctrl.result_op_trace", "u_ctrl.result_inact_count", "u_ctrl.error_code",
          "u_ctrl.block_cycles", "u_cdc.verdict"]
reason = "results and the command verdict are held in the core while the acknowledge toggle crosses, and the fabric takes them on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules are left out, as in the base revision's
# configuration, and run on their own.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Layout frozen since the base revision
# ------------------------------------------------------------------------------

# The except list below the marker is written by eco/frozen_except.py from the
# report of make eco; do not edit it by hand.
[frozen]
start  = "$base/results/ihp-sg13g2/nitratine_fcd/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds its flops, their cones and fanout buffers beside the base cells, and removes the gates that the new logic leaves unread; the new flops join existing clock leaves"
# frozen-except begin
# Generated by eco/frozen_except.py from the report of make eco
# (28 new flops, 24 base cells removed or moved)
except = [
    "u_cdc.cmd_limit[0]$_DFF_P_",
    "u_cdc.cmd_limit[1]$_DFF_P_",
    "u_cdc.cmd_limit[2]$_DFF_P_",
    "u_cdc.cmd_limit[3]$_DFF_P_",
    "u_cdc.cmd_limit[4]$_DFF_P_",
    "u_cdc.cmd_limit[5]$_DFF_P_",
    "u_cdc.cmd_limit[6]$_DFF_P_",
    "u_cdc.continue_delay$_DFF_PN0_",
    "u_cdc.continue_request$_DFFE_PN0P_",
    "u_cdc.continue_seen$_DFF_PN0_",
    "u_cdc.core_paused$_DFF_PN0_",
    "u_cdc.u_continue_sync.data_out$_DFF_PN0_",
    "u_cdc.u_continue_sync.stage1$_DFF_PN0_",
    "u_cdc.u_paused_sync.data_out$_DFF_PN0_",
    "u_cdc.u_paused_sync.stage1$_DFF_PN0_",
    "u_ctrl.cfg_limit[0]$_DFF_PN0_",
    "u_ctrl.cfg_limit[1]$_DFF_PN0_",
    "u_ctrl.cfg_limit[2]$_DFF_PN0_",
    "u_ctrl.cfg_limit[3]$_DFF_PN0_",
    "u_ctrl.cfg_limit[4]$_DFF_PN0_",
    "u_ctrl.cfg_limit[5]$_DFF_PN0_",
    "u_ctrl.cfg_limit[6]$_DFF_PN0_",
    "u_ctrl.paused$_DFF_PN0_",
    "u_peel_sched.limit_stop$_DFFE_PN0P_",
    "u_peel_sched.limit_taken$_DFFE_PN0P_",
    "u_reg_ahb.ctrl_limit_flag$_DFF_PN0_",
    "u_reg_ahb.ctrl_limit_ie$_DFF_PN0_",
    "u_reg_ahb.status_paused$_DFF_PN0_",
    "_101592_",
    "_101608_",
    "_136525_",
    "_136527_",
    "_136532_",
    "_136536_",
    "_136847_",
    "_136851_",
    "_136853_",
    "_136854_",
    "_136858_",
    "_136862_",
    "_136864_",
    "_136867_",
    "_143979_",
    "_160505_",
    "_160509_",
    "_160511_",
    "_160517_",
    "_160523_",
    "_160525_",
    "_160527_",
    "_160528_",
    "_160530_",
]
# frozen-except end

# ------------------------------------------------------------------------------
# Budget of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_added_moved"     # cells added plus moved, 400 at most
value  = "cells_added + cells_moved"
max    = 400

