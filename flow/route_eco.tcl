# =============================================================================
# route_eco.tcl    Repair on extracted parasitics and antennas after routing
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set block    [ord::get_db_block]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Each corner reads the extraction at the sign-off's capacitance scale. The
# setup margin stays, since sizing alone converges slowly near zero slack.
set ::env(ECO_SETUP_MARGIN)  0.3
set ::env(ECO_MAX_SLEW)      2.15
set ::env(ECO_MAX_CAP)       0.26
set ::env(ECO_MACRO_LENGTH)  400
set ::env(ECO_PATH_MARGIN)   0.1
set ::env(ECO_PATH_SLEW)     0.3
set ::env(ECO_PATH_LENGTH)   100
set ::env(ECO_EDITS)         $::env(OBJECTS_DIR)/eco_edits.tcl
set eco_rounds               2
set antenna_rounds           3

source $flow_dir/route_edits.tcl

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
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
    }

    # Hold last, with a margin of its own since the stage clears the earlier
    # ones
    lassign [eco_reroute $block {
        source $::env(ECO_EDITS)
        repair_timing_helper -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    }] moved touched
    puts "ECO: round $round, $moved cells new, resized or moved; wires of $touched nets removed"
    if {$moved == 0 && $touched == 0} {
        break
    }
    detailed_route {*}$::all_args

    # Antennas. The stage's own loop is off (SKIP_ANTENNA_REPAIR_POST_DRT),
    # since its diodes found no room between the fillers.
    if {[eco_diodes $antenna_rounds]} {
        eco_split_antennas $block $::env(OBJECTS_DIR)/eco_antenna.rpt
        eco_diodes $antenna_rounds
    }
}

# repair_antennas numbers its diodes ANTENNA_1, ANTENNA_2 and so on afresh in
# every session and crashes on a name that exists (signal 11 in setDiodeLoc),
# so the ECO stage could not repair antennas on this database. The diodes of
# these rounds take names of their own.
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
        $inst rename "route_antenna_$index"
    }
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
