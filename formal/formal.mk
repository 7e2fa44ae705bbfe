# =============================================================================
# formal.mk    Selector comparison against the frozen reference
# =============================================================================

FORMAL_WORK  = build/formal
FORMAL_SBY   = formal/select_equiv.sby
FORMAL_FAULT = $(FORMAL_WORK)/fault/fcd_peel_select.sv

.PHONY: formal formal-fault

# -----------------------------------------------------------------------------
# Comparison, bounded at 24 cycles from reset
# -----------------------------------------------------------------------------

# Anything other than PASS (FAIL, UNKNOWN, TIMEOUT, ERROR) fails the target.
formal:
	mkdir -p $(FORMAL_WORK)
	TMPDIR=/tmp sby -f $(FORMAL_SBY) -d $(FORMAL_WORK)/select_equiv equiv
	test "$$(cut -d' ' -f1 $(FORMAL_WORK)/select_equiv/status)" = PASS

# -----------------------------------------------------------------------------
# Deliberate test bug, must fail
# -----------------------------------------------------------------------------

# The bug goes into a copy of the frozen reference, so the patch applies
# whatever state the selector under work is in.
formal-fault:
	rm -rf $(FORMAL_WORK)/fault
	mkdir -p $(FORMAL_WORK)/fault
	sed 's/^module fcd_peel_select_ref (/module fcd_peel_select (/' formal/fcd_peel_select_ref.sv > $(FORMAL_FAULT)
	patch $(FORMAL_FAULT) formal/select_fault.patch
	TMPDIR=/tmp sby -f $(FORMAL_SBY) -d $(FORMAL_WORK)/select_fault fault; test $$? -eq 2
	test "$$(cut -d' ' -f1 $(FORMAL_WORK)/select_fault/status)" = FAIL
