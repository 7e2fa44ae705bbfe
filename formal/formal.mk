# =============================================================================
# formal.mk    Selector comparison against the frozen reference
# =============================================================================

FORMAL_WORK  ?= build/formal
FORMAL_SBY    = formal/select_equiv.sby
FORMAL_COPIES = rtl/fcd_peel_select.sv formal/fcd_peel_select_ref.sv
FORMAL_FAULT  = $(FORMAL_WORK)/fault/fcd_peel_select.sv
FORMAL_FROZEN = $(FORMAL_WORK)/reference/fcd_peel_select.sv
TRACE_FILES   = --extra formal/select_trace_cells.sv --extra formal/select_trace_probe.sv

# The mutant proofs read the scheduler from PROOF_RTL, the frozen RTL by
# default and the patched tree in the -eco targets.
PROOF_RTL    ?= rtl
PROOF_DEFINES ?=

export FORMAL_WORK PROOF_RTL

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
	    sed -n '/^module/,/^);/p' $(PROOF_RTL)/$$module.sv; echo endmodule; \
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

# -----------------------------------------------------------------------------
# LDPC column register mutant: two schedulers side by side
# -----------------------------------------------------------------------------

SCHED_UNITS     = fcd_peel_sched fcd_peel_front fcd_peel_ldpc fcd_peel_select fcd_peel_walk fcd_peel_ripple \
                  fcd_peel_writer fcd_dense_solver fcd_peel_service fcd_clock_gate
LDPC_COL_RTL    = $(SCHED_UNITS:%=$(PROOF_RTL)/%.sv) formal/select_trace_cells.sv
LDPC_COL_STORES = fcd_sram_1p512x64 fcd_sram_2p512x16 fcd_sram_1p64x64
LDPC_COL_WORK   = $(FORMAL_WORK)/ldpc_col

# Registers that may differ while their valid is low. The miter compares
# them under their valids, and ldpc_col_pairs.py pairs every other register.
LDPC_COL_CHECKED = u_front.u_ldpc.col u_front.ldpc_col u_front.stage_column u_front.early_hit \
                   u_front.early_value u_front.same_column u_front.log_column u_front.queue_row \
                   u_front.flip_index u_walk.early_rows u_walk.early_count list_addr cols_addr \
                   u_dense_solver.store_addr

.PHONY: ldpc-col-reach ldpc-col-miter ldpc-col-proofs ldpc-col-fault

$(LDPC_COL_WORK)/store_stubs.sv: $(LDPC_COL_STORES:%=$(PROOF_RTL)/%.sv)
	mkdir -p $(LDPC_COL_WORK)
	for module in $(LDPC_COL_STORES); do \
	    sed -n '/^module/,/^);/p' $(PROOF_RTL)/$$module.sv; echo endmodule; \
	done > $@

# One frozen scheduler for the facts that the miter assumes
ldpc-col-reach: $(LDPC_COL_WORK)/store_stubs.sv
	LDPC_COL_TOP=fcd_ldpc_col_reach LDPC_COL_KEEP=0 LDPC_COL_DEFINES="$(PROOF_DEFINES)" LDPC_COL_OUTPUT=$(LDPC_COL_WORK)/reach \
	LDPC_COL_SOURCES="formal/fcd_ldpc_col_reach.sv $(LDPC_COL_RTL) $(LDPC_COL_WORK)/store_stubs.sv" \
	    yosys -q -l $(LDPC_COL_WORK)/reach.log -c formal/ldpc_col_netlist.tcl

# The mutated copy renames the scheduler, the front and the enumerator, and
# LDPC_COL_PATCH applies the mutant to the enumerator in LDPC_COL_COPY.
LDPC_COL_COPY  ?= $(LDPC_COL_WORK)/mutant
LDPC_COL_PATCH ?= formal/ldpc_col_mutant.patch

