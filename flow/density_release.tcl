# =============================================================================
# density_release.tcl    Density limits lifted after global placement
# =============================================================================

# The partial blockages of the scheduler region and the register block steer
# the global placer only. Their boxes are kept for the placed report, and the
# blockages go before legalization and the clock tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set regions [open $::env(RESULTS_DIR)/density_regions.txt w]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        set box [$blockage getBBox]
        puts $regions [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMax]) / $dbu}]]
        odb::dbBlockage_destroy $blockage
    }
}
close $regions
source [file join [file dirname [info script]] eco_room.tcl]
