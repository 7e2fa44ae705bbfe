# =============================================================================
# route_extract.tcl    Parasitics of the routed database for the ECO
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] 5_1_grt.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# Corner copies
# Only the capacitance unit differs between the corners, so each copy
# rewrites that header line and keeps the rest.
foreach corner $::env(CORNERS) {
    set scale [dict get $::layer_rc_scale $corner]
    set source [open $::env(ECO_SPEF)]
    set target [open [file rootname $::env(ECO_SPEF)]_$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $target "*C_UNIT [expr {[lindex $line 1] * $scale}] [lindex $line 2]"
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
}
