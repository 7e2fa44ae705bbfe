# =============================================================================
# register_region.tcl    Register block held at the AHB pins
# =============================================================================

# The register block and the fabric side of the crossing are held in a box
# at the north edge, in the gap between the adjacency stores and the bank
# block where the fabric pins are. The synthesis is flat, so registers keep
# their RTL names and gates do not. The members are found by connection:
#
#   fabric registers   every flop and clock gate clocked from clk_fab
#   fabric ports       ahb_*, irq, rst_fab_n and clk_fab
#   crossing flops     the clk_core flops of u_cdc
#   neutral sources    tie cells and the scan controls scan_en and scan_mode
#
# A gate joins when its whole fan-in (back to registers and ports) comes from
# fabric registers, fabric ports, crossing flops and neutral sources, its
# whole fan-out (on to registers and ports) ends at fabric registers, fabric
# ports and crossing flops, and one of those ends is a fabric register or
# port. Logic of the core side of the crossing touches no fabric end, so it
# stays with the core.
#
# A fence region (dbRegion with a group) would be the usual hold, but the
# global placer counts every fixed cell and blockage of the die against the
# region's own area, finds no free area (GPL-0302, then GPL-0304 on the first
# step) and stops. So the members are placed here, pulled toward their
# connections and spread evenly over the box, and fixed (FIRM) for the global
# placement. This runs before both global placements, the second time after
# the buffer trees and port buffers, and density_release.tcl frees the
# members after the second one, so that repair and legalization treat them as
# any other cell, and takes out the blockage below.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set halo        [expr {20 * $dbu}]
set region_fill 0.28

# -----------------------------------------------------------------------------
# Registers by clock
# -----------------------------------------------------------------------------

proc fabric_clocked {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk_fab"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# Kind of every sequential cell: fabric, crossing or core
set ::region_kind [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set ::region_kind $inst core
        continue
    }
    set gated [$master findMTerm GCLK]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    if {[fabric_clocked $clock]} {
        dict set ::region_kind $inst fabric
    } elseif {$gated eq "NULL" && [string match u_cdc.* [$inst getName]]} {
        dict set ::region_kind $inst crossing
    } else {
        dict set ::region_kind $inst core
    }
}

set ::region_fabric_ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ahb_* $name] || $name in {irq rst_fab_n clk_fab}} {
        dict set ::region_fabric_ports $name fabric
    } elseif {$name in {scan_en scan_mode}} {
        dict set ::region_fabric_ports $name neutral
    }
}

# -----------------------------------------------------------------------------
# Fan-in and fan-out through the gates
# -----------------------------------------------------------------------------

# Each returns {allowed touches_fabric} for one net, and is kept per net
proc source_class {net} {
    if {[dict exists $::region_source $net]} {
        return [dict get $::region_source $net]
    }
    dict set ::region_source $net {1 0}
    set result {1 0}
    if {[$net getSigType] in {POWER GROUND}} {
        return $result
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set kind [expr {[dict exists $::region_fabric_ports [$bterm getName]] ?
                        [dict get $::region_fabric_ports [$bterm getName]] : "core"}]
        set result [list [expr {[lindex $result 0] && $kind ne "core"}] [expr {[lindex $result 1] || $kind eq "fabric"}]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::region_kind $inst]} {
            set kind [dict get $::region_kind $inst]
            set result [list [expr {[lindex $result 0] && $kind ne "core"}] [expr {[lindex $result 1] || $kind eq "fabric"}]]
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            lassign [source_class [$input getNet]] allowed touches
            set result [list [expr {[lindex $result 0] && $allowed}] [expr {[lindex $result 1] || $touches}]]
        }
    }
    dict set ::region_source $net $result
    return $result
}

proc sink_class {net} {
    if {[dict exists $::region_sink $net]} {
        return [dict get $::region_sink $net]
    }
    dict set ::region_sink $net {1 0}
    set result {1 0}
    if {[$net getSigType] in {POWER GROUND}} {
        return $result
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            continue
        }
        set fabric [expr {[dict exists $::region_fabric_ports [$bterm getName]] &&
                          [dict get $::region_fabric_ports [$bterm getName]] eq "fabric"}]
        set result [list [expr {[lindex $result 0] && $fabric}] [expr {[lindex $result 1] || $fabric}]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::region_kind $inst]} {
            set kind [dict get $::region_kind $inst]
            set result [list [expr {[lindex $result 0] && $kind ne "core"}] [expr {[lindex $result 1] || $kind eq "fabric"}]]
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            lassign [sink_class [$output getNet]] allowed touches
            set result [list [expr {[lindex $result 0] && $allowed}] [expr {[lindex $result 1] || $touches}]]
        }
    }
    dict set ::region_sink $net $result
    return $result
}

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------

