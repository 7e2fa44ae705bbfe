# =============================================================================
# pin_constraints.tcl    Pin regions by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Free edges beside the SRAMs
# -----------------------------------------------------------------------------

proc macro_boxes {master_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    return $boxes
}

set banks [macro_boxes RM_IHPSG13_2P_512x32_c2_bm_bist]
set lists [macro_boxes RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_left   [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]]
set bank_bottom [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]
set bank_top    [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]

# The register block sits in the north gap between the adjacency lists and the
# bank block, and the egress logic in the east end of the engine band.
set north_lists [lmap box $lists {expr {[lindex $box 3] > $die_height / 2 ? $box : [continue]}}]
set south_lists [lmap box $lists {expr {[lindex $box 3] < $die_height / 2 ? $box : [continue]}}]
set gap_left     [tcl::mathfunc::max {*}[lmap box $north_lists {lindex $box 2}]]
set engine_left  [tcl::mathfunc::min {*}[lmap box $south_lists {lindex $box 0}]]
set engine_floor [tcl::mathfunc::max {*}[lmap box $south_lists {lindex $box 3}]]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set ingress_pins [port_names {s_axis_*}]
set egress_pins  [port_names {m_axis_*}]
set fabric_pins  [port_names {ahb_* irq rst_fab_n clk_fab}]
set clock_pins   [port_names {clk_core rst_core_n}]
set scan_pins    [port_names {scan_*}]

# The ingress bus is broadcast to the slices of both bank channels. Centred
# on the die's middle, its pins faced the lower channel, and the whole bus
# ran along it through its mouth. They move up toward the middle of the bank
# block, between the two bank pairs, as far as the middle third of the west
# edge allows.
set middle [expr {min(($bank_bottom + $bank_top) / 2, 2 * $die_height / 3 - 150)}]
set_io_pin_constraint -pin_names $ingress_pins -region [format "left:%.2f-%.2f" \
    [expr {$middle - 150}] [expr {$middle + 150}]]
set_io_pin_constraint -pin_names $egress_pins -region [format "right:%.2f-%.2f" \
    [expr {$engine_floor + 20}] [expr {$bank_bottom - 20}]]
set_io_pin_constraint -pin_names $fabric_pins -region [format "top:%.2f-%.2f" \
    [expr {$gap_left + 20}] [expr {$bank_left - 20}]]
set_io_pin_constraint -pin_names $clock_pins -region "bottom:20-60"
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:80-%.2f" [expr {$engine_left - 20}]]

puts [format "Pins: ingress west at %.0f, egress east %.0f to %.0f, fabric north %.0f to %.0f, scan south to %.0f" \
    $middle [expr {$engine_floor + 20}] [expr {$bank_bottom - 20}] [expr {$gap_left + 20}] \
    [expr {$bank_left - 20}] [expr {$engine_left - 20}]]
