# =============================================================================
# scan_stitch.tcl    Scan chains stitched by location after placement
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock domain of every scan flop
# -----------------------------------------------------------------------------

# The clock net is followed back through clock gates and buffers to its port.
# An inverter on the way would make a falling-edge flop, which no chain takes.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $cell] && ![string match sg13g2_*gcp_* $cell]} {
            break
        }
        set input [[$driver getInst] findITerm [expr {[string match sg13g2_*gcp_* $cell] ? "CLK" : "A"}]]
        set net [$input getNet]
    }
    return [list "" $inverted]
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] clock inverted
    if {$clock eq "" || $inverted} {
        utl::error FLW 920 "[$inst getName] has no rising-edge clock from a port"
    }
    dict lappend domains $clock $inst
}

# -----------------------------------------------------------------------------
# Synchronizers stay whole
# -----------------------------------------------------------------------------

# A first stage (the register stage1 of fcd_sync or fcd_reset_sync) is
# stitched straight into its second stage, whose data input is the same net,
# so the first stage still feeds nothing else and never ends a chain.
proc stitch_units {flops} {
    set followers [dict create]
    foreach inst $flops {
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} {
            dict lappend followers [$net getName] $inst
        }
    }
    set taken [dict create]
    set units {}
    foreach inst $flops {
        if {![regexp {\.stage1\$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Q] getNet]
        set next ""
        if {$net ne "NULL" && [dict exists $followers [$net getName]]} {
            set next [lindex [dict get $followers [$net getName]] 0]
        }
        if {$next eq "" || [dict exists $taken $next]} {
            utl::error FLW 921 "Synchronizer stage [$inst getName] has no second stage"
        }
        lappend units [list $inst $next]
        dict set taken $inst 1
        dict set taken $next 1
    }
    foreach inst $flops {
        if {![dict exists $taken $inst]} {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Each domain is cut into equal vertical strips, one a chain. A chain climbs
# the west half of its strip and comes down the east half, row band by row
# band, so both of its ends lie near the south edge where the scan pins are.
proc order_chains {units chain_count band} {
    set by_x [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [unit_location $unit] 0]}]]
    set size [expr {double([llength $by_x]) / $chain_count}]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {round($chain * $size)}]
        set last  [expr {round(($chain + 1) * $size) - 1}]
        set strip [lrange $by_x $first $last]
        set middle [expr {[llength $strip] / 2}]
        set halves [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]]
        set order {}
        foreach half $halves direction {1 -1} {
            set keyed {}
            foreach entry $half {
                lassign [unit_location [lindex $entry 0]] x y
                set row [expr {$y / $band}]
                set across [expr {($row % 2 == 0) == ($direction == 1) ? $x : -$x}]
                lappend keyed [list [lindex $entry 0] [expr {$direction * $row}] $across]
            }
            foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
                lappend order [lindex $entry 0]
            }
        }
        lappend chains $order
    }
    return $chains
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 922 "Port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_port"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties every scan output low. The tie cell goes and a buffer from the
# chain's last flop drives the port instead.
proc drive_scan_out {index last} {
    set block [ord::get_db_block]
    set port_name "scan_out\[$index\]"
    set net [port_net $port_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set others 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    incr others
                }
            }
            if {$others == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set driver [odb::dbInst_create $block $master "scan_out_driver_$index"]
    lassign [$last getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect [output_net $last]
    [$driver findITerm X] connect $net
}

set enable_net [port_net scan_en]
set chain_plan [list clk_core {0 1 2 3 4 5 6 7} clk_fab {8}]
set band [expr {50 * $dbu}]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

foreach {clock ports} $chain_plan {
    if {![dict exists $domains $clock]} {
        utl::error FLW 923 "No scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    set chains [order_chains [stitch_units $flops] [llength $ports] $band]
    foreach chain $chains index $ports {
        set previous [port_net "scan_in\[$index\]"]
        set length 0
        foreach unit $chain {
            foreach inst $unit {
                [$inst findITerm SCE] connect $enable_net
                [$inst findITerm SCD] connect $previous
                set previous [output_net $inst]
                puts $report "$index [$inst getName]"
                incr length
            }
        }
        drive_scan_out $index [lindex $chain end end]
        puts "Scan chain $index on $clock: $length flops"
    }
}
close $report

set unknown [dict keys [dict remove $domains clk_core clk_fab]]
if {[llength $unknown] > 0} {
    utl::error FLW 924 "Scan flops on clocks without a chain: $unknown"
}
