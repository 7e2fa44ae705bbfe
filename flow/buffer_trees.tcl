# =============================================================================
# buffer_trees.tcl    Gain-sized buffer trees before global placement
# =============================================================================

# The stock repair_design meets the kit's fanout limit of 8 by stringing
# sg13g2_buf_1 cells along the wire, eight loads at a time, so nets such as the
# core reset, scan_en and the scheduler's clear reach their last loads through
# ten or more weak stages. In its pre-placement form repair_design instead
# builds each tree by gain, critical loads first, with every buffer sized to
# its load. It runs on pin loads alone before global placement, so the placer
# spreads the new buffers with the rest, and the resize stage's repair_design
# then mends slew and capacitance on the placed wires.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -pre_placement -match_cell_footprint -verbose
