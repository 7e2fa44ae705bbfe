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

# The core copy of CTRL.LIMIT has no load in the base revision. It is kept as
# the ECO revision's limit register.
setattr -set eco_spare 1 {fcd_ctrl*/w:cfg_limit} {%ci1:+[Q]} {t:$*dff*} %i

# One cell per flop bit
simplemap {t:$*dff*}
setattr -set keep 1 {t:$_*DFF*}
select -assert-count 7 a:eco_spare {t:$_*DFF*} %i

# Module and cell of every flop
proc flop_cells {} {
    set file $::env(RESULTS_DIR)/1_1_yosys_flops.txt
    select -write $file {t:$_*DFF*}
    set channel [open $file]
    set cells {}
    foreach name [split [string trim [read $channel]] "\n"] {
        set slash [string first / $name]
        set cell [string range $name [expr {$slash + 1}] end]
        if {![string match {$*} $cell]} {
            set cell "\\$cell"
        }
        lappend cells [list [string range $name 0 [expr {$slash - 1}]] $cell]
    }
    close $channel
    return $cells
}

# Flops without load
# Identical flops must stay apart, so every flop is kept, and keep also
# stops synthesis from dropping a flop that nothing reads. A trial run
# without ABC finds the flops that no output, macro or loaded flop needs,
# and only those lose the keep. The trial tracks each flop by an attribute,
# since it renames some of them.
set all_flops [flop_cells]
set index 0
foreach flop $all_flops {
    rtlil::set_attr -uint {*}$flop flop_index $index
    incr index
}
design -save canonical
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -run fine:check -noabc {*}$::env(SYNTH_ARGS)
setattr -set keep 0 {t:$_*DFF*}
opt_clean -purge
foreach flop [flop_cells] {
    if {[catch {rtlil::get_attr -uint {*}$flop flop_index} index]} {
        error "synth_names: trial flop $flop has no index"
    }
    set used($index) 1
}
design -load canonical
setattr -unset flop_index {t:$_*DFF*}

set unused_list [open $::env(RESULTS_DIR)/1_1_yosys_unused_flops.txt w]
set unused 0
set index 0
foreach flop $all_flops {
    if {![info exists used($index)]} {
        if {[rtlil::has_attr {*}$flop eco_spare]} {
            puts $unused_list "kept $flop"
        } else {
            puts $unused_list "dropped $flop"
            rtlil::set_attr -false {*}$flop keep
            incr unused
        }
    }
    incr index
}
close $unused_list
puts "Flops without load: $unused dropped of [llength $all_flops]"
