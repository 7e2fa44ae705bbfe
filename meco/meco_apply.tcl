# =============================================================================
# meco_apply.tcl    Spare cells wired into the ECO database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_meco_base.odb 5_meco_base.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set meco_dir [file dirname [file normalize [info script]]]
source $meco_dir/meco_procs.tcl

set fanout_limit 8

# A new load joins no net whose pins all lie farther than this from it
set reach [expr {$::env(MECO_REACH_UM) * $dbu}]
set report [open $::env(REPORTS_DIR)/meco.rpt w]

proc say {text} {
    puts $text
    puts $::report $text
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set flops        {}
set gates        {}
set rewires      {}
set replacements {}
set equal        [dict create]

proc meco_equal {index names} {
    dict set ::equal $index $names
}

proc meco_flop {name clock pins outputs} {
    lappend ::flops [dict create name $name clock $clock pins $pins outputs $outputs kind dff]
}

proc meco_gate {name kind pins output net} {
    lappend ::gates [dict create name $name kind $kind pins $pins outputs [list $output $net]]
}

proc meco_replace {net reference} {
    lappend ::replacements [dict create net $net reference $reference]
}

proc meco_rewire {register pin reference} {
    lappend ::rewires [dict create kind pin register $register pin $pin reference $reference]
}

proc meco_rewire_port {port reference} {
    lappend ::rewires [dict create kind port port $port reference $reference]
}

source $::env(MECO_MAP)
say "Metal-only plan: [llength $flops] registers, [llength $gates] gates, [llength $replacements] replaced nets,\
 [llength $rewires] changed endpoints"

# -----------------------------------------------------------------------------
# Spares of the start database
# -----------------------------------------------------------------------------

# Every listed spare must be free: inputs on tie nets, outputs open. A list
# that does not describe the database stops the stage.
set spares [dict create]
set spare_lines {}
set handle [open $::env(MECO_SPARES)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        lappend spare_lines $line
        continue
    }
    lassign $line name master island region
    lappend spare_lines $line
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        utl::error FLW 960 "Spare $name ($master) is not in the database as listed"
    }
    if {![regexp {^spare_[^_]+_([a-z0-9]+)_\d+$} $name -> kind] || $kind in {tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [load_count $net] > 0} {
                utl::error FLW 961 "Spare $name drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![is_tie_net $net]} {
            utl::error FLW 962 "Spare $name pin [[$iterm getMTerm] getName] is not on a tie net"
        }
    }
    dict set spares $name [dict create inst $inst kind $kind island $island region $region point [centre $inst]]
}
close $handle
say "Spares free: [dict size $spares]"

# -----------------------------------------------------------------------------
# Places of the new logic
# -----------------------------------------------------------------------------

# Each new register or gate is first given the mean of what it connects,
# then bound to a free spare of its kind, registers first, in the register
# block's islands while that kind lasts there.
set items [dict create]
foreach item [concat $flops $gates] {
    dict set items [dict get $item name] $item
}
set driver_of [dict create]
dict for {name item} $items {
    foreach {pin net} [dict get $item outputs] {
        dict set driver_of $net $name
    }
}

proc equal_points {index} {
    set points {}
    foreach name [dict get $::equal $index] {
        set net [find_net $name]
        if {$net eq "NULL"} continue
        set point [net_point $net]
        if {$point ne ""} {
            lappend points $point
        }
    }
    return $points
}

set anchors   [dict create]
set neighbors [dict create]
set sources   [dict create]
set sinks     [dict create]
dict for {name item} $items {
    dict set anchors $name {}
    dict set neighbors $name {}
    dict set sources $name {}
    dict set sinks $name {}
}

# A weak gate that already drives four loads is left alone where the signal
# has other nets, such as a buffered reset's root
proc weak_driver {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm CLK] ne "NULL" || [regexp {^sg13g2_(dlygate|tie)} [$master getName]]} {
        return 0
    }
    return [regexp {_1$} [$master getName]]
}

proc link {name reference} {
    lassign $reference kind value
    if {$kind eq "new" && [dict exists $::driver_of $value]} {
        set other [dict get $::driver_of $value]
        dict lappend ::neighbors $name $other
        dict lappend ::neighbors $other $name
    } elseif {$kind eq "equal"} {
        set points [equal_points $value]
        if {[llength $points] && [llength $points] <= 4} {
            dict lappend ::anchors $name [lindex $points 0]
            dict lappend ::sources $name [lindex $points 0]
            weak_source $name [find_net [lindex [dict get $::equal $value] 0]]
        }
    } elseif {$kind eq "net" || ($kind eq "nets" && [llength $value] == 1)} {
        set net [find_net [lindex $value 0]]
        if {$net eq "NULL"} {
            utl::error FLW 973 "Plan reads net $value, which is not in the database"
        }
        set point [net_point $net]
        if {$point ne ""} {
            dict lappend ::anchors $name $point
            dict lappend ::sources $name $point
            weak_source $name $net
        }
    }
}

