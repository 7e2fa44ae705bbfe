# ==============================================================================
# nitratine_fcd_meco.toml    Sign-off configuration of the metal-only revision
# ==============================================================================

# make meco-tree writes the copy of the frozen tree, with the ECO patches and
# then the metal-only patches applied, that design names.
include  = ["signoff/nitratine_fcd_meco.limits.toml", "signoff/power_sources.toml"]
design   = "build/meco/tree/design.json"
patience = 4

# The metal-only database is made in build/meco_flow from the routed ECO
# database of make eco. A run on other folders names them with -D flow=PATH
# and -D base=PATH.
[vars]
flow = "build/meco_flow"
base = "build/eco_flow"

[files]
synth = "$flow/results/ihp-sg13g2/nitratine_fcd/meco/1_synth.v"
odb   = "$flow/results/ihp-sg13g2/nitratine_fcd/meco/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/nitratine_fcd/meco/6_final.gds"

# ------------------------------------------------------------------------------
# Bench, coverage and mutants
# ------------------------------------------------------------------------------

# The bench is the copy's, with eco/tb.patch and then meco/tb.patch, where
# it exists, applied to tb/ and to the plusargs in design.json. Coverage and
# mutants judge it as the base configuration does, with no exclusion, kept
# module or extra bench.

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

# The new paths lie inside clk_fab and start at the AHB inputs or at the
# register block's flops, where the constraints of the base revision already
# bound them.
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
reason = "scan flops are swapped in and stitched after floorplan and global placement, the ECO's flops join the base chains, and the two spare flops that the metal-only change uses join the fabric chain"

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
reason = "transfers are word-sized and word-aligned, so the map and the bus error are decoded on bits 7 to 2, NONSEQ and SEQ are taken alike, and no register field lies above bit 18"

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

# The kit's extra DRC rules are left out, as in the configurations of the
# other two revisions, and run on their own.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Layout frozen since the ECO revision
# ------------------------------------------------------------------------------

# The change is made in metal on the ECO revision's routed database: spare
# cells are wired in, no cell is added, moved or removed, fill stays, and the
# change is routed on Metal1 to Metal3 with every other net held.
[frozen]
start  = "$base/results/ihp-sg13g2/nitratine_fcd/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the two spare flops that the change uses keep their spare names and join clk_fab leaves as new sinks of the tree, so the clock tree item sees them added"
# The except list below the marker is written by meco/frozen_except.py from
# the report of make meco; do not edit it by hand.
# frozen-except begin
# Generated by meco/frozen_except.py from the report of make meco
# (2 spare flops that hold new registers)
except = [
    "spare_i03_dff_0",
    "spare_i00_dff_1",
]
# frozen-except end

# ------------------------------------------------------------------------------
# Budget of the metal-only change
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
