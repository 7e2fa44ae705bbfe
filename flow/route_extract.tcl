# =============================================================================
# route_extract.tcl    Parasitics of the routed database for the ECO
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] 5_1_grt.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
