# =============================================================================
# layer_rc.tcl    Wire parasitics for estimates, scaled by corner
# =============================================================================

# The sign-off extracts the slow corner at 1.12 and the fast corner at 0.88
# of the rules' capacitance, with resistance unchanged. The platform's values
# are scaled the same way here, because with nominal capacitance at the slow
# corner the flow read +0.100 ns of setup where the sign-off read -0.369 ns
# (run route-0350).
set ::layer_rc_scale {slow 1.12 typ 1.0 fast 0.88}

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [split [read $handle] \n]
close $handle

# A session with the flow's corners sets each one. A session of one corner
# (no define_corners) names its corner in LAYER_RC_CORNER.
if {[info exists ::env(LAYER_RC_CORNER)]} {
    set rc_corners [list $::env(LAYER_RC_CORNER) {}]
} else {
    set rc_corners {}
    foreach corner $::env(CORNERS) {
        lappend rc_corners $corner $corner
    }
}

foreach {corner option} $rc_corners {
    set scale [dict get $::layer_rc_scale $corner]
    foreach line $platform_rc {
        set line [string trim $line]
        if {![regexp {^set_(layer|wire)_rc\s} $line]} {
            continue
        }
        set command [lindex $line 0]
        set args [lrange $line 1 end]
        set at [lsearch -exact $args -capacitance]
        if {$at >= 0} {
            lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * $scale}]
        }
        if {$option ne ""} {
            lappend args -corner $option
        }
        $command {*}$args
    }
}
