# =============================================================================
# route_eco.tcl    Repair on extracted parasitics and antennas after routing
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set block    [ord::get_db_block]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The margins cover the sign-off extraction, whose slow corner reads the long
# nets about 14% slower than the flow's rules. At a setup margin of 0.2 ns the
# flow read +0.213 ns where the sign-off read -0.291 ns.
set ::env(ECO_SETUP_MARGIN)  0.5
set ::env(ECO_MAX_SLEW)      2.15
set ::env(ECO_MAX_CAP)       0.26
set ::env(ECO_MACRO_LENGTH)  400
set ::env(ECO_EDITS)         $::env(OBJECTS_DIR)/eco_edits.tcl
set ::env(ECO_SPLIT_ANTENNAS) 0
set eco_rounds               2
set antenna_rounds           3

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
# Rounds of extraction, repair and routing
# -----------------------------------------------------------------------------

# Fillers went in ahead of the router, so they leave no room for new cells
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# Extraction and planning run in sessions of their own on a copy, because
# extract_parasitics drops the router's patches from the database it reads,
# and setup repair crashes in the router's pin access once the router has run
# in the session (signal 11 in journalRestore). The planner's sizing and
# buffer list is replayed here. The first copy keeps the routed state.
for {set round 1} {1} {incr round} {
    if {$round == 1} {
        set ::env(ECO_ODB)  $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
        set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
    } else {
        set ::env(ECO_ODB)  $::env(RESULTS_DIR)/5_2_route_eco.odb
        set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route_eco.spef
    }
    write_db $::env(ECO_ODB)
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $flow_dir/route_extract.tcl >@ stdout 2>@ stderr

    # The last pass only reports
    file delete $::env(ECO_EDITS)
    if {$round > $eco_rounds} {
        unset ::env(ECO_EDITS)
    }
    puts "ECO: round $round, timing on extracted parasitics"
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $flow_dir/eco_plan.tcl >@ stdout 2>@ stderr
    if {$round > $eco_rounds} {
        break
    }

    # No estimate_parasitics ahead of the SPEF: repair then stops with
    # EST-0104 (inconsistent parasitics state).
    read_spef $::env(ECO_SPEF)

    lassign [eco_snapshot $block] cells_before pins_before
    global_route -start_incremental
    source $::env(ECO_EDITS)

    # Hold last, with a margin of its own since the stage clears the earlier
    # ones
    repair_timing_helper -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

    # Only new and resized cells move in legalisation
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
    puts "ECO: round $round, [dict size $moved] cells new, resized or moved; wires of $touched nets removed"
    if {[dict size $moved] == 0 && $touched == 0} {
        global_route -end_incremental
        break
    }
    global_route -end_incremental
    detailed_route {*}$::all_args

    # Antennas. The stage's own loop is off (SKIP_ANTENNA_REPAIR_POST_DRT),
    # since its diodes found no room between the fillers.
    set antenna_round 0
    while {[check_antennas] && $antenna_round < $antenna_rounds} {
        repair_antennas
        detailed_route {*}$::all_args
        incr antenna_round
    }
    set ::env(ECO_SPLIT_ANTENNAS) [check_antennas]
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
