# =============================================================================
# scan_replace.tcl    Scan flops swapped in before the power grid
# =============================================================================

# The ECO spare was held through the dead-logic removal. Held flops would
# keep their plain masters.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_ctrl.cfg_limit*} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# scan_replace crashes on IHP once the grid exists, so it runs right after the
# floorplan. The scan inputs stay open until the chains are stitched by place.
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
puts "Scan replace: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
    utl::error FLW 910 "$plain flops have no scan twin"
}
