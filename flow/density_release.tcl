# =============================================================================
# density_release.tcl    Density limits and held cells released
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

# The register block's members were held in their box for the placement and
# are now free, so that repair and legalization treat them as any other cell
set released 0
set region_file [open $::env(RESULTS_DIR)/register_region.txt]
foreach line [split [string trim [read $region_file]] "\n"] {
    if {![string match "member *" $line]} {
        continue
    }
    set inst [$block findInst [string range $line 7 end]]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
close $region_file
puts "Register region: $released members released after global placement"

# The SRAM flops stay on their legal sites but become movable again, so that
# sizing and legalization may shift them by a few sites.
set released 0
set names [open $::env(RESULTS_DIR)/sram_flops.txt]
foreach name [split [string trim [read $names]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
close $names
puts "SRAM flops: $released released after global placement"
