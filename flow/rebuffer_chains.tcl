# =============================================================================
# rebuffer_chains.tcl    Chained setup-repair buffers taken out
# =============================================================================

# Setup repair at times strings buffers one behind another, each driven by
# the last, and run grt-1304 kept a chain of 30 sg13g2_buf_1 within 20 um on
# the selector's path after the clock tree's repair, 0.4 ns of setup lost
# there. The chains are found by name and removed. remove_buffers strips
# every buffer in the design, the clock nets too, when its list is empty or
# matches nothing, so it is only called with names just found.
proc chained_rebuffers {} {
    set chained {}
    foreach inst [get_cells -hierarchical rebuffer*] {
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $driver] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
            lappend chained [get_full_name $inst]
        }
    }
    return $chained
}

# Returns the number of buffers removed
proc remove_rebuffer_chains {} {
    set chained [chained_rebuffers]
    puts "Rebuffer chains: [llength $chained] buffers driven by another rebuffer"
    if {[llength $chained] == 0} {
        return 0
    }
    set buffers_before [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*" *]]
    remove_buffers {*}$chained
    set removed [expr {$buffers_before - [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*" *]]}]
    if {$removed != [llength $chained]} {
        utl::error FLW 931 "remove_buffers took $removed buffers for [llength $chained] names"
    }
    return $removed
}