ldpc-col-miter: $(LDPC_COL_WORK)/store_stubs.sv
	rm -rf $(LDPC_COL_COPY)
	mkdir -p $(LDPC_COL_COPY)
	sed -e 's/^module fcd_peel_sched (/module fcd_peel_sched_mutant (/' \
	    -e 's/^    fcd_peel_front u_front (/    fcd_peel_front_mutant u_front (/' \
	    $(PROOF_RTL)/fcd_peel_sched.sv > $(LDPC_COL_COPY)/fcd_peel_sched_mutant.sv
	sed -e 's/^module fcd_peel_front (/module fcd_peel_front_mutant (/' \
	    -e 's/^    fcd_peel_ldpc u_ldpc (/    fcd_peel_ldpc_mutant u_ldpc (/' \
	    $(PROOF_RTL)/fcd_peel_front.sv > $(LDPC_COL_COPY)/fcd_peel_front_mutant.sv
	sed 's/^module fcd_peel_ldpc (/module fcd_peel_ldpc_mutant (/' $(PROOF_RTL)/fcd_peel_ldpc.sv \
	    > $(LDPC_COL_COPY)/fcd_peel_ldpc_mutant.sv
	test "$$(cat $(LDPC_COL_COPY)/*.sv | grep -c '_mutant')" = 5
	patch $(LDPC_COL_COPY)/fcd_peel_ldpc_mutant.sv $(LDPC_COL_PATCH)
	LDPC_COL_TOP=fcd_ldpc_col_check LDPC_COL_KEEP=1 LDPC_COL_DEFINES="$(PROOF_DEFINES)" LDPC_COL_OUTPUT=$(LDPC_COL_COPY)/miter_raw \
	LDPC_COL_SOURCES="formal/fcd_ldpc_col_check.sv $(LDPC_COL_RTL) $(LDPC_COL_WORK)/store_stubs.sv $(LDPC_COL_COPY)/*.sv" \
	    yosys -q -l $(LDPC_COL_COPY)/netlist.log -c formal/ldpc_col_netlist.tcl
	$(PYTHON) formal/ldpc_col_pairs.py --json $(LDPC_COL_COPY)/miter_raw.json --rtlil $(LDPC_COL_COPY)/miter_raw.il \
	    --top fcd_ldpc_col_check --out $(LDPC_COL_COPY)/miter.il --skip $(LDPC_COL_CHECKED)

# The facts by k-induction on one scheduler, then the comparison of the two
# by k-induction with the facts assumed. Anything but PASS fails.
ldpc-col-proofs: ldpc-col-reach ldpc-col-miter
	TMPDIR=/tmp sby -f formal/ldpc_col.sby --prefix $(LDPC_COL_WORK)/run -j 2 reach reach_z3 proof proof_z3
	for task in reach reach_z3 proof proof_z3; do \
	    test "$$(cut -d' ' -f1 $(LDPC_COL_WORK)/run_$$task/status)" = PASS || exit 1; \
	done

# A mutant that leaves the column register stale while its valid rises
# must fail the induction at the column register check.
ldpc-col-fault: ldpc-col-reach
	$(MAKE) ldpc-col-miter LDPC_COL_COPY=$(LDPC_COL_WORK)/fault LDPC_COL_PATCH=formal/ldpc_col_fault.patch
	TMPDIR=/tmp sby -f formal/ldpc_col.sby --prefix $(LDPC_COL_WORK)/run fault; test $$? -ne 0
	test "$$(cut -d' ' -f1 $(LDPC_COL_WORK)/run_fault/status)" != PASS
	grep -q "failed assertion fcd_ldpc_col_check\.column_register " $(LDPC_COL_WORK)/run_fault/logfile.txt

# -----------------------------------------------------------------------------
# Ripple rows in DECIDE
# -----------------------------------------------------------------------------

# The selector never sees a ripple row in DECIDE, so the ripple test of its
# LDPC issue can be left out. Proved on one whole scheduler with the stores
# cut, on the RTL of PROOF_RTL.
RIPPLE_WORK  = $(FORMAL_WORK)/ripple_issue
RIPPLE_FAULT = $(RIPPLE_WORK)/fault

