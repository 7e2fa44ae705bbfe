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
reason = "the results are held in the core while it is idle and through a core reset, and the fabric takes them once the synchronized busy level, core reset and command handshake have cleared; the verdict is held while the acknowledge toggle crosses and taken on the synchronized acknowledge"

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
# (14 new flops, 165 base cells removed or moved)
except = [
    "u_cdc.continue_delay$_DFF_PN0_",
    "u_cdc.continue_request$_DFFE_PN0P_",
    "u_cdc.continue_seen$_DFF_PN0_",
    "u_cdc.core_paused$_DFF_PN0_",
    "u_cdc.u_continue_sync.data_out$_DFF_PN0_",
    "u_cdc.u_continue_sync.stage1$_DFF_PN0_",
    "u_cdc.u_paused_sync.data_out$_DFF_PN0_",
    "u_cdc.u_paused_sync.stage1$_DFF_PN0_",
    "u_ctrl.paused$_DFF_PN0_",
    "u_peel_sched.limit_stop$_DFFE_PN0P_",
    "u_peel_sched.limit_taken$_DFFE_PN0P_",
    "u_reg_ahb.ctrl_limit_flag$_DFF_PN0_",
    "u_reg_ahb.ctrl_limit_ie$_DFF_PN0_",
    "u_reg_ahb.status_paused$_DFF_PN0_",
    "_100585_",
    "_100587_",
    "_100598_",
    "_100600_",
    "_101716_",
    "_101718_",
    "_101722_",
    "_101724_",
    "_101965_",
    "_101967_",
    "_101969_",
    "_101971_",
    "_101993_",
    "_101995_",
    "_101997_",
    "_102001_",
    "_102007_",
    "_102009_",
    "_102011_",
    "_102013_",
    "_102015_",
    "_102017_",
    "_102028_",
    "_102030_",
    "_102036_",
    "_102038_",
    "_110281_",
    "_110283_",
    "_110284_",
    "_110286_",
    "_110287_",
    "_110289_",
    "_110297_",
    "_110299_",
    "_110301_",
    "_110303_",
    "_110305_",
    "_110306_",
    "_110310_",
    "_110312_",
    "_110313_",
    "_110317_",
    "_110319_",
    "_110321_",
    "_110323_",
    "_110325_",
    "_110327_",
    "_111396_",
    "_124690_",
    "_124692_",
    "_124694_",
    "_124696_",
    "_124735_",
    "_124766_",
    "_124768_",
    "_124792_",
    "_124799_",
    "_124801_",
    "_124821_",
    "_124839_",
    "_124858_",
    "_124860_",
    "_124879_",
    "_124881_",
    "_124883_",
    "_124885_",
    "_124902_",
    "_124918_",
    "_124936_",
    "_124938_",
    "_124957_",
    "_124959_",
    "_124961_",
    "_124980_",
    "_124998_",
    "_125018_",
    "_125020_",
    "_125039_",
    "_125042_",
    "_136012_",
    "_136014_",
    "_136019_",
    "_136022_",
    "_136336_",
    "_136340_",
    "_136342_",
    "_136343_",
    "_136347_",
    "_136351_",
    "_136353_",
    "_136356_",
    "_139558_",
    "_139560_",
    "_139562_",
    "_139705_",
    "_139707_",
    "_141413_",
    "_141414_",
    "_142128_",
    "_142130_",
    "_143600_",
    "_170170_",
    "_170172_",
    "_170174_",
    "_170176_",
    "_170178_",
    "_170182_",
    "_170183_",
    "_170269_",
    "_170273_",
    "_170275_",
    "_170292_",
    "_170294_",
    "_170305_",
    "_170309_",
    "_170311_",
    "_170328_",
    "_170330_",
    "_170344_",
    "_170346_",
    "_170348_",
    "_170350_",
    "_174703_",
    "_174705_",
    "_174706_",
    "_174708_",
    "_174710_",
    "_176107_",
    "_176109_",
    "_176111_",
    "_176112_",
    "_178062_",
    "_178296_",
    "_178297_",
    "_178299_",
    "_178876_",
    "_178878_",
    "_178880_",
    "_178882_",
    "_178928_",
    "_178930_",
    "_180413_",
    "_180415_",
    "_180416_",
    "_180418_",
    "_180420_",
    "_180422_",
    "_180423_",
    "_180425_",
    "_180427_",
    "_180429_",
    "_180430_",
    "_180439_",
    "_180440_",
    "_181531_",
    "_181533_",
    "_181535_",
    "_181537_",
    "_182824_",
    "_182825_",
    "gain10444",
    "gain10588",
    "rebuffer22201",
    "rebuffer22202",
    "wire18095",
]
# frozen-except end

# ------------------------------------------------------------------------------
# Budget of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_added_moved"     # cells added plus moved, 400 at most
value  = "cells_added + cells_moved"
max    = 400

