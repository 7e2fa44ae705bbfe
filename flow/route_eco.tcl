# =============================================================================
# route_eco.tcl    Repair on extracted parasitics and antennas after routing
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set block    [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Extraction runs in a session of its own on a copy, because extract_parasitics
# drops the router's patches from the database it reads. The copy also keeps
# the routed state if a later step fails.
set ::env(ECO_ODB)  $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
write_db $::env(ECO_ODB)
exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $flow_dir/route_extract.tcl >@ stdout 2>@ stderr

# No estimate_parasitics ahead of the SPEF: repair_design then stops with
# EST-0104 (inconsistent parasitics state).
read_spef $::env(ECO_SPEF)

puts "ECO: timing on extracted parasitics before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# -----------------------------------------------------------------------------
# Snapshot of cells and net pins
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

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Fillers went in ahead of the router, so they leave no room for new cells
remove_fillers
lassign [eco_snapshot $block] cells_before pins_before

# No repair_design here: it counts antenna diodes as loads, and on the wire
# load model that the changed nets fall back to it split long nets with
# sg13g2_buf_1 cells (setup -1.21 ns and 199 slew misses at the end of run
# signoff-1400, against -0.59 ns before its repair)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Hold only, with a margin of its own since the stage clears the earlier
# ones. Setup repair here crashed in the router's pin access (signal 11 in
# journalRestore with incremental routing on, run signoff-1518).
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

# -----------------------------------------------------------------------------
# Wires of changed nets
# -----------------------------------------------------------------------------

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
puts "ECO: [dict size $moved] cells new, resized or moved; wires of $touched nets removed"

global_route -end_incremental
if {[dict size $moved] > 0 || $touched > 0} {
    detailed_route {*}$::all_args
}

# -----------------------------------------------------------------------------
# Antennas and fill
# -----------------------------------------------------------------------------

# The stage's own antenna loop is off (SKIP_ANTENNA_REPAIR_POST_DRT), since its
# diodes found no room between the fillers.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
