# =============================================================================
# leaf_slots.tcl    Free clock leaf slots beside the ECO sites
# =============================================================================

# openroad -exit -no_init scripts/leaf_slots.tcl, with LEAF_ODB set. The
# limits and sites may be overridden through LEAF_CORE_MIN, LEAF_FAB_MIN,
# LEAF_CORE_SITE, LEAF_FAB_SITE and LEAF_RADIUS.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set fanout_limit 8
set radius [setting LEAF_RADIUS 50.0]

# The ECO's new core flops sit at the selector's issue stage, and its fabric
# flops at the control register's spare field.
set sites [dict create \
    clk_core [list [setting LEAF_CORE_SITE {u_peel_sched.u_select.state*}] [setting LEAF_CORE_MIN 12]] \
    clk_fab  [list [setting LEAF_FAB_SITE {u_reg_ahb.reg_limit*}]          [setting LEAF_FAB_MIN 4]]]

read_db $::env(LEAF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && ![is_gate $inst]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# -----------------------------------------------------------------------------
# Leaves of each clock
# -----------------------------------------------------------------------------

# A leaf is a net that a tree buffer drives and that clocks registers. Its
# fanout counts every load but antenna diodes, as the electrical check does.
# Leaves behind a clock gate are listed apart, since a new flop there would
# take the gate's enable.
set failed 0
dict for {clock site} $sites {
    lassign $site pattern minimum
    set leaves {}
    set queue [list [list [$block findNet $clock] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gated
        set loads 0
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
            incr loads
            if {[is_tree_cell $inst]} {
                lappend queue [list [[$inst findITerm X] getNet] $gated]
            } elseif {[is_gate $inst]} {
                lappend queue [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[is_register $inst]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
            lappend leaves [list $net $loads $gated]
        }
    }

    set site_points {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [is_register $inst]} {
            lappend site_points [centre $inst]
        }
    }

    set free 0
    set free_gated 0
    set near 0
    set full 0
    foreach leaf $leaves {
        lassign $leaf net loads gated
        set distance 1e12
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            foreach point $site_points {
                lassign $point px py
                set distance [expr {min($distance, (abs($x - $px) + abs($y - $py)) / $dbu)}]
            }
        }
        if {$distance > $radius} continue
        incr near
        if {$loads >= $fanout_limit} {
            incr full
        }
        set slots [expr {max(0, $fanout_limit - $loads)}]
        if {$gated} {
            incr free_gated $slots
        } else {
            incr free $slots
        }
    }

    set state [expr {[llength $site_points] && $free >= $minimum ? "pass" : "FAIL"}]
    if {$state ne "pass"} {
        set failed 1
    }
    puts [format "%-8s site %-32s %3d registers  %5d leaves, %3d within %.0f um (%d full)  free slots %3d ungated, %3d gated  need %d  %s" \
        $clock $pattern [llength $site_points] [llength $leaves] $near $radius $full $free $free_gated $minimum $state]
}

puts "leaf_slots: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
