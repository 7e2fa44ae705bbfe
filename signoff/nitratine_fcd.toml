# ==============================================================================
# nitratine_fcd.toml    Sign-off configuration of the base revision
# ==============================================================================

include  = ["signoff/nitratine_fcd.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

# make signoff builds into build/signoff_flow. A run on another flow folder
# names it with -D flow=PATH.
[vars]
flow = "build/signoff_flow"

[files]
synth = "$flow/results/ihp-sg13g2/nitratine_fcd/base/1_synth.v"
odb   = "$flow/results/ihp-sg13g2/nitratine_fcd/base/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/nitratine_fcd/base/6_final.gds"

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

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
reason = "scan flops are swapped in and stitched after floorplan and global placement"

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
          "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "transfers are word-sized, NONSEQ and SEQ are taken alike, and no register field lies above bit 15"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge", "u_cdc.request", "u_ctrl.busy", "u_ctrl.error", "u_ctrl.flush"]
reason = "request and acknowledge toggles and the core's status levels, each through a two-flop synchronizer"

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
reason = "the command payload is held in the fabric while the request toggle crosses, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.result_sched_words", "u_ctrl.result_op_trace", "u_ctrl.result_inact_count", "u_ctrl.error_code",
          "u_ctrl.block_cycles", "u_cdc.verdict"]
reason = "the results are held in the core while it is idle and through a core reset, and the fabric takes them once the synchronized busy level, core reset and command handshake have cleared; the verdict is held while the acknowledge toggle crosses and taken on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules are left out, as at a release of over 10,000
# cells: the sign-off runs them flat on one thread, and on the routed block
# the latch-up deck had not ended after more than two hours (run
# signoff-1428). make signoff-drc-extra runs them on their own.
[decks]
extra_rules = false
