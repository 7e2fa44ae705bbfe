# =============================================================================
# layout_image.tcl    Picture of a placed or global-routed database
# =============================================================================

# Run as: openroad -gui -db DATABASE -exit layout_image.tcl, with IMAGE_PNG set.
# IMAGE_AREA (x1 y1 x2 y2 in um) gives a close view, and IMAGE_HIGHLIGHT a
# file of instance names to mark in it.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(IMAGE_AREA)]} {
    set area $::env(IMAGE_AREA)
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Routing congestion from the global route guides, with IMAGE_CONGESTION set
if {[info exists ::env(IMAGE_CONGESTION)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing DisplayMin 60
    gui::set_heatmap Routing ShowLegend 1
}
gui::fit

if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    set handle [open $::env(IMAGE_HIGHLIGHT)]
    foreach name [split [string trim [read $handle]] "\n"] {
        select -type Inst -name [string trim $name] -highlight 0
    }
    close $handle
}

# IMAGE_WIDTH sets the picture's width in pixels
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1800}]
save_image -area $area -width $width $::env(IMAGE_PNG)
