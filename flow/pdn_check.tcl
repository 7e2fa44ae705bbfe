# =============================================================================
# pdn_check.tcl    Supply connectivity of the grid and the SRAMs
# =============================================================================

# Cells are not placed yet, so only the grid, the block pins and the SRAM
# supply pins are traced. Either net left open stops the flow here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
