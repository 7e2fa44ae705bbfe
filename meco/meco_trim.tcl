# =============================================================================
# meco_trim.tcl    Pieces of a routed wire, and their trimming
# =============================================================================

# Sourced by meco_apply.tcl and meco_release.tcl after meco_procs.tcl.

# A net that loses a pin keeps its wire but for the pieces that touched that
# pin and the branches left dangling on Metal1 to Metal3. Pieces on Via3 and
# above are never taken away, so the upper layers stay as they were. Patch
# rectangles are read from the start database's DEF, because the wire
# decoder gives Tcl no patch offsets.
set start_patches [dict create]
proc meco_patch {name layer x1 y1 x2 y2} {
    dict lappend ::start_patches $name [list $layer $x1 $y1 $x2 $y2]
}

set frozen_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

proc overlap {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pieces of a wire: segments, vias and patches, each with its shapes
proc wire_pieces {net} {
    set wire [$net getWire]
    set pieces {}
    set patches [expr {[dict exists $::start_patches [$net getName]] ? [dict get $::start_patches [$net getName]] : {}}]
    set patch_index 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set type ROUTED
    set rule ""
    set point {}
    set points 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            set type [$decoder getWireType]
            set rule ""
            set points 0
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set previous $point
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } else {
                set point [$decoder getPoint_ext]
            }
            incr points
            if {$points >= 2} {
                set shape [$wire getShape [$decoder getJunctionId]]
                lappend pieces [dict create kind segment layer $layer type $type rule $rule \
                    from $previous to $point shapes [list [list [$layer getName] [box_list $shape]]]]
            }
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lassign $point x y
            set shapes {}
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
            }
            lappend pieces [dict create kind via layer $layer type $type rule $rule at [lrange $point 0 1] via $via shapes $shapes]
            set layer [$via getTopLayer]
            set points 1
            set point [lrange $point 0 1]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [lindex $patches $patch_index] patch_layer x1 y1 x2 y2
            incr patch_index
            if {$patch_layer ne [$layer getName]} {
                utl::error FLW 976 "Patch $patch_index of [$net getName] is not on [$layer getName] in the DEF"
            }
            lappend pieces [dict create kind patch layer $layer type $type rule "" at [lrange $point 0 1] \
                box [list $x1 $y1 $x2 $y2] shapes [list [list [$layer getName] [list $x1 $y1 $x2 $y2]]]]
        } else {
            return ""
        }
    }
    if {$patch_index != [llength $patches]} {
        utl::error FLW 977 "[$net getName] has [llength $patches] patches in the DEF and $patch_index in its wire"
    }
    return $pieces
}

proc touches {piece box layers} {
    foreach shape [dict get $piece shapes] {
        lassign $shape layer shape_box
        if {($layers eq "" || $layer in $layers) && [overlap $shape_box $box]} {
            return 1
        }
    }
    return 0
}

proc frozen_piece {piece} {
    foreach shape [dict get $piece shapes] {
        if {[lindex $shape 0] in $::frozen_layers} {
            return 1
        }
    }
    return 0
}

proc connected {a b} {
    foreach shape_a [dict get $a shapes] {
        foreach shape_b [dict get $b shapes] {
            if {[lindex $shape_a 0] eq [lindex $shape_b 0] && [overlap [lindex $shape_a 1] [lindex $shape_b 1]]} {
                return 1
            }
        }
    }
    return 0
}