# Existing nets with a size-1 driver, and the items that read them
set weak_nets [dict create]
proc weak_source {name net} {
    if {$net eq "NULL" || ![weak_driver $net]} {
        return
    }
    if {![dict exists $::weak_nets [$net getName]] || $name ni [dict get $::weak_nets [$net getName]]} {
        dict lappend ::weak_nets [$net getName] $name
    }
}

dict for {name item} $items {
    foreach {pin reference} [dict get $item pins] {
        link $name $reference
    }
}

set endpoints {}
foreach rewire $rewires {
    if {[dict get $rewire kind] eq "pin"} {
        set inst [$block findInst [dict get $rewire register]]
        if {$inst eq "NULL"} {
            utl::error FLW 963 "Register [dict get $rewire register] is not in the database"
        }
        set iterm [endpoint_iterm [$inst findITerm [dict get $rewire pin]]]
        set label "[dict get $rewire register]/[dict get $rewire pin]"
    } else {
        set bterm [$block findBTerm [string map {\\[ [ \\] ]} [dict get $rewire port]]]
        set driver [net_driver [$bterm getNet]]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            utl::error FLW 964 "Port [dict get $rewire port] has no output buffer"
        }
        set iterm [endpoint_iterm [[$driver getInst] findITerm A]]
        set label [dict get $rewire port]
    }
    set reference [dict get $rewire reference]
    lappend endpoints [list $iterm $reference $label]
    if {[lindex $reference 0] eq "new" && [dict exists $driver_of [lindex $reference 1]]} {
        dict lappend anchors [dict get $driver_of [lindex $reference 1]] [centre [$iterm getInst]]
        dict lappend sinks [dict get $driver_of [lindex $reference 1]] [centre [$iterm getInst]]
    }
}

foreach replacement $replacements {
    set old [find_net [dict get $replacement net]]
    if {$old eq "NULL"} {
        utl::error FLW 965 "Net [dict get $replacement net] is not in the database"
    }
    set reference [dict get $replacement reference]
    if {[lindex $reference 0] eq "new" && [dict exists $driver_of [lindex $reference 1]]} {
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} {
                dict lappend anchors [dict get $driver_of [lindex $reference 1]] [centre [$iterm getInst]]
                dict lappend sinks [dict get $driver_of [lindex $reference 1]] [centre [$iterm getInst]]
            }
        }
    }
}

proc settle {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set moved [dict create]
        dict for {name item} $::items {
            if {[dict exists $::bound $name]} {
                dict set moved $name [dict get $::places $name]
                continue
            }
            set points [dict get $::anchors $name]
            foreach other [dict get $::neighbors $name] {
                if {[dict exists $::places $other]} {
                    lappend points [dict get $::places $other]
                }
            }
            if {[llength $points]} {
                dict set moved $name [mean $points]
            }
        }
        set ::places $moved
    }
    set points [dict values $::places]
    dict for {name item} $::items {
        if {![dict exists $::places $name]} {
            dict set ::places $name [mean $points]
        }
    }
}

# Nearest free spare of a kind, in the register block's islands while any
# of that kind is left there. Past ten used spares in an island, each more
# counts as 20 um, so that the new wires spread over the islands instead of
# crowding the one nearest to the block's registers, while a short chain of
# gates still stays in one island.
proc island_cost {island} {
    set count 0
    dict for {name owner} $::used {
        if {[dict get [dict get $::spares $name] island] eq $island} {
            incr count
        }
    }
    return [expr {20000 * max(0, $count - 10)}]
}