.PHONY: ripple-issue-netlist ripple-issue-proofs ripple-issue-fault

ripple-issue-netlist: $(LDPC_COL_WORK)/store_stubs.sv
	mkdir -p $(RIPPLE_WORK)
	LDPC_COL_TOP=fcd_ripple_issue_check LDPC_COL_KEEP=0 LDPC_COL_OUTPUT=$(RIPPLE_WORK)/check \
	LDPC_COL_SOURCES="formal/fcd_ripple_issue_check.sv $(LDPC_COL_RTL) $(LDPC_COL_WORK)/store_stubs.sv" \
	    yosys -q -l $(RIPPLE_WORK)/netlist.log -c formal/ldpc_col_netlist.tcl

ripple-issue-proofs: ripple-issue-netlist
	TMPDIR=/tmp sby -f formal/ripple_issue.sby --prefix $(RIPPLE_WORK)/run -j 1 proof proof_z3
	for task in proof proof_z3; do \
	    test "$$(cut -d' ' -f1 $(RIPPLE_WORK)/run_$$task/status)" = PASS || exit 1; \
	done

# A selector that returns to DECIDE while the front is still busy must fail
# the proof on one of its two assertions.
ripple-issue-fault: $(LDPC_COL_WORK)/store_stubs.sv
	rm -rf $(RIPPLE_FAULT)
	mkdir -p $(RIPPLE_FAULT)
	cp $(PROOF_RTL)/fcd_peel_select.sv $(RIPPLE_FAULT)/
	patch $(RIPPLE_FAULT)/fcd_peel_select.sv formal/ripple_issue_fault.patch
	LDPC_COL_TOP=fcd_ripple_issue_check LDPC_COL_KEEP=0 LDPC_COL_OUTPUT=$(RIPPLE_FAULT)/check \
	LDPC_COL_SOURCES="formal/fcd_ripple_issue_check.sv $(filter-out %/fcd_peel_select.sv,$(LDPC_COL_RTL)) \
	    $(RIPPLE_FAULT)/fcd_peel_select.sv $(LDPC_COL_WORK)/store_stubs.sv" \
	    yosys -q -l $(RIPPLE_FAULT)/netlist.log -c formal/ldpc_col_netlist.tcl
	TMPDIR=/tmp sby -f formal/ripple_issue.sby --prefix $(RIPPLE_WORK)/run fault; test $$? -ne 0
	test "$$(cut -d' ' -f1 $(RIPPLE_WORK)/run_fault/status)" != PASS
	grep -qE "failed assertion fcd_ripple_issue_check\.(ripple_in_decide|decide_drained) " \
	    $(RIPPLE_WORK)/run_fault/logfile.txt

# -----------------------------------------------------------------------------
# Mutant proofs on the ECO revision
# -----------------------------------------------------------------------------

# The same proofs on the scheduler of the patched tree, which make eco-tree
# writes, in a work folder of their own.
ECO_PROOF_TARGETS = mutant-proofs mutant-proofs-fault ldpc-col-proofs ldpc-col-fault \
                    ripple-issue-proofs ripple-issue-fault cols-reset-proofs

.PHONY: $(ECO_PROOF_TARGETS:%=%-eco)

$(ECO_PROOF_TARGETS:%=%-eco): %-eco:
	test -f $(ECO_TREE)/rtl/fcd_peel_sched.sv
	$(MAKE) --no-print-directory $* PROOF_RTL=$(ECO_TREE)/rtl PROOF_DEFINES=-DECO_REVISION \
	    FORMAL_WORK=$(FORMAL_WORK)_eco

# -----------------------------------------------------------------------------
# Column list word left over by a core reset
# -----------------------------------------------------------------------------

