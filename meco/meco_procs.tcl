# =============================================================================
# meco_procs.tcl    Database queries shared by the metal-only scripts
# =============================================================================

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\[ [ \\] ]} $name]]
    }
    return $net
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
        incr count
    }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_tie_net {net} {
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]}]
}

proc tie_level {net} {
    return [expr {[[[[net_driver $net] getInst] getMaster] getName] eq "sg13g2_tiehi" ? 1 : 0}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_point {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc microns {point} {
    return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# Routing layers of a net's wire
proc net_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            dict set layers [[$via getTopLayer] getName] 1
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            dict set layers [[$via getTopLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

# Endpoint of a changed register or port: the input of the buffers that
# serve it alone, so that its hold buffers stay in use
proc endpoint_iterm {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [load_count $net] != 1} {
            return $iterm
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $iterm
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![is_tree_cell $inst]}]
}

proc clock_leaves {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_diode $inst]} continue
            if {[is_tree_cell $inst] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[is_register $inst]} {
                incr sinks
            }
        }
        set driver [net_driver $net]
        if {$sinks && $driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

