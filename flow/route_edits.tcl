# =============================================================================
# route_edits.tcl    Edits, rerouting and antenna repair after routing
# =============================================================================

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

proc eco_snapshot { block } {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} { continue }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return [list $cells $pins]
}

proc eco_resize { name master } {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# insert_buffer crashes in its name maker (signal 11) when no names are given
proc eco_insert { net cell x y } {
    insert_buffer -net [get_nets $net] -buffer_cell $cell -location [list $x $y] \
        -buffer_name eco_buffer -net_name eco_net
}

proc eco_split { pin cell x y } {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location [list $x $y] \
        -buffer_name eco_antenna_buffer -net_name eco_antenna_net
}

# -----------------------------------------------------------------------------
# Rerouting of changed nets
# -----------------------------------------------------------------------------

# Runs the edits between incremental global routes and returns the number of
# cells moved and of wires removed. Only new and resized cells move in
# legalisation.
proc eco_reroute { block edits } {
    lassign [eco_snapshot $block] cells_before pins_before
    global_route -start_incremental
    uplevel #0 $edits

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} { continue }
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of changed nets
    lassign [eco_snapshot $block] cells_after pins_after
    set moved {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_after $name]} { continue }
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    global_route -end_incremental
    return [list [dict size $moved] $touched]
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

proc eco_diodes { rounds } {
    set round 0
    while {[check_antennas] && $round < $rounds} {
        repair_antennas
        detailed_route {*}$::all_args
        incr round
    }
    return [check_antennas]
}

# A diode goes wherever legalisation finds room, often rows away from a gate
# in a dense area, and the router may join it to the net above the layer that
# breaks the rule. It then protects nothing, and later rounds only add
# diodes beside it. Every gate still over the rule therefore gets a buf_8
# beside it, whose larger gate ends the long run, and the changed nets are
# routed again.
proc eco_split_antennas { block file } {
    check_antennas -report_file $file
    set gates {}
    set handle [open $file]
    set pin ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { continue }
        if {$pin ne "" && [string match {*(VIOLATED)*} $line]} { dict set gates $pin 1 }
    }
    close $handle

    set edits ""
    foreach pin [dict keys $gates] {
        set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        append edits [list eco_split $pin sg13g2_buf_8 $x $y] \n
        puts "ECO buffer sg13g2_buf_8 ahead of antenna gate $pin"
    }
    if {$edits eq ""} {
        return 0
    }
    lassign [eco_reroute $block $edits] moved touched
    puts "ECO: [dict size $gates] antenna gates split, $moved cells new or moved; wires of $touched nets removed"
    detailed_route {*}$::all_args
    return [dict size $gates]
}