# Two frozen schedulers whose column lists differ in one word after the
# reset, which is what the port enable without its reset leaves. The
# registers below are compared under their valids in the checker.
COLS_RESET_WORK    = $(FORMAL_WORK)/cols_reset
COLS_RESET_CHECKED = list_addr list_data list_we list_rest cols_addr reduce_mask u_dense_solver.store_addr \
                     subst_buffer map_buffer map_buffer_word map_back_column map_back_status hint_row path_first \
                     path_second path_pair path_lookup path_index step_row step_degree u_writer.slot_op sw_data \
                     u_service.map_back_last u_service.entry_back_last pivots_equal pivots_short flag_queue \
                     order_slot[7] cols_data cols_data_order u_front.queue_row u_front.fifo_op u_ripple.push_row \
                     u_walk.slot u_walk.slot_skip u_walk.link u_walk.link_slot u_walk.link_next u_walk.head_slot \
                     u_walk.head_link u_walk.head_column u_walk.head_listed u_walk.queue_column u_walk.queue_row \
                     u_walk.queue_listed u_walk.queue_set u_walk.next_rows u_walk.next_count u_walk.stage_row \
                     u_walk.step_row u_walk.step_degree u_walk.ripple_row u_walk.recent_row u_walk.recent_hit \
                     u_walk.recent_degree u_walk.picker u_walk.column_listed u_walk.ldpc_rows u_walk.ldpc_left \
                     u_walk.ldpc_index u_walk.group_safe u_walk.slot_hot u_walk.tag_link u_front.token_source \
                     u_front.word_slot u_walk.init_target u_walk.early_rows u_walk.early_count \
                     u_front.u_ldpc.row_reg u_front.u_ldpc.step_one u_front.u_ldpc.step_three \
                     u_front.u_ldpc.diff_one u_front.u_ldpc.diff_three u_front.u_ldpc.base_low \
                     u_front.u_ldpc.base_mid u_front.u_ldpc.base_high u_front.u_ldpc.col u_front.ldpc_col \
                     u_front.stage_column u_front.early_hit u_front.early_value u_front.same_column \
                     u_front.log_column u_front.log_value u_front.flip_index u_front.ctx_row u_front.ctx_started \
                     u_front.ctx_tokens u_front.ctx_found u_front.ctx_deferred u_front.ctx_reads \
                     u_front.ctx_decided u_front.ctx_mask u_front.return_word u_front.return_hint \
                     u_front.return_ctx
COLS_RESET_OWN     = stale_before stale_written stale_dout stale_rdata clear_age
COLS_RESET_BUSY    = u_walk u_front u_ripple u_select u_dense_solver

.PHONY: cols-reset-miter cols-reset-proofs

cols-reset-miter: $(LDPC_COL_WORK)/store_stubs.sv
	mkdir -p $(COLS_RESET_WORK)
	LDPC_COL_TOP=fcd_cols_reset_check LDPC_COL_KEEP=1 LDPC_COL_DEFINES="$(PROOF_DEFINES)" \
	LDPC_COL_OUTPUT=$(COLS_RESET_WORK)/miter_raw \
	LDPC_COL_SOURCES="formal/fcd_cols_reset_check.sv $(LDPC_COL_RTL) $(LDPC_COL_WORK)/store_stubs.sv" \
	    yosys -q -l $(COLS_RESET_WORK)/netlist.log -c formal/ldpc_col_netlist.tcl
	$(PYTHON) formal/ldpc_col_pairs.py --json $(COLS_RESET_WORK)/miter_raw.json --rtlil $(COLS_RESET_WORK)/miter_raw.il \
	    --top fcd_cols_reset_check --out $(COLS_RESET_WORK)/miter.il --own $(COLS_RESET_OWN) --busy $(COLS_RESET_BUSY) \
	    --skip $(COLS_RESET_CHECKED)

# Anything but PASS fails, an undecided induction included.
cols-reset-proofs: cols-reset-miter
	TMPDIR=/tmp sby -f formal/cols_reset.sby --prefix $(COLS_RESET_WORK)/run proof
	test "$$(cut -d' ' -f1 $(COLS_RESET_WORK)/run_proof/status)" = PASS
