# =============================================================================
# sram_flops.tcl    SRAM capture and launch flops fixed at the pins
# =============================================================================

# Every read-data flop and every flop that launches a toggling SRAM input is
# found by tracing the macros' pins through buffers and inverters. Each is
# placed on a free site nearest its pins and fixed before the first global
# placement, so that both placements pull its logic toward the macro and the
# scan chains are stitched with the flop in its final place. A flop whose
# pins lie too far apart for one place within reach of all of them is left to
# the placer. density_release.tcl frees the flops after the second placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reach        [expr {130.0 * $dbu}]
set search_depth [expr {60.0 * $dbu}]
set fixed_list   $::env(RESULTS_DIR)/sram_flops.txt

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Flops behind a read-data net, through repeaters
proc capture_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst] && $depth < 8} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[capture_flops [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Flop ahead of an input net, through repeaters
proc launch_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# -----------------------------------------------------------------------------
# Flops and their SRAM pins
# -----------------------------------------------------------------------------

set pins_of [dict create]
set flop_of [dict create]
set capture_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [regexp {BIST|CLK|DLY} $name]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set flops [capture_flops $net 0]
            incr capture_count [llength $flops]
        } else {
            set flops [launch_flop $net]
        }
        foreach flop $flops {
            dict set flop_of [$flop getName] $flop
            dict lappend pins_of [$flop getName] [pin_xy $iterm]
        }
    }
}

# Target at the middle of each flop's pins
set targets {}
set spread {}
dict for {name pins} $pins_of {
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set x_low  [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    if {($x_high - $x_low + $y_high - $y_low) / 2.0 > $reach} {
        lappend spread $name
        continue
    }
    lappend targets [list $name [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Rows by height, each with its span and the spans already taken by fixed
# cells and hard blockages. Both are global, since ORFS sources this file
# inside a proc.
set ::sram_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::sram_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
        [[$row getSite] getWidth] [$row getOrient]]
}
set ::sram_rows  [lsort -integer -index 0 $::sram_rows]
set ::sram_taken [dict create]

proc take {row_index x_low x_high} {
    dict lappend ::sram_taken $row_index [list $x_low $x_high]
}

proc take_box {x_low y_low x_high y_high} {
    set index 0
    foreach row $::sram_rows {
        if {[lindex $row 0] < $y_high && [lindex $row 1] > $y_low &&
            [lindex $row 2] < $x_high && [lindex $row 3] > $x_low} {
            take $index $x_low $x_high
        }
        incr index
    }
}

foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0.0} {
        set box [$blockage getBBox]
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Nearest site in one row where a cell of this width fits, as {x cost}
proc nearest_gap {row_index width target_x} {
    lassign [lindex $::sram_rows $row_index] y_low y_high row_low row_high site
    set spans {}
    if {[dict exists $::sram_taken $row_index]} {
        set spans [lsort -integer -index 0 [dict get $::sram_taken $row_index]]
    }
    set best {}
    set start $row_low
    foreach span [concat $spans [list [list $row_high $row_high]]] {
        lassign $span span_low span_high
        set gap_low  [expr {$row_low + int(ceil(double($start - $row_low) / $site)) * $site}]
        set gap_high [expr {$row_low + int(floor(double(min($span_low, $row_high) - $row_low) / $site)) * $site}]
        if {$gap_high - $gap_low >= $width} {
            set x [expr {$target_x - $width / 2}]
            set x [expr {$row_low + int(round(double($x - $row_low) / $site)) * $site}]
            set x [expr {max($gap_low, min($x, $gap_high - $width))}]
            set cost [expr {abs($x + $width / 2 - $target_x)}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $x $cost]
            }
        }
        set start [expr {max($start, $span_high)}]
    }
    return $best
}

# -----------------------------------------------------------------------------
# Placement at the pins
# -----------------------------------------------------------------------------

set placed {}
set farthest 0
foreach target [lsort -index 0 $targets] {
    lassign $target name target_x target_y
    set inst  [dict get $flop_of $name]
    set width [[$inst getMaster] getWidth]
    set best {}
    set index 0
    foreach row $::sram_rows {
        set row_y [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
        set dy [expr {abs($row_y - $target_y)}]
        if {$dy <= $search_depth && [lindex $row 2] < $target_x + $search_depth &&
            [lindex $row 3] > $target_x - $search_depth} {
            set gap [nearest_gap $index $width $target_x]
            if {$gap ne "" && ($best eq "" || [lindex $gap 1] + $dy < [lindex $best 2])} {
                set best [list $index [lindex $gap 0] [expr {[lindex $gap 1] + $dy}]]
            }
        }
        incr index
    }
    if {$best eq ""} {
        lappend spread $name
        continue
    }
    lassign $best index x cost
    lassign [lindex $::sram_rows $index] y_low
    $inst setOrient [lindex $::sram_rows $index 5]
    $inst setLocation $x $y_low
    $inst setPlacementStatus FIRM
    take $index $x [expr {$x + $width}]
    lappend placed $name
    set farthest [expr {max($farthest, $cost)}]
}

set out [open $fixed_list w]
puts $out [join $placed "\n"]
close $out

puts "SRAM flops: [dict size $pins_of] flops at SRAM pins ($capture_count read-data captures),\
[llength $placed] fixed at their pins, farthest [format %.1f [expr {double($farthest) / $dbu}]] um\
from its target"
puts "SRAM flops: [llength $spread] left to the placer, pins too far apart or no free site"
foreach name [lsort $spread] {
    puts "  $name"
}
