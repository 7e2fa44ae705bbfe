# =============================================================================
# tapcell.tcl    Keep-outs around the SRAMs
# =============================================================================

set halo 20

# The kit needs no taps. Rows within the halo of an SRAM are removed, so no
# cell is legalized into the keep-out.
cut_rows -halo_width_x $halo -halo_width_y $halo

# The global placer does not read the cut rows, so each halo is also a hard
# placement blockage.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set margin [expr {$halo * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}
