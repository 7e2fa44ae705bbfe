# =============================================================================
# floorplan_outline.tcl    Fixed core and die outline, utilization report
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Synthesized area for the utilization report
# -----------------------------------------------------------------------------

# Flops are counted at the area of their scan twins, which replace them right
# after the floorplan. ABC's buffers are counted out, as the floorplan step
# removes them. Each tie cell counts once for every pin it holds, because the
# tie fanout repair gives every pin its own.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set buffer_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match sg13g2_buf_* $name]} {
        incr buffer_count
        continue
    }
    set copies 1
    if {[string match sg13g2_tie* $name]} {
        set copies 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr copies [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
            }
        }
    }
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
        incr flop_count
    }
    set area [expr {$copies * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count $copies
    }
}

# -----------------------------------------------------------------------------
# Outline fixed at RTL freeze
# -----------------------------------------------------------------------------

# Core and die of run signoff-1951, the first outline from the netlist of the
# RTL freeze (53% utilization, 3:2). The outline no longer follows the
# synthesized area, so that the die stays within the 5,906,000 um2 goal.
set core_width  2928.96
set core_height 1954.26
set die_width   2964.48
set die_height  1992.06

# Margins of 37 sites and 5 rows hold the TopMetal1 ring on the track grid
set margin_x [expr {($die_width - $core_width) / 2}]
set margin_y [expr {($die_height - $core_height) / 2}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Outline: $cell_count cells ($flop_count flops at scan area, $buffer_count ABC buffers left out)"
puts [format "Outline: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um (%.4f mm2, aspect %.4f), utilization %.2f%%" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    [expr {$core_width / $core_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# -----------------------------------------------------------------------------
# ECO spare
# -----------------------------------------------------------------------------

# The core copy of CTRL.LIMIT has no load in the base revision, so the
# floorplan's dead-logic removal would take it and its payload flops. They
# stay untouched until scan_replace.tcl releases them.
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match {u_ctrl.cfg_limit*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_count
    }
}
if {$spare_count != 7} {
    utl::error FLW 911 "$spare_count flops of u_ctrl.cfg_limit found, 7 expected"
}