# A via with one of its metals touching no other kept piece and no pin
proc open_via {i pieces keep links on_pin pins} {
    set piece [lindex $pieces $i]
    foreach shape [dict get $piece shapes] {
        lassign $shape layer box
        if {![string match Metal* $layer] && ![string match TopMetal* $layer]} continue
        set held 0
        foreach p [lindex $on_pin $i] {
            set pin_layers [lindex $pins $p 1]
            if {$pin_layers eq "" || $layer in $pin_layers} {
                set held 1
            }
        }
        foreach j [dict get $links $i] {
            if {$held} break
            set other [lindex $pieces $j]
            if {![lindex $keep $j] || [dict get $other kind] eq "patch"} continue
            if {[touches $other $box $layer]} {
                set held 1
            }
        }
        if {!$held} {
            return 1
        }
    }
    return 0
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set layers [expr {[[[$iterm getInst] getMaster] getType] eq "CORE" ? "Metal1" : ""}]
        lappend boxes [list [box_list [$iterm getBBox]] $layers $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [list [box_list [$bterm getBBox]] "" ""]
    }
    return $boxes
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Pieces on Metal1, Via1 and Metal2 over the given pin boxes go, and so do
# the branches left dangling below Via3. Returns the pieces, which of them
# stay, and the pins of each group of pieces that still hang together.
# With apply 0 the wire stays as it is and only the result is returned.
# With shorten 1 a Metal2 segment that runs through a box is cut short
# instead of taken whole, where 2.5 um or more of it lies outside the box;
# what is left stays, and the branch joins it there.
proc trim_wire {net boxes {prune 1} {apply 1} {shorten 0}} {
    set pieces [wire_pieces $net]
    set shortened 0
    if {$shorten} {
        set cut_pieces {}
        foreach piece $pieces {
            set hit ""
            if {[dict get $piece kind] eq "segment" && ![frozen_piece $piece]
                && [lindex [dict get $piece shapes] 0 0] eq "Metal2"} {
                foreach box $boxes {
                    if {[touches $piece [grow $box 300] {Metal2}]} {
                        set hit $box
                        break
                    }
                }
            }
            if {$hit eq ""} {
                lappend cut_pieces $piece
                continue
            }
            incr shortened
            lassign [lindex [dict get $piece shapes] 0 1] x1 y1 x2 y2
            lassign [grow $hit 500] u1 v1 u2 v2
            set from [dict get $piece from]
            set to   [dict get $piece to]
            set axis [expr {[lindex $from 1] == [lindex $to 1] ? 0 : 1}]
            set half [expr {$axis == 0 ? ($y2 - $y1) / 2 : ($x2 - $x1) / 2}]
            # Ends of the segment in the order low, high along its axis
            set ends [lsort -integer -index $axis [list $from $to]]
            set low [lindex $ends 0]
            set high [lindex $ends 1]
            set box_low  [expr {$axis == 0 ? $u1 : $v1}]
            set box_high [expr {$axis == 0 ? $u2 : $v2}]
            set rest {}
            set stop [expr {$box_low - $half}]
            if {$stop - [lindex $low $axis] >= 2500} {
                set end [lrange $low 0 1]
                lset end $axis $stop
                lappend rest [list $low $end]
            }
            set start [expr {$box_high + $half}]
            if {[lindex $high $axis] - $start >= 2500} {
                set end [lrange $high 0 1]
                lset end $axis $start
                lappend rest [list $end $high]
            }
            foreach part $rest {
                lassign $part a b
                set xs [lsort -integer [list [lindex $a 0] [lindex $b 0]]]
                set ys [lsort -integer [list [lindex $a 1] [lindex $b 1]]]
                if {$axis == 0} {
                    set shape [list [expr {[lindex $xs 0] == [lindex $low 0] ? $x1 : [lindex $xs 0] - $half}] $y1 \
                                   [expr {[lindex $xs 1] == [lindex $high 0] ? $x2 : [lindex $xs 1] + $half}] $y2]
                } else {
                    set shape [list $x1 [expr {[lindex $ys 0] == [lindex $low 1] ? $y1 : [lindex $ys 0] - $half}] \
                                   $x2 [expr {[lindex $ys 1] == [lindex $high 1] ? $y2 : [lindex $ys 1] + $half}]]
                }
                set part_piece [dict replace $piece from $a to $b shapes [list [list Metal2 $shape]] cut 1]
                lappend cut_pieces $part_piece
            }
        }
        set pieces $cut_pieces
    }
    set count [llength $pieces]
    set keep {}
    foreach piece $pieces {
        set gone 0
        if {![frozen_piece $piece]} {
            foreach box $boxes {
                if {[touches $piece [grow $box 300] {Metal1 Via1 Metal2}]} {
                    set gone 1
                    break
                }
            }
        }
        lappend keep [expr {!$gone}]
    }
    set pins [pin_boxes $net]
    set on_pin {}
    set links [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set piece [lindex $pieces $i]
        set hits {}
        for {set p 0} {$p < [llength $pins]} {incr p} {
            lassign [lindex $pins $p] box layers
            if {[touches $piece $box $layers]} {
                lappend hits $p
            }
        }
        lappend on_pin $hits
        dict set links $i {}
        for {set j 0} {$j < $i} {incr j} {
            if {[connected $piece [lindex $pieces $j]]} {
                dict lappend links $i $j
                dict lappend links $j $i
            }
        }
    }

    # A patch belongs to the piece under it, so it goes only with that piece.
    # A via that is left with nothing on one of its metals goes too, since
    # its pad there alone is under the minimum area (run msign-2207).
    set changed $prune
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $keep $i] || [frozen_piece [lindex $pieces $i]]} continue
            if {[dict get [lindex $pieces $i] kind] eq "via" && [open_via $i $pieces $keep $links $on_pin $pins]} {
                lset keep $i 0
                set changed 1
                continue
            }
            if {[llength [lindex $on_pin $i]]} continue
            if {[dict get [lindex $pieces $i] kind] eq "patch"} continue
            if {[dict exists [lindex $pieces $i] cut]} continue

            # A piece under a frozen via stays, since the via's pad alone is
            # under the minimum area (run msign-2325: two Metal3 pads under
            # frozen Via3 cuts)
            set under_frozen 0
            foreach j [dict get $links $i] {
                if {[frozen_piece [lindex $pieces $j]]} {
                    set under_frozen 1
                }
            }
            if {$under_frozen} continue
            set degree 0
            foreach j [dict get $links $i] {
                if {[dict get [lindex $pieces $j] kind] ne "patch"} {
                    incr degree [lindex $keep $j]
                }
            }
            if {$degree <= 1} {
                lset keep $i 0
                set changed 1
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $keep $i] || [dict get [lindex $pieces $i] kind] ne "patch"} continue
        set held 0
        foreach j [dict get $links $i] {
            if {[dict get [lindex $pieces $j] kind] ne "patch" && [lindex $keep $j]} {
                set held 1
            }
        }
        if {!$held} {
            lset keep $i 0
        }
    }

    # Groups of the remaining pieces, with the pins that each one reaches
    set group_of [dict create]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $keep $i] || [dict exists $group_of $i]} continue
        set members {}
        set queue [list $i]
        while {[llength $queue]} {
            set queue [lassign $queue k]
            if {[dict exists $group_of $k]} continue
            dict set group_of $k [llength $groups]
            lappend members $k
            foreach j [dict get $links $k] {
                if {[lindex $keep $j] && ![dict exists $group_of $j]} {
                    lappend queue $j
                }
            }
        }
        set reached {}
        foreach k $members {
            foreach p [lindex $on_pin $k] {
                if {$p ni $reached} {
                    lappend reached $p
                }
            }
        }
        lappend groups [list $members $reached]
    }

    # A group with no segment for an anchor and nothing frozen is only a
    # via stack on its pins, so it goes too, and the router reaches those
    # pins afresh
    if {$prune} {
        set kept_groups {}
        foreach group $groups {
            set useful 0
            foreach k [lindex $group 0] {
                set piece [lindex $pieces $k]
                if {[frozen_piece $piece]} {
                    set useful 1
                }
                if {[dict get $piece kind] eq "segment"} {
                    lassign [lindex [dict get $piece shapes] 0] layer box
                    lassign $box x1 y1 x2 y2
                    if {$layer in {Metal2 Metal3} && max($x2 - $x1, $y2 - $y1) >= 2000} {
                        set useful 1
                    }
                }
            }
            if {$useful || [llength $groups] == 1} {
                lappend kept_groups $group
                continue
            }
            foreach k [lindex $group 0] {
                lset keep $k 0
            }
            lappend kept_groups [list {} [lindex $group 1]]
        }
        set groups $kept_groups
    }

    # Pins that no remaining piece reaches form groups of their own
    set reached_all {}
    foreach group $groups {
        lappend reached_all {*}[lindex $group 1]
    }
    for {set p 0} {$p < [llength $pins]} {incr p} {
        if {$p ni $reached_all && [lindex $pins $p 2] ne ""} {
            lappend groups [list {} [list $p]]
        }
    }

    set taken [expr {$count - ($count ? [tcl::mathop::+ {*}$keep] : 0) + $shortened}]
    if {$taken && $apply} {
        odb::dbWire_destroy [$net getWire]
        if {$taken < $count} {
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            for {set i 0} {$i < $count} {incr i} {
                if {![lindex $keep $i]} continue
                set piece [lindex $pieces $i]
                set rule [dict get $piece rule]
                if {$rule ne ""} {
                    $encoder newPath [dict get $piece layer] [dict get $piece type] $rule
                } else {
                    $encoder newPath [dict get $piece layer] [dict get $piece type]
                }
                switch [dict get $piece kind] {
                    segment {
                        $encoder addPoint {*}[dict get $piece from]
                        $encoder addPoint {*}[dict get $piece to]
                    }
                    via {
                        $encoder addPoint {*}[dict get $piece at]
                        $encoder addTechVia [dict get $piece via]
                    }
                    patch {
                        lassign [dict get $piece at] x y
                        lassign [dict get $piece box] x1 y1 x2 y2
                        $encoder addPoint $x $y
                        $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
                    }
                }
            }
            $encoder end
        }
    }
    return [dict create taken $taken pieces $pieces keep $keep groups $groups pins $pins]
}

