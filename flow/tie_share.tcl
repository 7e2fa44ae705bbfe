# =============================================================================
# tie_share.tcl    Shared tie cells on unused flop resets
# =============================================================================

# The floorplan's tie fanout repair gives every tied pin its own cell, so each
# flop without a reset holds a sg13g2_tiehi on RESET_B. Once the first global
# placement has put the flops in place, those resets share tie cells, at most
# eight to a cell (the kit's fanout limit). A group lies within one band of
# rows and spans at most the reach along it. Every other tied pin keeps its
# own cell.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tie_master  sg13g2_tiehi
set tie_pin     L_HI
set reset_pin   RESET_B
set share_limit 8
set band        [expr {20 * $dbu}]
set reach       [expr {40 * $dbu}]

# -----------------------------------------------------------------------------
# Tie cells that hold one flop reset each
# -----------------------------------------------------------------------------

set bands [dict create]
set kept_alone 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0 ||
        [[lindex $loads 0] getMTerm] eq "NULL" ||
        [[[lindex $loads 0] getMTerm] getName] ne $reset_pin} {
        incr kept_alone
        continue
    }
    set load [lindex $loads 0]
    lassign [[$load getInst] getLocation] x y
    dict lappend bands [expr {$y / $band}] [list $inst $load $x $y]
}

# -----------------------------------------------------------------------------
# Groups along each band
# -----------------------------------------------------------------------------

set groups {}
set before 0
dict for {key members} $bands {
    set group {}
    foreach member [lsort -integer -index 2 $members] {
        incr before
        if {[llength $group] == $share_limit ||
            ([llength $group] > 0 && [lindex $member 2] - [lindex $group 0 2] > $reach)} {
            lappend groups $group
            set group {}
        }
        lappend group $member
    }
    lappend groups $group
}

# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------

# The cell nearest the middle of its group stays, and the global placement
# that follows moves it among its loads.
set removed 0
foreach group $groups {
    if {[llength $group] < 2} {
        continue
    }
    set xs [lmap member $group {lindex $member 2}]
    set ys [lmap member $group {lindex $member 3}]
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set keeper [lindex [lsort -integer -index 1 [lmap member $group {
        lassign [[lindex $member 0] getLocation] x y
        list [lindex $member 0] [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    }]] 0 0]
    set shared_net [[$keeper findITerm $tie_pin] getNet]
    foreach member $group {
        lassign $member tie load
        if {$tie eq $keeper} {
            continue
        }
        set old_net [$load getNet]
        $load disconnect
        $load connect $shared_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed
    }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set worst 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_master} {
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net ne "NULL"} {
            set worst [expr {max($worst, [llength [$net getITerms]] - 1)}]
        }
    }
}
puts "Tie share: $before flop resets on [expr {$before - $removed}] tie cells ($removed removed),\
    $kept_alone other tie cells kept, largest fanout $worst"
if {$worst > $share_limit} {
    utl::error FLW 940 "A tie cell drives $worst pins, over the limit of $share_limit"
}
