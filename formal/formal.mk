# =============================================================================
# formal.mk    Selector comparison against the frozen reference
# =============================================================================

FORMAL_WORK  ?= build/formal
FORMAL_SBY    = formal/select_equiv.sby
FORMAL_COPIES = rtl/fcd_peel_select.sv formal/fcd_peel_select_ref.sv
FORMAL_FAULT  = $(FORMAL_WORK)/fault/fcd_peel_select.sv
FORMAL_FROZEN = $(FORMAL_WORK)/reference/fcd_peel_select.sv
TRACE_FILES   = --extra formal/select_trace_cells.sv --extra formal/select_trace_probe.sv

export FORMAL_WORK

.PHONY: formal formal-fault select-trace select-trace-fault formal-reference formal-fault-copy \
        mutant-proofs mutant-proofs-fault mutant-stubs

# -----------------------------------------------------------------------------
# Copies of the selector
# -----------------------------------------------------------------------------

# Neither copy may assign an unknown value, because the two-state proof
# would read it as a constant that simulation does not have.
formal-reference:
	! sed 's://.*$$::' $(FORMAL_COPIES) | grep -nE "'[sS]?[bBoOdDhH]?[0-9a-fA-F_]*[xXzZ?]"
	rm -rf $(FORMAL_WORK)/reference
	mkdir -p $(FORMAL_WORK)/reference
	sed 's/^module fcd_peel_select_ref (/module fcd_peel_select (/' formal/fcd_peel_select_ref.sv > $(FORMAL_FROZEN)

formal-fault-copy:
	rm -rf $(FORMAL_WORK)/fault
	mkdir -p $(FORMAL_WORK)/fault
	cp rtl/fcd_peel_select.sv $(FORMAL_FAULT)
	patch $(FORMAL_FAULT) formal/select_fault.patch

# -----------------------------------------------------------------------------
# Comparison, bounded at 24 cycles from reset
# -----------------------------------------------------------------------------

# Anything other than PASS (FAIL, UNKNOWN, TIMEOUT, ERROR) fails the target.
formal: formal-reference
	TMPDIR=/tmp sby -f $(FORMAL_SBY) --prefix $(FORMAL_WORK)/select -j 2 equiv equiv_z3 proof proof_pdr reach
	for task in equiv equiv_z3 proof proof_pdr reach; do \
	    test "$$(cut -d' ' -f1 $(FORMAL_WORK)/select_$$task/status)" = PASS || exit 1; \
	done

# -----------------------------------------------------------------------------
# Deliberate test bug, must fail
# -----------------------------------------------------------------------------

# The bug goes into a copy of the selector under work. The bounded run and
# both proofs must fail on an output of the selector.
formal-fault: formal-fault-copy
	TMPDIR=/tmp sby -f $(FORMAL_SBY) --prefix $(FORMAL_WORK)/select -j 2 fault fault_proof fault_pdr; test $$? -eq 2
	for task in fault fault_proof fault_pdr; do \
	    test "$$(cut -d' ' -f1 $(FORMAL_WORK)/select_$$task/status)" = FAIL || exit 1; \
	    grep -q "failed assertion fcd_peel_select_equiv\.[a-z_]*_equal " $(FORMAL_WORK)/select_$$task/logfile.txt || exit 1; \
	done

# -----------------------------------------------------------------------------
# Bench traces, frozen selector against the selector under work
# -----------------------------------------------------------------------------

select-trace: formal-reference
	python3 formal/select_trace.py --work $(FORMAL_WORK)/trace $(TRACE_FILES) $(FORMAL_FROZEN) rtl/fcd_peel_select.sv

# The traces of the copy with the test bug must differ.
select-trace-fault: formal-reference formal-fault-copy
	python3 formal/select_trace.py --work $(FORMAL_WORK)/trace_fault $(TRACE_FILES) $(FORMAL_FROZEN) $(FORMAL_FAULT); test $$? -eq 1

# -----------------------------------------------------------------------------
# Surviving mutants proved equivalent
# -----------------------------------------------------------------------------

# Units around the scheduler are cut to free outputs. Their port lists are
# taken from the RTL, so the stubs follow any port change.
CUT_MODULES = fcd_sram_1p512x64 fcd_sram_2p512x16 fcd_dense_solver fcd_peel_ripple \
              fcd_peel_walk fcd_peel_front fcd_peel_writer fcd_peel_service

mutant-stubs:
	mkdir -p $(FORMAL_WORK)/stubs
	for module in $(CUT_MODULES); do \
	    sed -n '/^module/,/^);/p' rtl/$$module.sv; echo endmodule; \
	done > $(FORMAL_WORK)/stubs/cut_stubs.sv

# Sweep flag with its peel-exhausted test inverted: k-induction and pdr must
# pass, and the cover must reach the sweep with the flag set.
mutant-proofs: mutant-stubs
	TMPDIR=/tmp sby -f formal/sweep_flag.sby --prefix $(FORMAL_WORK)/sweep_flag -j 2 proof proof_pdr reach
	for task in proof proof_pdr reach; do \
	    test "$$(cut -d' ' -f1 $(FORMAL_WORK)/sweep_flag_$$task/status)" = PASS || exit 1; \
	done

# A flag that is never set in the peel phase must fail in the sweep.
mutant-proofs-fault: mutant-stubs
	TMPDIR=/tmp sby -f formal/sweep_flag.sby --prefix $(FORMAL_WORK)/sweep_flag fault; test $$? -eq 2
	test "$$(cut -d' ' -f1 $(FORMAL_WORK)/sweep_flag_fault/status)" = FAIL
