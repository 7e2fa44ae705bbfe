# =============================================================================
# synth_names.tcl    Register names kept for the RTL comparison
# =============================================================================

# Register arrays are mapped to flops word by word, which keeps the RTL's
# names. Left to the synth script, opt_mem_widen folds an array into one
# wide word whose bits carry flat indices.
memory_collect
memory_map

# Flops without reset start at zero, as the RTL comparison takes them.
# With an undefined start, synthesis replaces a flop that only ever loads
# one constant by that constant.
setundef -zero -init {t:$dff} {t:$dffe}

# Identical flops stay apart, so that every RTL register keeps a flop of
# its own name
setattr -set keep 1 {t:$*dff*}
