# =============================================================================
# ldpc_col_netlist.tcl    Scheduler netlists for the mutant proofs
# =============================================================================

yosys -import

set top     $::env(LDPC_COL_TOP)
set sources $::env(LDPC_COL_SOURCES)
set output  $::env(LDPC_COL_OUTPUT)
set defines [expr {[info exists ::env(LDPC_COL_DEFINES)] ? $::env(LDPC_COL_DEFINES) : ""}]

# -----------------------------------------------------------------------------
# Read with the store wrappers cut
# -----------------------------------------------------------------------------

read_slang -I formal {*}$defines --top $top --empty-blackboxes {*}$sources
hierarchy -top $top
cutpoint -blackbox
yosys proc

# The store pins of the mutated copy drive nothing once the stores are cut,
# so the miter keeps every register for its pairs.
if {$::env(LDPC_COL_KEEP)} {
    setattr -set keep 1 {t:$*dff*} {t:$mem*}
}

flatten
memory -nomap
memory_map
if {$::env(LDPC_COL_KEEP)} {
    setattr -set keep 1 {t:$*dff*}
}
opt_clean

# -----------------------------------------------------------------------------
# One clock, two states
# -----------------------------------------------------------------------------

# The gated registers of the front and the dense solver become enabled
# registers on the core clock.
formalff -declockgate
opt_clean
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr}

# Reads past the end of an array and the unused words of a mapped memory
# give zero in both copies. Left undefined, they would be free values that
# differ between the two copies, which no one netlist does.
bmuxmap
demuxmap
techmap -map +/techmap.v {t:$shiftx}
setundef -zero -undriven
opt_clean

write_rtlil $output.il
write_json $output.json
