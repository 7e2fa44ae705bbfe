# =============================================================================
# eco_room.tcl    Room for the ECO at the selector and register block
# =============================================================================

# Every cell near the registers of the selector or of the AHB register block
# is padded to 1 / ECO_ROOM_FILL of its width, so that no row there fills
# beyond that share and the ECO's cells find room (specification, section
# 14.1). The legalizer keeps padding only for its own session and the
# database does not hold it, so the hooks of global placement, the clock tree
# and global routing each source this file and legalize again. Clock, repair
# and antenna cells of the earlier stages are then padded with the rest.
#
# Padding may hang past the end of a row, so a flop could still fill a short
# row piece beside a macro halo, where a window holds only that piece. The
# last ECO_ROOM_BAND of such a row end is therefore reserved by a hard
# blockage, and the reservation is lifted ahead of fill, which leaves it empty
# for the ECO.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Release ahead of fill
# -----------------------------------------------------------------------------

# The hook that sources this file decides the step
set room_caller [info frame -1]
if {[dict exists $room_caller file] && [file tail [dict get $room_caller file]] eq "route_fill.tcl"} {
    set released 0
    foreach blockage [$block getBlockages] {
        if {[odb::dbBoolProperty_find $blockage eco_room] ne "NULL"} {
            odb::dbBlockage_destroy $blockage
            incr released
        }
    }
    puts "ECO room: $released reserved row ends released"
    return
}

# -----------------------------------------------------------------------------
# Site boxes
# -----------------------------------------------------------------------------

# Registers of the unit, widened by the reach
set room_reach [expr {round($::env(ECO_ROOM_REACH) * $dbu)}]
set room_boxes {}
foreach pattern {u_peel_sched.u_select.* u_reg_ahb.*} {
    set box {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
            continue
        }
        if {![string match $pattern [$inst getName]]} {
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
        utl::error FLW 970 "ECO room: no register matches $pattern"
    }
    lassign $box left bottom right top
    lappend room_boxes [list [expr {$left - $room_reach}] [expr {$bottom - $room_reach}] \
                             [expr {$right + $room_reach}] [expr {$top + $room_reach}]]
    puts [format "ECO room: %s, box (%.1f, %.1f) to (%.1f, %.1f) um" $pattern \
        {*}[lmap value [lindex $room_boxes end] {expr {double($value) / $dbu}}]]
}

# -----------------------------------------------------------------------------
# Reserved row ends
# -----------------------------------------------------------------------------

# Made once, after global placement. Rows end at the halos and at the hard
# blockages of the floorplan, and only the core's own edges need no band.
set reserved [llength [lmap blockage [$block getBlockages] {
    expr {[odb::dbBoolProperty_find $blockage eco_room] ne "NULL" ? 1 : [continue]}}]]
if {$reserved == 0} {
    set core [$block getCoreArea]
    set band [expr {round($::env(ECO_ROOM_BAND) * $dbu)}]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0.0 && ![$blockage isSoft]} {
            set bounds [$blockage getBBox]
            lappend hard [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        }
    }
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set row_bottom [$bounds yMin]
        set row_top [$bounds yMax]
        set inside 0
        foreach box $room_boxes {
            lassign $box left bottom right top
            if {$row_bottom < $top && $row_top > $bottom && [$bounds xMin] < $right && [$bounds xMax] > $left} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }

        # Free pieces of the row between hard blockages
        set cuts {}
        foreach box $hard {
            lassign $box left bottom right top
            if {$bottom < $row_top && $top > $row_bottom && $left < [$bounds xMax] && $right > [$bounds xMin]} {
                lappend cuts [list $left $right]
            }
        }
        set pieces {}
        set start [$bounds xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut left right
            if {$left > $start} {
                lappend pieces [list $start $left]
            }
            set start [expr {max($start, $right)}]
        }
        if {$start < [$bounds xMax]} {
            lappend pieces [list $start [$bounds xMax]]
        }

        # Bands at piece ends inside a box, away from the core edge
        foreach piece $pieces {
            lassign $piece piece_left piece_right
            foreach end [list $piece_left $piece_right] {
                if {$end == [$core xMin] || $end == [$core xMax]} {
                    continue
                }
                set near 0
                foreach box $room_boxes {
                    lassign $box left bottom right top
                    if {$row_bottom < $top && $row_top > $bottom && $end >= $left && $end <= $right} {
                        set near 1
                    }
                }
                if {!$near} {
                    continue
                }
                if {$end == $piece_left} {
                    set blockage [odb::dbBlockage_create $block $end $row_bottom \
                        [expr {min($end + $band, $piece_right)}] $row_top]
                } else {
                    set blockage [odb::dbBlockage_create $block [expr {max($end - $band, $piece_left)}] \
                        $row_bottom $end $row_top]
                }
                odb::dbBoolProperty_create $blockage eco_room 1
                incr reserved
            }
        }
    }
    puts [format "ECO room: %d row ends reserved, %.1f um each" $reserved $::env(ECO_ROOM_BAND)]
}

# -----------------------------------------------------------------------------
# Padding and legalization
# -----------------------------------------------------------------------------

# Fixed cells and macros keep their place and need none
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set room_extra [expr {1.0 / $::env(ECO_ROOM_FILL) - 1.0}]
set padded 0
set pad_sites 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $room_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set width [expr {[[$inst getMaster] getWidth] / $site_width}]
            set pad [expr {int(ceil($width * $room_extra))}]
            set pad_left [expr {$pad / 2}]
            dpl::set_padding_inst $inst $pad_left [expr {$pad - $pad_left}]
            incr padded
            incr pad_sites $pad
            break
        }
    }
}
puts [format "ECO room: %d cells padded to a fill of %.2f, %d sites of padding" \
    $padded $::env(ECO_ROOM_FILL) $pad_sites]

detailed_placement
