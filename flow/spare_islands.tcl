# =============================================================================
# spare_islands.tcl    Spare cell islands after global placement
# =============================================================================

# Islands stand on a grid over the standard-cell area and are legalized with
# the rest by detailed placement. Each holds two scan flops of the register
# block's kind, gates for a metal-only change and the tie cells that hold
# every input. Gate inputs and the flops' CLK, D, SCD and SCE pins are tied
# low and RESET_B high, so a spare flop is no clock sink, scan cell or reset
# load. Gates are dont_touch. Flops are not, because a dont_touch flop stops
# the tree builder (ODB-0370). Outputs stay unconnected.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set pitch             [expr {250 * $dbu}]
set halo              [expr {20 * $dbu}]
set search            [expr {50 * $dbu}]
set search_step       [expr {25 * $dbu}]
set window            [expr {50 * $dbu}]
set bin               [expr {10 * $dbu}]
set site_reach        [expr {50 * $dbu}]
set register_islands  4
set scheduler_islands 3
set tie_fanout        8

# -----------------------------------------------------------------------------
# Island contents
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 984 "The database already holds spare cells ([$inst getName])"
    }
}

# The flop master is the one most used by the register block's registers
set counts [dict create]
foreach inst [$block getInsts] {
    if {[string match u_reg_ahb.* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict incr counts [[$inst getMaster] getName]
    }
}
if {![dict size $counts]} {
    utl::error FLW 980 "No scan flop of u_reg_ahb found"
}
set flop_master [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]

# kind master count pins tied low, pins tied high
set contents [list \
    [list dff   $flop_master     2 {CLK D SCD SCE} {RESET_B}] \
    [list nand2 sg13g2_nand2_1   4 {A B}           {}] \
    [list nor2  sg13g2_nor2_1    4 {A B}           {}] \
    [list aoi21 sg13g2_a21oi_1   2 {A1 A2 B1}      {}] \
    [list oai21 sg13g2_o21ai_1   2 {A1 A2 B1}      {}] \
    [list mux2  sg13g2_mux2_1    2 {A0 A1 S}       {}] \
    [list xor2  sg13g2_xor2_1    2 {A B}           {}] \
    [list inv   sg13g2_inv_1     2 {A}             {}]]

# -----------------------------------------------------------------------------
# Limited regions
# -----------------------------------------------------------------------------

# Boxes as the local density measure takes them: every register of the unit,
# widened by 50 um and clipped to the core
proc unit_box {pattern reach} {
    set core [[ord::get_db_block] getCoreArea]
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match $pattern [$inst getName]] || [$master findMTerm CLK] eq "NULL" ||
            [$master findMTerm GCLK] ne "NULL"} {
            continue
        }
        set bbox [$inst getBBox]
        if {$box eq ""} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box left bottom right top
            set box [list [expr {min($left, [$bbox xMin])}] [expr {min($bottom, [$bbox yMin])}] \
                          [expr {max($right, [$bbox xMax])}] [expr {max($top, [$bbox yMax])}]]
        }
    }
    if {$box eq ""} {
        utl::error FLW 981 "No register matches $pattern"
    }
    lassign $box left bottom right top
    return [list [expr {max([$core xMin], $left - $reach)}] [expr {max([$core yMin], $bottom - $reach)}] \
                 [expr {min([$core xMax], $right + $reach)}] [expr {min([$core yMax], $top + $reach)}]]
}

