# ==============================================================================
# nitratine_fcd.toml    Sign-off configuration of the base revision
# ==============================================================================

include  = "signoff/nitratine_fcd.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/nitratine_fcd/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/nitratine_fcd/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/nitratine_fcd/base/6_final.gds"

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
