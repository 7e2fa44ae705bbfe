# =============================================================================
# macro_placement.tcl    SRAM placement by store, west to east
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set inset        30.0
set halo         20.0
set channel      110.0
set bank_channel 150.0
set column_gap   120.0
set store_gap    40.0
set back_gap     [expr {2 * $halo}]

# -----------------------------------------------------------------------------
# Stores by master and hierarchy
# -----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Positions snap to the track grid away from the neighbour they were measured
# from, so no gap, channel or inset ends up below its figure.
proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    switch $direction {
        floor   { set steps [expr {floor($steps + 1e-6)}] }
        ceil    { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $pitch}]
}

proc place_store {inst x y orientation x_snap y_snap} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [snap $x 0.48 $x_snap]
    set y [snap $y 0.42 $y_snap]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    puts [format "Macro %-60s %-2s at (%8.2f, %8.2f)" [$inst getName] $orientation $x $y]
    return [list $x $y]
}

set banks      [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set lists      [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set row_degree [macros_of RM_IHPSG13_2P_512x16_c2_bm_bist]
set dense      [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]

# The schedule stores sit in the symbol engine beside the banks, and the
# adjacency lists in the scheduler, so the banks' top instance tells them apart.
set engine [lindex [split [[lindex $banks 0] getName] .] 0]
set schedule_stores {}
set adjacency_stores {}
foreach inst $lists {
    if {[string match "$engine.*" [$inst getName]]} {
        lappend schedule_stores $inst
    } else {
        lappend adjacency_stores $inst
    }
}

set bank_count [llength $banks]
if {$bank_count % 2 != 0 || [llength $schedule_stores] != 2 || [llength $adjacency_stores] != 2 ||
    [llength $row_degree] != 1 || [llength $dense] != 1} {
    utl::error FLW 901 "Unexpected SRAM set: $bank_count banks, [llength $schedule_stores] schedule,\
        [llength $adjacency_stores] adjacency, [llength $row_degree] row-degree, [llength $dense] dense"
}

# -----------------------------------------------------------------------------
# Bank block, east half upper part
# -----------------------------------------------------------------------------

# Banks pair up by slice, in name order. A pair faces its datapath channel:
# the upper bank unmirrored with pins down, the lower one mirrored with pins up.
# The channel is wider than the 110 um minimum because it holds both banks'
# slices and the engine control. At 110 um they filled its 70 um of rows to
# about 0.8 after the clock tree and spilled out of the west end, where
# global route then overflowed.
#
# The SRAMs' Metal4 supply pins and obstructions cover the whole macro, so no
# wire can cross a bank upright. The gap between the columns is widened into
# a street for the wires between the engine band and the channels, which
# otherwise all pass beside the bank block's west edge.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set pair_count [expr {$bank_count / 2}]
set pairs_per_column [expr {($pair_count + 1) / 2}]

set east_column [snap [expr {$core_right - $inset - $bank_width}] 0.48 floor]
set west_column [snap [expr {$east_column - $column_gap - $bank_width}] 0.48 floor]
set columns [list $west_column $east_column]

set bank_block_bottom $core_top
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set x [lindex $columns [expr {$pair / $pairs_per_column}]]
    if {$pair % $pairs_per_column == 0} {
        set top [expr {$core_top - $inset}]
    }
    lassign [place_store [lindex $banks [expr {2 * $pair}]] $x [expr {$top - $bank_height}] R0 floor floor] x upper_y
    lassign [place_store [lindex $banks [expr {2 * $pair + 1}]] $x \
        [expr {$upper_y - $bank_channel - $bank_height}] MX floor floor] x lower_y
    set top [expr {$lower_y - $back_gap}]
    set bank_block_bottom [expr {min($bank_block_bottom, $lower_y)}]
}
set bank_block_left $west_column

# -----------------------------------------------------------------------------
# Engine band, schedule stores along the south edge
# -----------------------------------------------------------------------------

lassign [macro_size [lindex $schedule_stores 0]] store_width store_height
set right [expr {$core_right - $inset}]
foreach inst [lreverse $schedule_stores] {
    lassign [place_store $inst [expr {$right - $store_width}] [expr {$core_bottom + $inset}] MX floor ceil] x y
    set right [expr {$x - $store_gap}]
}
set engine_left [expr {$right + $store_gap}]

# -----------------------------------------------------------------------------
# Scheduler, west half
# -----------------------------------------------------------------------------

# Adjacency lists face each other across their channel at the north edge. The
# dense store hangs below them with pins down, and the row-degree store faces
# it from below with pins up, so the scheduler logic lies between the two.
lassign [macro_size [lindex $adjacency_stores 0]] list_width list_height
lassign [place_store [lindex $adjacency_stores 0] [expr {$core_left + $inset}] \
    [expr {$core_top - $inset - $list_height}] R0 ceil floor] west_x upper_list_y
lassign [place_store [lindex $adjacency_stores 1] $west_x \
    [expr {$upper_list_y - $channel - $list_height}] MX ceil floor] west_x lower_list_y

lassign [macro_size $dense] dense_width dense_height
lassign [place_store $dense $west_x [expr {$lower_list_y - $back_gap - $dense_height}] R0 ceil floor] west_x dense_y

# The row-degree store lines up with the lower edge of the bank block, so the
# scheduler band spans the height of the banks' lower pairs and the strip
# below stays open for the engine band and the clock entry.
lassign [macro_size $row_degree] degree_width degree_height
set degree_x [expr {$west_x + ($dense_width - $degree_width) / 2}]
lassign [place_store $row_degree $degree_x [expr {$bank_block_bottom - $degree_height}] MX round floor] degree_x degree_y

# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

set west_right [expr {$west_x + $list_width + 2 * $halo}]
if {$bank_block_left < $west_right || $bank_block_bottom - 2 * $halo < $core_bottom + $inset + $store_height ||
    $degree_y < $core_bottom + $inset || $engine_left < $degree_x + $degree_width + 2 * $halo} {
    utl::error FLW 902 "SRAMs do not fit the core: bank block from x $bank_block_left y $bank_block_bottom,\
        schedule stores from x $engine_left, row-degree store at y $degree_y"
}
puts [format "Macro channels: bank block x %.1f..%.1f y %.1f..%.1f, engine band %.1f um tall" \
    $bank_block_left [expr {$core_right - $inset}] $bank_block_bottom [expr {$core_top - $inset}] \
    [expr {$bank_block_bottom - $core_bottom - $inset - $store_height}]]