set ::region_source [dict create]
set ::region_sink   [dict create]
set members {}
set member_area 0
set gate_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::region_kind $inst]} {
        if {[dict get $::region_kind $inst] ne "fabric"} {
            continue
        }
    } else {
        set allowed 1
        set touches 0
        set connected 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [source_class $net] pin_allowed pin_touches
            } elseif {[$iterm isOutputSignal]} {
                lassign [sink_class $net] pin_allowed pin_touches
                incr connected
            } else {
                continue
            }
            set allowed [expr {$allowed && $pin_allowed}]
            set touches [expr {$touches || $pin_touches}]
        }
        if {!$allowed || !$touches || !$connected} {
            continue
        }
        incr gate_count
    }
    lappend members $inst
    incr member_area [expr {[$master getWidth] * [$master getHeight]}]
}
set fabric_count [expr {[llength $members] - $gate_count}]

# -----------------------------------------------------------------------------
# Box at the north edge
# -----------------------------------------------------------------------------

# The box spans the gap between the halos of the north adjacency store and
# the bank block, where the fabric pins are, and reaches down from the core's
# top edge as far as the members need at the region fill. The fill leaves
# room for repair and clock buffers and the spare islands within the local
# density limit of 0.60.
set list_right [$core xMin]
set bank_left  [$core xMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < [$core yMax] - 100 * $dbu} {
        continue
    }
    if {[string match RM_IHPSG13_2P_512x32* [$master getName]]} {
        set bank_left [expr {min($bank_left, [$box xMin])}]
    } else {
        set list_right [expr {max($list_right, [$box xMax])}]
    }
}
set left  [expr {$list_right + $halo}]
set right [expr {$bank_left - $halo}]
if {$right <= $left} {
    utl::error FLW 970 "No gap for the register region between x [expr {$list_right / $dbu}] and [expr {$bank_left / $dbu}] um"
}

# Rows cut at the halos end a site or two inside them, so the box takes the
# rows' own ends
set ::region_site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::region_rows {}
set row_left  $left
set row_right $right
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left + 2 * $::region_site && [$box xMax] >= $right - 2 * $::region_site} {
        lappend ::region_rows [list [$box yMin] [$box yMax] [$row getOrient]]
        set row_left  [expr {max($row_left, [$box xMin])}]
        set row_right [expr {min($row_right, [$box xMax])}]
    }
}
set left  $row_left
set right $row_right
set ::region_rows [lsort -integer -decreasing -index 0 $::region_rows]
set row_height [expr {[lindex $::region_rows 0 1] - [lindex $::region_rows 0 0]}]
set row_count  [expr {int(ceil(double($member_area) / $region_fill / ($right - $left) / $row_height))}]
set ::region_rows [lsort -integer -index 0 [lrange $::region_rows 0 [expr {$row_count - 1}]]]
set top    [lindex $::region_rows end 1]
set bottom [lindex $::region_rows 0 0]

# -----------------------------------------------------------------------------
# Pull toward the connections
# -----------------------------------------------------------------------------

# Positions are cell centres in database units, kept per member
set ::region_box [list $left $bottom $right $top]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clamp_to_box {x y} {
    lassign $::region_box left bottom right top
    return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}

