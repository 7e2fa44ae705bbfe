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
# (14 new flops, 139 base cells removed or moved)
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
    "_099901_",
    "_099906_",
    "_099908_",
    "_099910_",
    "_099911_",
    "_101168_",
    "_101170_",
    "_101203_",
    "_101204_",
    "_101206_",
    "_101208_",
    "_101210_",
    "_101212_",
    "_101214_",
    "_101440_",
    "_101443_",
    "_101445_",
    "_101447_",
    "_101449_",
    "_101451_",
    "_101453_",
    "_101455_",
    "_101460_",
    "_101462_",
    "_101464_",
    "_101466_",
    "_101468_",
    "_101481_",
    "_101483_",
    "_101488_",
    "_101490_",
    "_109712_",
    "_109714_",
    "_109715_",
    "_109719_",
    "_109721_",
    "_109723_",
    "_109727_",
    "_109729_",
    "_109736_",
    "_109738_",
    "_109740_",
    "_109743_",
    "_109745_",
    "_109752_",
    "_109756_",
    "_109758_",
    "_109760_",
    "_109763_",
    "_109764_",
    "_109767_",
    "_109768_",
    "_110833_",
    "_123962_",
    "_135286_",
    "_135288_",
    "_135293_",
    "_135295_",
    "_135611_",
    "_135615_",
    "_135617_",
    "_135618_",
    "_135622_",
    "_135626_",
    "_135628_",
    "_135631_",
    "_138800_",
    "_138802_",
    "_138804_",
    "_138954_",
    "_138956_",
    "_140576_",
    "_140577_",
    "_142721_",
    "_169226_",
    "_169230_",
    "_169235_",
    "_169237_",
    "_169241_",
    "_169242_",
    "_169340_",
    "_169342_",
    "_169343_",
    "_169352_",
    "_169354_",
    "_169356_",
    "_169374_",
    "_169376_",
    "_169396_",
    "_169398_",
    "_169400_",
    "_169412_",
    "_169414_",
    "_169416_",
    "_169417_",
    "_169419_",
    "_173809_",
    "_173811_",
    "_173812_",
    "_173814_",
    "_173816_",
    "_173818_",
    "_177025_",
    "_177027_",
    "_177029_",
    "_177281_",
    "_177283_",
    "_177284_",
    "_177859_",
    "_177861_",
    "_177910_",
    "_177912_",
    "_179385_",
    "_179387_",
    "_179390_",
    "_179392_",
    "_179393_",
    "_179395_",
    "_179397_",
    "_179399_",
    "_179401_",
    "_179402_",
    "_179415_",
    "_179416_",
    "_180534_",
    "_180536_",
    "_180538_",
    "_181827_",
    "_181828_",
    "gain10541",
    "gain10577",
    "load_slew19150",
    "wire18357",
    "wire18358",
    "wire18580",
    "wire18721",
    "wire18722",
    "wire18723",
    "wire18724",
]
# frozen-except end

# ------------------------------------------------------------------------------
# Budget of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_added_moved"     # cells added plus moved, 400 at most
value  = "cells_added + cells_moved"
max    = 400