proc nearest_spare {kind point} {
    foreach regions {registers {}} {
        set best ""
        set best_distance 1e18
        dict for {name spare} $::spares {
            if {[dict get $spare kind] ne $kind || [dict exists $::used $name]} continue
            if {$regions ne "" && [dict get $spare region] ni $regions} continue
            set gap [expr {[distance $point [dict get $spare point]] + [island_cost [dict get $spare island]]}]
            if {$gap < $best_distance} {
                set best $name
                set best_distance $gap
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return ""
}

# Existing nets that a reference may take, and whether the connection step
# would take a given one of them
proc signal_nets {reference} {
    lassign $reference kind value
    set names [switch $kind {
        net     {list $value}
        nets    {set value}
        equal   {dict get $::equal $value}
        default {list}
    }]
    set found {}
    foreach name $names {
        set net [find_net $name]
        if {$net ne "NULL"} {
            lappend found $net
        }
    }
    return $found
}

proc usable_net {net count} {
    if {[llength [$net getITerms]] == 0} {
        return 0
    }
    if {![weak_driver $net]} {
        return 1
    }
    set loads [load_count $net]
    return [expr {$loads < $::fanout_limit && !($count > 1 && $loads >= 4)}]
}

# A spare is only bound where every existing signal that its item reads has
# a usable net within reach. Pins have not moved yet, so their places are
# kept.
set pin_cache   [dict create]
set reach_cache [dict create]

proc pin_points {net} {
    set name [$net getName]
    if {![dict exists $::pin_cache $name]} {
        set points {}
        foreach iterm [$net getITerms] {
            if {![is_diode [$iterm getInst]]} {
                lappend points [centre [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
        dict set ::pin_cache $name $points
    }
    return [dict get $::pin_cache $name]
}

proc reaches {name spare} {
    set key $name/$spare
    if {[dict exists $::reach_cache $key]} {
        return [dict get $::reach_cache $key]
    }
    set point [dict get [dict get $::spares $spare] point]
    set result 1
    foreach {pin reference} [dict get [dict get $::items $name] pins] {
        if {[lindex $reference 0] ni {net nets equal}} continue
        set found [signal_nets $reference]
        set near 0
        foreach net $found {
            if {![usable_net $net [llength $found]]} continue
            foreach pin_point [pin_points $net] {
                if {[distance $point $pin_point] <= $::reach} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} {
            set result 0
            break
        }
    }
    dict set ::reach_cache $key $result
    return $result
}

# Cones: every gate belongs to the cones of the endpoints, replaced nets and
# new registers that it feeds, up to the new registers
set cones_of [dict create]
dict for {name item} $items {
    dict set cones_of $name {}
}
set cone_roots {}
foreach endpoint $endpoints {
    lappend cone_roots [list [lindex $endpoint 2] [lindex $endpoint 1]]
}
foreach replacement $replacements {
    lappend cone_roots [list [dict get $replacement net] [dict get $replacement reference]]
}
foreach flop $flops {
    dict set cones_of [dict get $flop name] [list [dict get $flop name]]
    foreach {pin reference} [dict get $flop pins] {
        lappend cone_roots [list [dict get $flop name] $reference]
    }
}
foreach root $cone_roots {
    lassign $root label reference
    set queue [list $reference]
    while {[llength $queue]} {
        set queue [lassign $queue reference]
        lassign $reference kind value
        if {$kind ne "new" || ![dict exists $driver_of $value]} continue
        set name [dict get $driver_of $value]
        if {[dict get [dict get $items $name] kind] eq "dff" || $label in [dict get $cones_of $name]} continue
        dict lappend cones_of $name $label
        foreach {pin input} [dict get [dict get $items $name] pins] {
            lappend queue $input
        }
    }
}

# Mean place of the bound items that share a cone with an item
proc cone_point {name} {
    set points {}
    set labels [dict get $::cones_of $name]
    dict for {other spare} $::bound {
        foreach label [dict get $::cones_of $other] {
            if {$label in $labels} {
                lappend points [dict get $::places $other]
                break
            }
        }
    }
    return [expr {[llength $points] ? [mean $points] : ""}]
}

# Largest number of the unbound items of a kind that can each take a free
# spare of the given regions within reach, leaving out one item and one spare
proc matching {kind regions skip_item skip_spare} {
    set free {}
    dict for {spare info} $::spares {
        if {[dict get $info kind] ne $kind || [dict exists $::used $spare] || $spare eq $skip_spare} continue
        if {$regions ne "" && [dict get $info region] ni $regions} continue
        lappend free $spare
    }
    set ::match_owner [dict create]
    set count 0
    foreach name $::unbound {
        if {$name eq $skip_item || [dict get [dict get $::items $name] kind] ne $kind} continue
        set ::match_seen [dict create]
        incr count [augment $name $free]
    }
    return $count
}

proc augment {name free} {
    foreach spare $free {
        if {[dict exists $::match_seen $spare] || ![reaches $name $spare]} continue
        dict set ::match_seen $spare 1
        if {![dict exists $::match_owner $spare] || [augment [dict get $::match_owner $spare] $free]} {
            dict set ::match_owner $spare $name
            return 1
        }
    }
    return 0
}

# The cost of a spare for an item is its mean distance to what the item
# connects, and to the bound part of the item's cones, so that one cone
# stays in one island or its neighbours. A spare is taken only where the
# other items of its kind can still all be bound within reach, so far as
# they could before.
proc best_spare {name} {
    set kind [dict get [dict get $::items $name] kind]
    set points [dict get $::anchors $name]
    foreach other [dict get $::neighbors $name] {
        if {[dict exists $::places $other]} {
            lappend points [dict get $::places $other]
        }
    }
    set cone [cone_point $name]
    if {$cone ne ""} {
        lappend points $cone
    }
    if {![llength $points]} {
        set points [list [dict get $::places $name]]
    }
    foreach regions {registers {}} {
        set candidates {}
        dict for {spare info} $::spares {
            if {[dict get $info kind] ne $kind || [dict exists $::used $spare]} continue
            if {$regions ne "" && [dict get $info region] ni $regions} continue
            if {![reaches $name $spare]} continue
            set cost 0
            foreach point $points {
                incr cost [distance $point [dict get $info point]]
            }
            lappend candidates [list $spare [expr {$cost / [llength $points] + [island_cost [dict get $info island]]}]]
        }
        if {![llength $candidates]} continue
        set most [matching $kind $regions "" ""]
        foreach candidate [lsort -integer -index 1 $candidates] {
            if {1 + [matching $kind $regions $name [lindex $candidate 0]] >= $most} {
                return $candidate
            }
        }
    }
    return ""
}

set bound  [dict create]
set used   [dict create]
set places [dict create]
set unbound [dict keys $items]
settle 40

# Registers first, then the gates, each round the item with the cheapest
# spare
foreach group [list $flops $gates] {
    set names [lmap item $group {dict get $item name}]
    while {[llength $names]} {
        set best ""
        set best_cost 1e18
        foreach name $names {
            set choice [best_spare $name]
            if {$choice eq ""} {
                utl::error FLW 966 "No free spare [dict get [dict get $items $name] kind] within\
 $::env(MECO_REACH_UM) um of every signal that $name reads"
            }
            if {[lindex $choice 1] < $best_cost} {
                set best_cost [lindex $choice 1]
                set best [list $name [lindex $choice 0]]
            }
        }
        lassign $best name spare
        dict set bound $name $spare
        dict set used $spare $name
        dict set places $name [dict get [dict get $spares $spare] point]
        set names [lsearch -all -inline -exact -not $names $name]
        set unbound [lsearch -all -inline -exact -not $unbound $name]
        settle 20
    }
}

# -----------------------------------------------------------------------------
# Binding improved for path length
# -----------------------------------------------------------------------------

# Every spare is a size-1 gate, so a long wire costs a stage about as much
# as the gate itself. Each stage is taken as 0.25 ns and 2.8 ps an um of
# distance, with arrivals at 0 on the existing nets and at the new
# registers. The binding is then improved by swapping gates of one kind and
# by moving gates to free spares, while the estimate of the worst path (ten
# times), the sum over all endpoints and the wire length fall.
set fanins [dict create]
dict for {name item} $items {
    set drivers {}
    foreach {pin reference} [dict get $item pins] {
        lassign $reference kind value
        if {$kind eq "new" && [dict exists $driver_of $value] && [dict get $driver_of $value] ni $drivers} {
            lappend drivers [dict get $driver_of $value]
        }
    }
    dict set fanins $name $drivers
}

# Gates in the order of their inputs; a new register starts its paths anew
set order {}
set placed [dict create]
while {[llength $order] < [llength $gates]} {
    set before [llength $order]
    foreach item $gates {
        set name [dict get $item name]
        if {[dict exists $placed $name]} continue
        set ready 1
        foreach driver [dict get $fanins $name] {
            if {[dict get [dict get $items $driver] kind] ne "dff" && ![dict exists $placed $driver]} {
                set ready 0
            }
        }
        if {$ready} {
            lappend order $name
            dict set placed $name 1
        }
    }
    if {[llength $order] == $before} {
        utl::error FLW 978 "The new gates form a loop"
    }
}

proc stage {a b} {
    return [expr {0.25 + 0.0028 * [distance $a $b] / double($::dbu)}]
}

proc layout_cost {} {
    set arrival [dict create]
    set worst 0.0
    set total 0.0
    set length 0
    foreach name $::order {
        set point [dict get $::places $name]
        set time 0.25
        foreach source [dict get $::sources $name] {
            set time [expr {max($time, [stage $source $point])}]
            incr length [distance $source $point]
        }
        foreach driver [dict get $::fanins $name] {
            set from [dict get $::places $driver]
            set start [expr {[dict exists $arrival $driver] ? [dict get $arrival $driver] : 0.0}]
            set time [expr {max($time, $start + [stage $from $point])}]
            incr length [distance $from $point]
        }
        dict set arrival $name $time
        foreach sink [dict get $::sinks $name] {
            set end [expr {$time + [stage $point $sink]}]
            set worst [expr {max($worst, $end)}]
            set total [expr {$total + $end}]
            incr length [distance $point $sink]
        }
    }
    foreach flop $::flops {
        set name [dict get $flop name]
        foreach driver [dict get $::fanins $name] {
            set end [expr {[dict get $arrival $driver] + [stage [dict get $::places $driver] [dict get $::places $name]]}]
            set worst [expr {max($worst, $end)}]
            set total [expr {$total + $end}]
        }
    }

    # A size-1 driver of an existing net breaks the slew limit past about
    # 500 um of added wire (run meco-2136: a nor3_1 with 520 um, 2.76 ns), so
    # the wire that new loads add to such a net is held to 250 um
    set excess 0.0
    dict for {net_name readers} $::weak_nets {
        set point [dict get $::net_points $net_name]
        set added 0
        foreach name $readers {
            incr added [distance $point [dict get $::places $name]]
        }
        set excess [expr {$excess + max(0.0, $added / double($::dbu) - 250.0)}]
    }
    return [list [expr {10.0 * $worst + $total + 0.0005 * $length / double($::dbu) + 0.05 * $excess}] $worst $excess]
}

proc rebind {name spare} {
    dict set ::bound $name $spare
    dict set ::used $spare $name
    dict set ::places $name [dict get [dict get $::spares $spare] point]
}

set net_points [dict create]
dict for {net_name readers} $weak_nets {
    dict set net_points $net_name [net_point [find_net $net_name]]
}

lassign [layout_cost] cost worst_greedy excess_greedy
set swaps 0
set moves 0
for {set pass 0} {$pass < 20} {incr pass} {
    set better 0
    set names [dict keys $bound]
    foreach a $names {
        foreach b $names {
            if {$a >= $b} continue
            set kind [dict get [dict get $items $a] kind]
            if {[dict get [dict get $items $b] kind] ne $kind} continue
            set spare_a [dict get $bound $a]
            set spare_b [dict get $bound $b]
            if {![reaches $a $spare_b] || ![reaches $b $spare_a]} continue
            rebind $a $spare_b
            rebind $b $spare_a
            set trial [lindex [layout_cost] 0]
            if {$trial < $cost - 1e-6} {
                set cost $trial
                incr swaps
                set better 1
            } else {
                rebind $a $spare_a
                rebind $b $spare_b
            }
        }
    }
    foreach a $names {
        set kind [dict get [dict get $items $a] kind]
        set spare_a [dict get $bound $a]
        set region [dict get [dict get $spares $spare_a] region]
        dict for {spare info} $spares {
            if {[dict get $info kind] ne $kind || [dict exists $used $spare]} continue
            if {[dict get $info region] ne $region || ![reaches $a $spare]} continue
            dict unset used $spare_a
            rebind $a $spare
            set trial [lindex [layout_cost] 0]
            if {$trial < $cost - 1e-6} {
                set cost $trial
                set spare_a $spare
                incr moves
                set better 1
            } else {
                dict unset used $spare
                rebind $a $spare_a
            }
        }
    }
    if {!$better} break
}
lassign [layout_cost] cost worst_final excess_final
say [format "Binding: estimated worst path %.2f ns after the nearest-spare pass, %.2f ns after %d swaps and %d moves" \
    $worst_greedy $worst_final $swaps $moves]
say [format "Binding: wire added to nets with size-1 drivers beyond 250 um each: %.0f um, then %.0f um" \
    $excess_greedy $excess_final]

dict for {name spare} $bound {
    say [format "Spare  %-44s %-22s at %s" $name $spare [microns [dict get [dict get $spares $spare] point]]]
}

# Islands and spread of each cone
say ""
say [format "%-44s %5s  %-24s %s" "Cone" gates islands "span (um)"]
set labels [lsort -unique [concat {*}[dict values $cones_of]]]
foreach label $labels {
    set members {}
    set islands {}
    dict for {name spare} $bound {
        if {$label in [dict get $cones_of $name]} {
            lappend members [dict get [dict get $spares $spare] point]
            lappend islands [dict get [dict get $spares $spare] island]
        }
    }
    set span 0
    foreach a $members {
        foreach b $members {
            set span [expr {max($span, [distance $a $b])}]
        }
    }
    say [format "%-44s %5d  %-24s %.1f" $label [llength $members] [join [lsort -unique $islands] " "] \
        [expr {$span / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set touched   [dict create]
set new_nets  [dict create]
set old_layers [dict create]

proc touch {net} {
    if {![dict exists $::touched [$net getName]]} {
        dict set ::touched [$net getName] $net
        dict set ::old_layers [$net getName] [net_layers $net]
    }
}

# A net that only gains pins keeps its wire and gets a branch to the new
# pins. A net that loses a pin, or is new, is routed again as a whole.
set lost    [dict create]
set gained  [dict create]
set created [dict create]

# Spares leave their tie nets and lose dont_touch
dict for {name spare} $bound {
    set inst [dict get [dict get $spares $spare] inst]
    $inst setDoNotTouch 0
}

# Output nets of the bound spares
dict for {name item} $items {
    set inst [dict get [dict get $spares [dict get $bound $name]] inst]
    foreach {pin net_name} [dict get $item outputs] {
        set net [find_net $net_name]
        if {$net ne "NULL" && ([net_driver $net] ne "NULL" || [llength [$net getBTerms]])} {
            set net_name "${net_name}_meco"
        }
        if {$net eq "NULL" || $net_name ne [$net getName]} {
            set net [odb::dbNet_create $block $net_name]
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            release $iterm
        }
        $iterm connect $net
        dict set created $net_name 1
        dict set new_nets $net_name $net
        dict set new_nets [lindex [dict get $item outputs] 1] $net
        touch $net
    }
}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        utl::error FLW 967 "Plan names net $name, which no spare drives"
    }
    return [dict get $::new_nets $name]
}

proc pin_gap {net point} {
    set gap 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} continue
        set gap [expr {min($gap, [distance $point [centre $inst]])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set gap [expr {min($gap, [distance $point [list [$box xMin] [$box yMin]]])}]
    }
    return $gap
}

# A net above Metal3 would be rerouted on the held layers, so a net on
# Metal1 to Metal3 is taken where the signal has one within 100 um more
proc upper {net} {
    foreach layer [net_layers $net] {
        if {$layer in {Metal4 Metal5 Via3 Via4}} {
            return 1
        }
    }
    return 0
}

proc pick_net {reference point label {own_tie ""}} {
    lassign $reference kind value
    if {$kind eq "new"} {
        return [new_net $value]
    }
    if {$kind eq "const"} {
        if {$own_tie ne "" && [tie_level $own_tie] == $value} {
            return $own_tie
        }
        set found {}
        foreach net [$::block getNets] {
            if {[is_tie_net $net] && [tie_level $net] == $value} {
                lappend found $net
            }
        }
    } else {
        set found [signal_nets $reference]
    }
    set best ""
    set best_cost 1e18
    foreach net $found {
        set loads [load_count $net]
        if {$loads >= $::fanout_limit} continue
        if {[llength $found] > 1 && $loads >= 4 && [weak_driver $net]} continue
        if {[llength [$net getITerms]] == 0} continue
        set cost [pin_gap $net $point]
        if {$cost > $::reach} continue
        if {[upper $net]} {
            set cost [expr {$cost + 100000}]
        }
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        set full ""
        set full_cost 1e18
        foreach net $found {
            if {[llength [$net getITerms]] == 0 || [weak_driver $net]} continue
            set cost [pin_gap $net $point]
            if {$cost <= $::reach && $cost < $full_cost} {
                set full $net
                set full_cost $cost
            }
        }
        if {$full eq ""} {
            utl::error FLW 968 "No net within $::env(MECO_REACH_UM) um for $label: $reference"
        }
        set best [split_net $full $point $label]
    }
    return $best
}

# Where every net of a signal is at the fanout limit, a spare buffer, or a
# spare multiplexer that selects one input, takes over the two loads of the
# nearest net that lie closest to the new load, and the new load joins it
set split_count 0
proc split_net {net point label} {
    set spare ""
    foreach kind {buf mux2} {
        set spare [nearest_spare $kind $point]
        if {$spare ne ""} {
            break
        }
    }
    if {$spare eq ""} {
        utl::error FLW 974 "No spare buffer or multiplexer for $label, whose nets are all at the fanout limit"
    }
    set inst [dict get [dict get $::spares $spare] inst]
    $inst setDoNotTouch 0
    dict set ::used $spare "split [$net getName]"
    set input A
    if {[dict get [dict get $::spares $spare] kind] eq "mux2"} {
        set input [expr {[tie_level [[$inst findITerm S] getNet]] ? "A1" : "A0"}]
    }
    set output_pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    set name "meco_split_[incr ::split_count]_net"
    set output [odb::dbNet_create $::block $name]
    [$inst findITerm $output_pin] connect $output
    touch $output
    dict set ::created $name 1
    dict set ::new_nets $name $output

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
        if {[dict exists $::used [[$iterm getInst] getName]]} continue
        lappend loads [list $iterm [distance $point [centre [$iterm getInst]]]]
    }
    foreach entry [lrange [lsort -integer -index 1 $loads] 0 1] {
        connect [lindex $entry 0] $output
    }
    connect [$inst findITerm $input] $net
    say [format "Split  %-44s by %s (%s), 2 loads moved" [$net getName] $spare $input]
    return $output
}

proc release {iterm} {
    set old [$iterm getNet]
    touch $old
    set box [$iterm getBBox]
    dict lappend ::lost [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        release $iterm
    }
    touch $net
    dict lappend ::gained [$net getName] $iterm
    $iterm connect $net
}

dict for {name item} $items {
    set inst [dict get [dict get $spares [dict get $bound $name]] inst]
    set point [dict get $places $name]
    foreach {pin reference} [dict get $item pins] {
        set iterm [$inst findITerm $pin]
        set own [$iterm getNet]
        connect $iterm [pick_net $reference $point "$name/$pin" $own]
    }
}

# Changed endpoints move to the new logic; the nets they leave keep their
# drivers, which stay in place with fewer or no loads
foreach endpoint $endpoints {
    lassign $endpoint iterm reference label
    set net [pick_net $reference [centre [$iterm getInst]] $label]
    say [format "Endpoint %-42s from %s to %s" $label [[$iterm getNet] getName] [$net getName]]
    connect $iterm $net
}

foreach replacement $replacements {
    set old [find_net [dict get $replacement net]]
    set net [pick_net [dict get $replacement reference] [net_point $old] [dict get $replacement net]]
    set moved 0
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} continue
        if {[dict exists $used [[$iterm getInst] getName]]} continue
        connect $iterm $net
        incr moved
    }
    foreach bterm [$old getBTerms] {
        touch $old
        touch $net
        dict set created [$old getName] 1
        dict set created [$net getName] 1
        $bterm disconnect
        $bterm connect $net
        incr moved
    }
    say [format "Net    %-44s replaced by %s, %d loads" [$old getName] [$net getName] $moved]
}

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

set flop_insts {}
foreach flop $flops {
    set name  [dict get $flop name]
    set inst  [dict get [dict get $spares [dict get $bound $name]] inst]
    set clock [dict get $flop clock]
    if {[lindex $clock 0] eq "port"} {
        set root [[$block findBTerm [lindex $clock 1]] getNet]
    } else {
        set gate [$block findInst [lindex $clock 1]]
        if {$gate eq "NULL"} {
            utl::error FLW 969 "Clock gate [lindex $clock 1] is not in the database"
        }
        set root [[$gate findITerm GCLK] getNet]
    }
    set best ""
    set best_distance 1e18
    foreach leaf [clock_leaves $root] {
        if {[load_count $leaf] + 1 > $fanout_limit} continue
        set gap [pin_gap $leaf [centre $inst]]
        if {$gap < $best_distance} {
            set best $leaf
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        utl::error FLW 970 "No leaf of $clock has a free slot for $name"
    }
    connect [$inst findITerm CLK] $best
    say [format "Clock  %-44s leaf %-40s %d loads, %.1f um" $name [$best getName] [load_count $best] \
        [expr {$best_distance / double($dbu)}]]
    lappend flop_insts [list $flop $inst $best]
}

# -----------------------------------------------------------------------------
# Scan chain
# -----------------------------------------------------------------------------

# A used flop goes into the fabric chain ahead of a chain flop on its leaf,
# or else the nearest one. Its scan data is what reached that flop.
set chains [dict create]
set handle [open $::env(MECO_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)} $line -> index flop_name]} {
        dict set chains $flop_name $index
    }
}
close $handle
set fabric_chain 8

foreach entry $flop_insts {
    lassign $entry flop inst leaf
    set name [dict get $flop name]
    set target ""
    set best_distance 1e18
    foreach candidate [$block getInsts] {
        if {$candidate eq $inst || [$candidate findITerm SCD] eq "NULL"} continue
        if {![dict exists $chains [$candidate getName]] || [dict get $chains [$candidate getName]] != $fabric_chain} continue
        set source [scan_source [$candidate findITerm SCD]]
        if {$source ne "" && [regexp {\.stage1\$} [$source getName]]} continue
        set gap [distance [centre $inst] [centre $candidate]]
        if {[[$candidate findITerm CLK] getNet] ne $leaf} {
            set gap [expr {$gap + 1000000}]
        }
        if {$gap < $best_distance} {
            set best_distance $gap
            set target $candidate
        }
    }
    if {$target eq ""} {
        utl::error FLW 971 "No flop of chain $fabric_chain for $name"
    }
    set scan_in [[$target findITerm SCD] getNet]
    connect [$inst findITerm SCD] $scan_in
    connect [$target findITerm SCD] [[$inst findITerm Q] getNet]
    say [format "Scan   %-44s ahead of %s" [$inst getName] [$target getName]]
}

# The used spare flops keep their instance names, since a renamed instance
# counts as a cell removed and a cell added. The register that each one
# holds is listed beside the results, and its Q net has the register's name.
set handle [open $::env(RESULTS_DIR)/register_map.txt w]
puts $handle "# Generated by meco/meco_apply.tcl: used spare flop and the register of the RTL that it holds"
puts $handle "# instance register q_net"
foreach entry $flop_insts {
    lassign $entry flop inst leaf
    set q_net [[$inst findITerm Q] getNet]
    puts $handle "[$inst getName] [dict get $flop name] [$q_net getName]"
    say [format "Register %-42s holds %s (Q net %s)" [$inst getName] [dict get $flop name] [$q_net getName]]
}
close $handle

# -----------------------------------------------------------------------------
# Wires of the nets that lose pins
# -----------------------------------------------------------------------------

# Pieces of a wire, trimming around pins and anchors of what remains
source $meco_dir/meco_trim.tcl


# Pins of the used spares, which other nets' low wires may cover
set spare_pins {}
dict for {spare owner} $used {
    foreach iterm [[dict get [dict get $spares $spare] inst] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend spare_pins [list [box_list [$iterm getBBox]] $iterm]
    }
}
set handle [open $::env(OBJECTS_DIR)/meco_spare_pins.txt w]
foreach entry $spare_pins {
    puts $handle [lindex $entry 0]
}
close $handle

write_def $::env(RESULTS_DIR)/5_meco_start.def
exec python3 $meco_dir/def_patches.py --def $::env(RESULTS_DIR)/5_meco_start.def \
    --out $::env(OBJECTS_DIR)/meco_start_patches.tcl --pins $::env(OBJECTS_DIR)/meco_spare_pins.txt \
    --blockers $::env(OBJECTS_DIR)/meco_blockers.txt
source $::env(OBJECTS_DIR)/meco_start_patches.tcl
set handle [open $::env(OBJECTS_DIR)/meco_blockers.txt]
set blockers [string trim [read $handle]]
close $handle

set trims [dict create]
set candidates [dict keys $lost]
foreach name $blockers {
    set net [find_net $name]
    if {$net ne "NULL" && [lsearch -exact $candidates [$net getName]] < 0 && [$net getSigType] ni {POWER GROUND}} {
        lappend candidates [$net getName]
    }
}
foreach name $candidates {
    if {[dict exists $created $name]} continue
    set net [expr {[dict exists $touched $name] ? [dict get $touched $name] : [find_net $name]}]
    if {[$net getWire] eq "NULL"} continue
    set boxes [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
    foreach entry $spare_pins {
        lassign $entry box iterm
        if {[$iterm getNet] ne $net} {
            lappend boxes $box
        }
    }
    set layers_before [net_layers $net]
    set trim [trim_wire $net $boxes]
    if {[dict get $trim taken] == 0} continue
    if {![dict exists $touched $name]} {
        dict set touched $name $net
        dict set old_layers $name $layers_before
        say [format "Blocker %-43s over a used spare's pin" $name]
    }
    dict set trims $name $trim
}

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

# Nets with a pin added or taken away, with their layers before the change.
# A new net is routed whole, and so is a net on Metal1 to Metal3 that lost
# a pin. An existing net that gained pins, or whose trimmed wire fell apart,
# gets branches between its new pins and anchors on each remaining group of
# its wire. A net that only ran over a used spare's pin keeps the rest of its
# wire too, since rerouting it whole moved its other pin accesses into held
# neighbours (run meco-2041).
set handle [open $::env(OBJECTS_DIR)/meco_route_nets.txt w]
set modes  [open $::env(OBJECTS_DIR)/meco_route_modes.txt w]
say ""
say "Nets touched (layers on the start database):"
set counts [dict create whole 0 branch 0 trim 0]
dict for {name net} $touched {
    set layers [dict get $old_layers $name]
    set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    set trim [expr {[dict exists $trims $name] ? [dict get $trims $name] : ""}]
    set low [expr {![regexp {Via3|Metal4|Via4|Metal5|TopVia|TopMetal} $layers] && [$net getSigType] ne "CLOCK"
                   && ![string match clknet* $name]}]
    if {[dict exists $created $name] || [$net getWire] eq "NULL"} {
        set mode whole
    } elseif {$trim ne "" && $low && [dict exists $lost $name]} {
        set mode whole
        odb::dbWire_destroy [$net getWire]
    } elseif {[llength $new_pins] || ($trim ne "" && [llength [dict get $trim groups]] > 1)} {
        set mode branch
    } else {
        set mode trim
    }
    if {$mode eq "branch" && $trim eq ""} {
        set trim [trim_wire $net {} 0]
    }
    if {$mode eq "branch"} {
        set points [branch_points $trim [lmap iterm $new_pins {centre [$iterm getInst]}]]
        if {![llength $points]} {
            set points [list [mean [lmap pin [dict get $trim pins] {lrange [lindex $pin 0] 0 1}]]]
        }
        set keep_pins [lmap iterm $new_pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        set anchors {}
        foreach group [dict get $trim groups] {
            if {![llength [lindex $group 0]]} {
                # A pin that no piece reaches is a terminal of its own
                foreach p [lindex $group 1] {
                    set iterm [lindex [dict get $trim pins] $p 2]
                    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                    if {$pin ni $keep_pins} {
                        lappend keep_pins $pin
                    }
                }
                continue
            }
            set anchor [group_anchor $trim $group $points]
            if {$anchor eq ""} continue
            if {[lindex $anchor 0] eq "pin"} {
                lappend keep_pins [lrange $anchor 1 2]
            } else {
                lappend anchors [lindex $anchor 1]
            }
        }
        puts $handle [list $name branch $keep_pins $anchors]
    } elseif {$mode eq "whole"} {
        puts $handle [list $name whole {} {}]
    }
    dict incr counts $mode
    puts $modes "$mode $name"
    set note [expr {$trim ne "" ? "[dict get $trim taken] pieces off" : ""}]
    say [format "  %-50s %-6s %3d pins  %-40s %s" $name $mode [llength [$net getITerms]] \
        [expr {[llength $layers] ? [join $layers { }] : "(new)"}] $note]
}
close $handle
close $modes
set upper_count 0
dict for {name layers} $old_layers {
    if {[regexp {Via3|Metal4|Via4|Metal5|TopVia|TopMetal} $layers]} {
        incr upper_count
    }
}
say "Nets touched: [dict size $touched]; [dict get $counts whole] routed whole, [dict get $counts branch] with\
 branches, [dict get $counts trim] trimmed only; $upper_count of them on Via3 or above, where their wires stay"

# The spare list loses the used spares
set handle [open $::env(RESULTS_DIR)/spares.txt w]
puts $handle "# Generated by meco/meco_apply.tcl from [file tail $::env(MECO_SPARES)] of the start database, used spares removed"
foreach line $spare_lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        if {![string match "# Generated*" $line]} {
            puts $handle $line
        }
        continue
    }
    if {[dict exists $used [lindex $line 0]]} continue
    puts $handle $line
}
close $handle
say "Spares used: [dict size $used], left: [expr {[dict size $spares] - [dict size $used]}]"

# Spares used by island and kind
set kinds {dff nand2 nor2 aoi21 oai21 mux2 xor2 inv buf}
set table [dict create]
dict for {spare owner} $used {
    set info [dict get $spares $spare]
    dict incr table "[dict get $info island] [dict get $info region] [dict get $info kind]"
}
say ""
say [format "%-8s %-10s %s %5s" island region [join [lmap kind $kinds {format %5s $kind}] " "] all]
foreach key [lsort -unique [lmap key [dict keys $table] {lrange $key 0 1}]] {
    set row {}
    set all 0
    foreach kind $kinds {
        set count [expr {[dict exists $table "$key $kind"] ? [dict get $table "$key $kind"] : 0}]
        lappend row [format %5d $count]
        incr all $count
    }
    say [format "%-8s %-10s %s %5d" {*}$key [join $row " "] $all]
}

write_db $::env(RESULTS_DIR)/5_meco_patched.odb
write_def $::env(RESULTS_DIR)/5_meco_patched.def
close $report