proc inside {x y box} {
    lassign $box left bottom right top
    return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

set register_box  [unit_box u_reg_ahb.* $site_reach]
set scheduler_box [unit_box u_peel_sched.u_select.* $site_reach]

proc region_of_point {x y} {
    if {[inside $x $y $::spare_register_box]} {
        return registers
    }
    if {[inside $x $y $::spare_scheduler_box]} {
        return scheduler
    }
    return other
}
set ::spare_register_box  $register_box
set ::spare_scheduler_box $scheduler_box

# -----------------------------------------------------------------------------
# Free area and density on a grid of bins
# -----------------------------------------------------------------------------

set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows    [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set ::spare_bins [list $columns $rows $bin [$core xMin] [$core yMin]]

proc add_box {array_name left bottom right top} {
    upvar #0 $array_name area
    lassign $::spare_bins columns rows bin x0 y0
    for {set i [expr {max(0, ($left - $x0) / $bin)}]} {$i <= min($columns - 1, ($right - 1 - $x0) / $bin)} {incr i} {
        set low  [expr {max($left, $x0 + $i * $bin)}]
        set high [expr {min($right, $x0 + ($i + 1) * $bin)}]
        for {set j [expr {max(0, ($bottom - $y0) / $bin)}]} {$j <= min($rows - 1, ($top - 1 - $y0) / $bin)} {incr j} {
            set lower [expr {max($bottom, $y0 + $j * $bin)}]
            set upper [expr {min($top, $y0 + ($j + 1) * $bin)}]
            if {$high > $low && $upper > $lower} {
                set key "$i,$j"
                set area($key) [expr {([info exists area($key)] ? $area($key) : 0.0) + double($high - $low) * ($upper - $lower)}]
            }
        }
    }
}

# Rows less hard blockages and macro halos, which the cut rows already leave out
array unset ::spare_row_area
array unset ::spare_cell_area
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0.0 && ![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set start [$box xMin]
    set cuts {}
    foreach blocked $hard {
        lassign $blocked left bottom right top
        if {$bottom < [$box yMax] && $top > [$box yMin] && $left < [$box xMax] && $right > [$box xMin]} {
            lappend cuts [list [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]]
        }
    }
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$box xMax] [$box xMax]]]] {
        lassign $cut left right
        if {$left > $start} {
            add_box ::spare_row_area $start [$box yMin] $left [$box yMax]
        }
        set start [expr {max($start, $right)}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    add_box ::spare_cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Row share and cell density of the window centred on a point
proc window_state {x y} {
    lassign $::spare_bins columns rows bin x0 y0
    set half [expr {$::spare_window / 2}]
    set rows_area 0.0
    set cells_area 0.0
    for {set i [expr {($x - $half - $x0) / $bin}]} {$i < ($x + $half - $x0) / $bin} {incr i} {
        for {set j [expr {($y - $half - $y0) / $bin}]} {$j < ($y + $half - $y0) / $bin} {incr j} {
            if {[info exists ::spare_row_area($i,$j)]} {
                set rows_area [expr {$rows_area + $::spare_row_area($i,$j)}]
            }
            if {[info exists ::spare_cell_area($i,$j)]} {
                set cells_area [expr {$cells_area + $::spare_cell_area($i,$j)}]
            }
        }
    }
    set full [expr {double($::spare_window) * $::spare_window}]
    return [list [expr {$rows_area / $full}] [expr {$rows_area > 0 ? $cells_area / $rows_area : 1.0}]]
}
set ::spare_window $window

# -----------------------------------------------------------------------------
# Keep-outs: bank channels
# -----------------------------------------------------------------------------

# A channel lies between two banks of one column whose pin edges face each
# other, and is kept free for the slices and their wiring
set banks {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
}
set channels {}
foreach lower $banks {
    foreach upper $banks {
        if {[lindex $lower 0] == [lindex $upper 0] && [lindex $lower 4] eq "MX" && [lindex $upper 4] eq "R0" &&
            [lindex $upper 1] > [lindex $lower 3] && [lindex $upper 1] - [lindex $lower 3] < 300 * $dbu} {
            lappend channels [list [expr {[lindex $lower 0] - $halo}] [lindex $lower 3] \
                                   [expr {[lindex $lower 2] + $halo}] [lindex $upper 1]]
        }
    }
}

proc allowed {x y} {
    foreach channel $::spare_channels {
        lassign $channel left bottom right top
        if {$x > $left - $::spare_window && $x < $right + $::spare_window && $y > $bottom && $y < $top} {
            return 0
        }
    }
    lassign [window_state $x $y] share density
    return [expr {$share >= 0.9}]
}
set ::spare_channels $channels

# -----------------------------------------------------------------------------
# Island sites
# -----------------------------------------------------------------------------

# Each grid point moves within its cell to the least dense free window, in
# steps of 25 um, with a small preference for the grid point itself
proc best_site {x y search step} {
    set best {}
    for {set dx -$search} {$dx <= $search} {incr dx $step} {
        for {set dy -$search} {$dy <= $search} {incr dy $step} {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {![allowed $px $py]} {
                continue
            }
            lassign [window_state $px $py] share density
            set cost [expr {$density + 0.0002 * (abs($dx) + abs($dy)) / 1000.0}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $px $py $cost]
            }
        }
    }
    return $best
}

# Register block: evenly along the held box, each beside a register
set sites {}
set region_file [open $::env(RESULTS_DIR)/register_region.txt]
lassign [lrange [split [gets $region_file]] 1 end] hold_left hold_bottom hold_right hold_top
close $region_file
set hold_box [lmap value [list $hold_left $hold_bottom $hold_right $hold_top] {expr {round($value * $dbu)}}]
lassign $hold_box hold_left hold_bottom hold_right hold_top
set span_left  [expr {max($hold_left, [lindex $register_box 0] + $site_reach)}]
set span_right [expr {min($hold_right, [lindex $register_box 2] - $site_reach)}]
set hold_step [expr {($span_right - $span_left) / $register_islands}]
for {set index 0} {$index < $register_islands} {incr index} {
    set x [expr {$span_left + $hold_step / 2 + $index * $hold_step}]
    set y [expr {($hold_bottom + $hold_top) / 2}]
    if {[region_of_point $x $y] ne "registers"} {
        utl::error FLW 983 "Register block island at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um lies outside its region"
    }
    lappend sites [list $x $y registers]
}

# Grid over the core, away from the register block's islands
set scheduler_count 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        if {[inside $x $y [list [expr {$hold_left - $pitch / 2}] [expr {$hold_bottom - $pitch / 2}] \
                                 [expr {$hold_right + $pitch / 2}] [expr {$hold_top + $pitch / 2}]]]} {
            continue
        }
        set site [best_site $x $y $search $search_step]
        if {$site eq ""} {
            continue
        }
        lassign $site px py
        set region [region_of_point $px $py]
        if {$region eq "scheduler"} {
            incr scheduler_count
        }
        lappend sites [list $px $py $region]
    }
}

