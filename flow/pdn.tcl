# =============================================================================
# pdn.tcl    Power grid with SRAM macro grids
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal2 belongs to the chip, so the block pins are on TopMetal1. The
# ring's upright sides are TopMetal1 and its level sides Metal5, since level
# TopMetal1 sides would short the straps that cross the inner ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5

# Each Metal5 strap lies midway between a rail of its own supply and the next
# rail up, clear of both rails' via stacks to TopMetal1. The bottom rail is
# VSS, so VDD rails sit at odd multiples of the row height: 43.47 um is half a
# row above row 11, and VSS follows three rows up.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5    -width 1.60 -spacing 9.74 -pitch 75.6 -offset 43.47 \
    -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# Rails and straps are joined only where TopMetal1 crosses them. Metal1 and
# Metal5 both run along the rows, and a via array along a strap over its rail
# would leave a wall on Metal2 to Metal4 that no upright wire could cross.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# stripes cross them and rise to the TopMetal1 straps. A 25 um pitch puts a
# supply pair over the 47 um VDD! section at either orientation.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_cells [[$inst getMaster] getName]
    }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 25.0 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
