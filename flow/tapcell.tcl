# =============================================================================
# tapcell.tcl    Keep-outs and density limits around the SRAMs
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

# -----------------------------------------------------------------------------
# Density limit in the scheduler region and the register block
# -----------------------------------------------------------------------------

# Both regions must stay below 60% local density, so that the ECO's cells
# find room there. A partial blockage at 80% lets the global placer fill
# them to about 0.8 of its 0.60 target, which leaves room for the repair
# buffers that follow. Both blockages steer global placement only and are
# taken out after it.
proc store_boxes {master_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set banks      [store_boxes RM_IHPSG13_2P_512x32_c2_bm_bist]
set lists      [store_boxes RM_IHPSG13_1P_512x64_c2_bm_bist]
set dense      [lindex [store_boxes RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
set row_degree [lindex [store_boxes RM_IHPSG13_2P_512x16_c2_bm_bist] 0]
set bank_left  [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]]
set north_lists [lmap box $lists {expr {[lindex $box 1] > [lindex $dense 3] ? $box : [continue]}}]
set lists_right  [tcl::mathfunc::max {*}[lmap box $north_lists {lindex $box 2}]]
set lists_bottom [tcl::mathfunc::min {*}[lmap box $north_lists {lindex $box 1}]]

set regions [dict create \
    scheduler [list [$core xMin] [expr {[lindex $row_degree 3] + $margin}] \
                    [expr {$bank_left - $margin}] [expr {[lindex $dense 1] - $margin}]] \
    registers [list [expr {$lists_right + $margin}] $lists_bottom \
                    [expr {$bank_left - $margin}] [$core yMax]]]
dict for {name box} $regions {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity 80.0
    puts [format "Density limit: %s region (%.1f, %.1f) to (%.1f, %.1f) at 80%%" $name \
        {*}[lmap value $box {expr {double($value) / [$block getDbUnitsPerMicron]}}]]
}

# -----------------------------------------------------------------------------
# Mouths of the bank channels
# -----------------------------------------------------------------------------

# Every signal of a bank channel enters it at its west end, past the ends of
# the SRAM pin rows, and global route overflowed there. Cells in front of that
# end are held to 30% density over 200 um, so that their own wiring leaves the
# tracks to the channel and fewer slice cells settle outside it. A limit
# inside the channel pushed the flops of the westmost data bits out past the
# mouth, and their wires to the SRAM pins crossed it. These blockages are
# taken out with the others.
set mouth_reach [expr {200 * [$block getDbUnitsPerMicron]}]
set channel_min [expr {100 * [$block getDbUnitsPerMicron]}]
set west_banks [lsort -integer -index 1 [lmap box $banks {expr {[lindex $box 0] == $bank_left ? $box : [continue]}}]]
foreach lower [lrange $west_banks 0 end-1] upper [lrange $west_banks 1 end] {
    if {[lindex $upper 1] - [lindex $lower 3] < $channel_min} {
        continue
    }
    set box [list [expr {$bank_left - $mouth_reach}] [expr {[lindex $lower 3] - $margin}] \
                  $bank_left [expr {[lindex $upper 1] + $margin}]]
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity 30.0
    puts [format "Density limit: bank channel mouth (%.1f, %.1f) to (%.1f, %.1f) at 30%%" \
        {*}[lmap value $box {expr {double($value) / [$block getDbUnitsPerMicron]}}]]
}

# -----------------------------------------------------------------------------
# Street between the bank columns
# -----------------------------------------------------------------------------

# No wire crosses a bank upright, so the gap between the two columns carries
# the wires between the engine band and the channels. Beside the banks it is
# kept free of cells, so that its tracks are left to those wires. Cells may
# still sit where the channels cross it.
set west_right [tcl::mathfunc::max {*}[lmap box $west_banks {lindex $box 2}]]
set east_left  [tcl::mathfunc::min {*}[lmap box $banks {expr {[lindex $box 0] > $bank_left ? [lindex $box 0] : [continue]}}]]
foreach box $west_banks {
    odb::dbBlockage_create $block $west_right [expr {[lindex $box 1] - $margin}] \
        $east_left [expr {[lindex $box 3] + $margin}]
}
puts [format "Street between the bank columns: x %.1f to %.1f" \
    [expr {double($west_right) / [$block getDbUnitsPerMicron]}] [expr {double($east_left) / [$block getDbUnitsPerMicron]}]]