# Distance from a point to a box, 0 inside it
proc box_gap {point box} {
    lassign $point x y
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    return [expr {hypot($dx, $dy)}]
}

# A segment on Metal2 or Metal3 that a branch may join: {layer inner box}.
# A segment of 2 um or more offers its middle, with 0.7 um held at each end,
# and a shorter one all of it.
proc anchor_box {piece} {
    if {[dict get $piece kind] ne "segment" || [frozen_piece $piece]} {
        return ""
    }
    lassign [lindex [dict get $piece shapes] 0] layer box
    if {$layer ni {Metal2 Metal3}} {
        return ""
    }
    lassign $box x1 y1 x2 y2
    if {max($x2 - $x1, $y2 - $y1) < 2000} {
        return [list $layer $box $box]
    }
    if {$x2 - $x1 > $y2 - $y1} {
        set inner [list [expr {$x1 + 700}] $y1 [expr {$x2 - 700}] $y2]
    } else {
        set inner [list $x1 [expr {$y1 + 700}] $x2 [expr {$y2 - 700}]]
    }
    return [list $layer $inner $box]
}

# Anchor of a group of pieces for a branch. For each point that the branch
# must reach (a new pin, a pin that no piece reaches any more, a marker),
# the group offers the segment nearest to it that a branch may join, a
# segment under 2 um only where it is 5 um nearer than a longer one. All the
# boxes of a group belong to one terminal, so the router joins the group at
# the box nearest to each pin and never joins the boxes to one another
# (runs route-0109 and meco-0252: a group anchored on one of its pins made
# the router reach that pin through the group's own held wire). A group with
# no such segment is anchored on one of its pins. Returns {segment {{layer
# inner box} ...} gap}, with the largest distance from a point to its box,
# or {pin instance terminal}, or "".
proc group_anchor {trim group points} {
    set boxes {}
    set worst 0
    foreach point $points {
        set best ""
        set best_cost 1e18
        foreach k [lindex $group 0] {
            set anchor [anchor_box [lindex [dict get $trim pieces] $k]]
            if {$anchor eq ""} continue
            set gap [box_gap $point [lindex $anchor 1]]
            set cost [expr {$gap + ([lindex $anchor 1] eq [lindex $anchor 2] ? 5000 : 0)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $anchor $gap]
            }
        }
        if {$best eq ""} break
        lassign $best anchor gap
        set worst [expr {max($worst, $gap)}]
        if {$anchor ni $boxes} {
            lappend boxes $anchor
        }
    }
    if {[llength $boxes]} {
        return [list segment $boxes $worst]
    }
    foreach p [lindex $group 1] {
        set iterm [lindex [dict get $trim pins] $p 2]
        if {$iterm ne ""} {
            return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    return ""
}

# Points that the branches of a trimmed net must reach: the given points
# and every pin that no remaining piece reaches
proc branch_points {trim points} {
    foreach group [dict get $trim groups] {
        if {[llength [lindex $group 0]]} continue
        foreach p [lindex $group 1] {
            lassign [lindex [dict get $trim pins] $p 0] x1 y1 x2 y2
            lappend points [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
    }
    return $points
}
