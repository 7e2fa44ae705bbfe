# =============================================================================
# site_room.tcl    Room for the ECO beside the site cells
# =============================================================================

# The densest windows at the ECO sites are scan flop clusters with their
# buffers and logic, and the clock tree and the repairs of later stages
# legalize their cells into whatever room is left there. The cells near the
# selector's and the AHB register block's registers are therefore padded and
# legalized once, and the padding is then held by locked fillers, which no
# later legalization can take. Cells on the worst path of an endpoint with
# less than the margin of setup slack are not padded, so that the nearest
# paths stay compact. Fillers count as free room in the local density
# measure.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round($::env(SITE_ROOM_REACH) * $dbu)}]
set fill  $::env(SITE_ROOM_FILL)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_flop {master} {
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# -----------------------------------------------------------------------------
# Site boxes
# -----------------------------------------------------------------------------

# Registers of each unit, widened by the reach
set site_boxes {}
foreach pattern {u_peel_sched.u_select.* u_reg_ahb.*} {
    set box {}
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set bounds [$inst getBBox]
        if {$box eq {}} {
            set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        } else {
            lassign $box left bottom right top
            set box [list [expr {min($left, [$bounds xMin])}] [expr {min($bottom, [$bounds yMin])}] \
                          [expr {max($right, [$bounds xMax])}] [expr {max($top, [$bounds yMax])}]]
        }
    }
    if {$box eq {}} {
        utl::error FLW 961 "Site room: no register matches $pattern"
    }
    lassign $box left bottom right top
    lappend site_boxes [list [expr {$left - $reach}] [expr {$bottom - $reach}] \
                             [expr {$right + $reach}] [expr {$top + $reach}]]
    puts [format "Site room: %s (%.1f, %.1f) to (%.1f, %.1f)" $pattern \
        {*}[lmap value [lindex $site_boxes end] {expr {double($value) / $dbu}}]]
}

# -----------------------------------------------------------------------------
# Near paths
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set near [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(SITE_ROOM_MARGIN)] {
    foreach point [get_property $path points] {
        set cell [[get_property $point pin] instance]
        if {$cell ne "NULL"} {
            dict set near [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
}
puts "Site room: [dict size $near] cells on paths within $::env(SITE_ROOM_MARGIN) ns of setup"

# -----------------------------------------------------------------------------
# Padded legalization
# -----------------------------------------------------------------------------

# Each cell takes 1 / fill of its width, half of the padding on each side
set padded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master findMTerm GCLK] ne "NULL"
        || [$inst isFixed] || [dict exists $near [$inst getName]]} {
        continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $site_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set sites [expr {int(ceil([$master getWidth] * (1.0 / $fill - 1.0) / $site_width / 2.0))}]
            dpl::set_padding_inst $inst $sites $sites
            lappend padded [list $inst $sites]
            break
        }
    }
}
puts "Site room: [llength $padded] cells padded at a fill of $fill"
detailed_placement

# -----------------------------------------------------------------------------
# Fillers on the padding
# -----------------------------------------------------------------------------

# Free intervals are taken from the row piece under each cell, less every
# other cell in it, since padding may hang past a row end at a halo.
set pieces [dict create]
foreach row [$block getRows] {
    set bounds [$row getBBox]
    dict lappend pieces [$bounds yMin] [list [$bounds xMin] [$bounds xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set bounds [$inst getBBox]
    for {set y [$bounds yMin]} {$y < [$bounds yMax]} {incr y [[$inst getMaster] getHeight]} {
        dict lappend taken $y [list [$bounds xMin] [$bounds xMax]]
    }
}

proc free_span {spans low high} {
    foreach span $spans {
        lassign $span left right
        if {$left < $high && $right > $low} {
            return 0
        }
    }
    return 1
}

set fillers [lmap width {8 4 2 1} {[ord::get_db] findMaster sg13g2_fill_$width}]
set count 0
set area 0
foreach entry $padded {
    lassign $entry inst sites
    set bounds [$inst getBBox]
    set y [$bounds yMin]
    set row_piece {}
    foreach piece [dict get $pieces $y] {
        if {[lindex $piece 0] <= [$bounds xMin] && [lindex $piece 1] >= [$bounds xMax]} {
            set row_piece $piece
        }
    }
    lassign $row_piece piece_left piece_right orient
    set reserve [list \
        [list [expr {max($piece_left, [$bounds xMin] - $sites * $site_width)}] [$bounds xMin]] \
        [list [$bounds xMax] [expr {min($piece_right, [$bounds xMax] + $sites * $site_width)}]]]
    foreach span $reserve {
        lassign $span low high
        while {$high - $low >= $site_width} {
            foreach master $fillers {
                set width [$master getWidth]
                if {$width <= $high - $low && [free_span [dict get $taken $y] $low [expr {$low + $width}]]} {
                    break
                }
                set master ""
            }
            if {$master eq ""} {
                incr low $site_width
                continue
            }
            set filler [odb::dbInst_create $block $master "eco_room_[incr count]"]
            $filler setOrient $orient
            $filler setLocation $low $y
            $filler setPlacementStatus LOCKED
            dict lappend taken $y [list $low [expr {$low + $width}]]
            incr area [expr {$width * [$master getHeight]}]
            incr low $width
        }
    }
    dpl::set_padding_inst $inst 0 0
}
global_connect
puts [format "Site room: %d fillers hold %.0f um2" $count [expr {double($area) / $dbu / $dbu}]]