# The scheduler region takes extra islands at its least dense windows if the
# grid gave it too few
lassign $scheduler_box left bottom right top
while {$scheduler_count < $scheduler_islands} {
    set best {}
    for {set x [expr {$left + $window / 2}]} {$x < $right - $window / 2} {incr x $search_step} {
        for {set y [expr {$bottom + $window / 2}]} {$y < $top - $window / 2} {incr y $search_step} {
            set clear 1
            foreach site $sites {
                if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $pitch / 2} {
                    set clear 0
                }
            }
            if {!$clear || ![allowed $x $y]} {
                continue
            }
            lassign [window_state $x $y] share density
            if {$best eq "" || $density < [lindex $best 2]} {
                set best [list $x $y $density]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 982 "No free site for a spare island in the scheduler region"
    }
    lappend sites [list [lindex $best 0] [lindex $best 1] scheduler]
    incr scheduler_count
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# An island's cells are set out on a few rows around its site, and
# detailed placement then legalizes them on the nearest free sites. In the
# two regions held to the local density limit an island is spread over six
# rows four apart and 70 um, so that a 50 um window takes at most about half
# of its 348 um2. Elsewhere it takes five rows two apart and 60 um.
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set layouts [dict create \
    limited [list 6 4 [expr {70 * $dbu}]] \
    other   [list 5 2 [expr {60 * $dbu}]]]

proc tie_net {island kind master pin index} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${island}_${kind}_$index"]
    set net [odb::dbNet_create $block "spare_${island}_[expr {$kind eq {tielo} ? {lo} : {hi}}]_$index"]
    [$tie findITerm $pin] connect $net
    return [list $tie $net]
}

set list_file [open $::env(RESULTS_DIR)/spares.txt w]
puts $list_file "# Generated by flow/spare_islands.tcl after global placement"
puts $list_file "# instance master island region x_um y_um"
set total 0
set tie_count 0
set gates {}
set by_region [dict create]
set island_index 0
foreach site $sites {
    lassign $site x y region
    set island [format "i%02d" $island_index]
    incr island_index
    dict incr by_region $region

    set cells {}
    set low_pins {}
    set high_pins {}
    foreach entry $contents {
        lassign $entry kind master count low high
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${island}_${kind}_$k"]
            foreach pin $low {
                lappend low_pins [$inst findITerm $pin]
            }
            foreach pin $high {
                lappend high_pins [$inst findITerm $pin]
            }
            lappend cells $inst
        }
    }
    set ties {}
    for {set k 0} {$k * $tie_fanout < [llength $low_pins]} {incr k} {
        lassign [tie_net $island tielo sg13g2_tielo L_LO $k] tie net
        foreach iterm [lrange $low_pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    for {set k 0} {$k * $tie_fanout < [llength $high_pins]} {incr k} {
        lassign [tie_net $island tiehi sg13g2_tiehi L_HI $k] tie net
        foreach iterm [lrange $high_pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }

    foreach inst $cells {
        if {[[$inst getMaster] getName] ne $flop_master} {
            lappend gates $inst
        }
    }

    # Ties first on each line, then the cells that they hold
    incr tie_count [llength $ties]
    set order [concat $ties $cells]
    lassign [dict get $layouts [expr {$region eq "other" ? "other" : "limited"}]] line_count line_step island_width
    set per_line [expr {int(ceil(double([llength $order]) / $line_count))}]
    for {set line 0} {$line < $line_count} {incr line} {
        set members [lrange $order [expr {$line * $per_line}] [expr {($line + 1) * $per_line - 1}]]
        set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height + $line_step * ($line - $line_count / 2)) * $row_height}]
        set step [expr {$island_width / max(1, [llength $members])}]
        set cell_x [expr {$x - $island_width / 2}]
        foreach inst $members {
            set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site_width) * $site_width}]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            puts $list_file [format "%s %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $island $region \
                [expr {double($cell_x) / $dbu}] [expr {double($row_y) / $dbu}]]
            set cell_x [expr {$cell_x + $step}]
            incr total
        }
    }
}
close $list_file

# Spares join the supplies. The database refuses connections to a
# dont_touch cell and global_connect skips one, so the gates are marked last.
global_connect
foreach inst $gates {
    $inst setDoNotTouch 1
}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr placed
    }
}
set spares [expr {$total - $tie_count}]
puts [format "Spare islands: %d (%s), %d spare cells and %d tie cells, spares %.2f%% of %d placed cells, flop %s" \
    [llength $sites] [join [lmap {region count} $by_region {expr {"$count $region"}}] ", "] \
    $spares $tie_count [expr {100.0 * $spares / $placed}] $placed $flop_master]