# Nets of more than 40 pins (resets, scan enable, clocks) do not pull
proc pull {movers rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $movers {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set others {}
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    if {[dict exists $::region_place $cell]} {
                        lappend others [dict get $::region_place $cell]
                    } elseif {[$cell isPlaced]} {
                        lappend others [centre_of $cell]
                    }
                }
                foreach bterm [$net getBTerms] {
                    foreach bpin [$bterm getBPins] {
                        if {[$bpin getPlacementStatus] ne "NONE"} {
                            set box [$bpin getBBox]
                            lappend others [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                                 [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                        }
                    }
                }
                set count [llength $others]
                if {$count == 0 || $count > 40} {
                    continue
                }
                foreach point $others {
                    set sum_x [expr {$sum_x + [lindex $point 0] / $count}]
                    set sum_y [expr {$sum_y + [lindex $point 1] / $count}]
                }
                set weight [expr {$weight + 1.0}]
            }
            if {$weight > 0} {
                dict set ::region_place $inst [clamp_to_box [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Spread over the box
# -----------------------------------------------------------------------------

# Recursive bisection: the cells are split in their current order at the
# share of area that each part of the box holds, until a part is one row
# tall and at most 20 rows wide. There they stand side by side on the site
# grid with the free space shared between them, so the result is close to
# legal.
proc cell_width {inst} {
    return [[$inst getMaster] getWidth]
}

proc spread {cells x_low x_high row_low row_high} {
    if {![llength $cells]} {
        return
    }
    set rows [expr {$row_high - $row_low}]
    set width [expr {$x_high - $x_low}]
    set row_height [expr {[lindex $::region_rows 0 1] - [lindex $::region_rows 0 0]}]
    if {$rows == 1 && ($width <= 20 * $row_height || [llength $cells] == 1)} {
        lassign [lindex $::region_rows $row_low] y_low y_high orient
        set sorted [lsort -command {apply {{a b} {
            expr {[lindex [dict get $::region_place $a] 0] < [lindex [dict get $::region_place $b] 0] ? -1 : 1}
        }}} $cells]
        set used 0
        foreach inst $sorted {
            incr used [cell_width $inst]
        }
        set gap [expr {max(0.0, double($width - $used) / [llength $sorted])}]
        set x [expr {$x_low + $gap / 2}]
        foreach inst $sorted {
            set site_x [expr {$x_low + int(round(($x - $x_low) / $::region_site)) * $::region_site}]
            set site_x [expr {min($site_x, $x_high - [cell_width $inst])}]
            dict set ::region_final $inst [list $site_x $y_low $orient]
            set x [expr {$x + [cell_width $inst] + $gap}]
        }
        return
    }
    set area 0
    foreach inst $cells {
        incr area [cell_width $inst]
    }
    if {$rows > 1 && $rows * $row_height >= $width} {
        set axis 1
        set cut_rows [expr {$rows / 2}]
        set share [expr {double($cut_rows) / $rows}]
    } else {
        set axis 0
        set cut_x [expr {$x_low + int(($width / 2) / $::region_site) * $::region_site}]
        set share [expr {double($cut_x - $x_low) / $width}]
    }
    set sorted [lsort -command [list apply {{axis a b} {
        set pa [lindex [dict get $::region_place $a] $axis]
        set pb [lindex [dict get $::region_place $b] $axis]
        if {$pa != $pb} {
            return [expr {$pa < $pb ? -1 : 1}]
        }
        return [string compare [$a getName] [$b getName]]
    }} $axis] $cells]
    set low {}
    set taken 0
    set index 0
    foreach inst $sorted {
        if {$taken + [cell_width $inst] / 2.0 > $share * $area} {
            break
        }
        incr taken [cell_width $inst]
        incr index
    }
    set low  [lrange $sorted 0 [expr {$index - 1}]]
    set high [lrange $sorted $index end]
    if {$axis == 1} {
        spread $low  $x_low $x_high $row_low [expr {$row_low + $cut_rows}]
        spread $high $x_low $x_high [expr {$row_low + $cut_rows}] $row_high
    } else {
        spread $low  $x_low $cut_x $row_low $row_high
        spread $high $cut_x $x_high $row_low $row_high
    }
}

# -----------------------------------------------------------------------------
# Placement of the members
# -----------------------------------------------------------------------------

# Before the first placement nothing else is placed, so the registers are
# spread in name order, which keeps each register's bits together, and the
# gates are pulled toward them. Before the second placement every member
# starts where the first one left it and is pulled toward its placed
# neighbours and pins.
set ::region_place [dict create]
set registers {}
set gates {}
foreach inst $members {
    if {[dict exists $::region_kind $inst]} {
        lappend registers $inst
    } else {
        lappend gates $inst
    }
    if {[$inst isPlaced]} {
        dict set ::region_place $inst [clamp_to_box {*}[centre_of $inst]]
    } else {
        dict set ::region_place $inst [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
    }
}

set ::region_final [dict create]
set first_placement [expr {![[lindex $registers 0] isPlaced]}]
if {$first_placement} {
    spread $registers $left $right 0 [llength $::region_rows]
    dict for {inst final} $::region_final {
        lassign $final x y
        dict set ::region_place $inst [list [expr {$x + [cell_width $inst] / 2.0}] [expr {$y + $row_height / 2.0}]]
    }
    pull $gates 10
} else {
    pull $members 20
}
set ::region_final [dict create]
spread $members $left $right 0 [llength $::region_rows]

# Other cells are kept out of the box while the members are held there, by a
# partial blockage at a value that no other blockage has, so that the second
# run finds the first one's. Without it the placer filled the free area
# around the held members up to its target, to 0.83 local density. The
# blockage reaches 50 um below the box, the reach of the local density
# measure, because the core side of the crossing gathered against the box's
# lower edge at up to 0.60 after the clock tree.
set hold_density 1.0
set keep_out [expr {50 * $dbu}]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $hold_density} {
        odb::dbBlockage_destroy $blockage
    }
}
set blockage [odb::dbBlockage_create $block $left [expr {$bottom - $keep_out}] $right $top]
$blockage setMaxDensity $hold_density

foreach inst $members {
    lassign [dict get $::region_final $inst] x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set member_file [open $::env(RESULTS_DIR)/register_region.txt w]
puts $member_file [format "box %.3f %.3f %.3f %.3f" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
foreach inst $members {
    puts $member_file "member [$inst getName]"
}
close $member_file

puts [format "Register region: %d fabric registers and clock gates, %d gates, %.0f um2, held in (%.1f, %.1f) to (%.1f, %.1f) at fill %.3f" \
    $fabric_count $gate_count [expr {double($member_area) / $dbu / $dbu}] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($top) / $dbu}] [expr {double($member_area) / (($right - $left) * double($top - $bottom))}]]
