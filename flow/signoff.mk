# =============================================================================
# signoff.mk    Full build to GDS and the sign-off run
# =============================================================================

# Both folders are relative to the checkout. The configuration reads the
# flow's results through its variable flow.
SIGNOFF_WORK    ?= build/signoff_flow
SIGNOFF_OUT     ?= build/signoff/nitratine_fcd
SIGNOFF_RESULTS  = $(SIGNOFF_WORK)/results/ihp-sg13g2/nitratine_fcd/base
SIGNOFF_VIEWS    = $(SIGNOFF_WORK)/views

# The thread count is fixed, since results repeat only at one count
SIGNOFF_THREADS  = 8

SIGNOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(abspath $(SIGNOFF_WORK)) \
               FLOW_VARIANT=base \
               NUM_CORES=$(SIGNOFF_THREADS)

.PHONY: signoff signoff-flow signoff-run signoff-views clock-tree-report leaf-slots eco-density signoff-floorplan power-sources

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every step runs even when an earlier one fails, so that one pass gives all
# the misses. The target fails if any step failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-flow      || status=1; \
	$(MAKE) --no-print-directory power-sources     || status=1; \
	$(MAKE) --no-print-directory signoff-run       || status=1; \
	$(MAKE) --no-print-directory signoff-views     || status=1; \
	$(MAKE) --no-print-directory clock-tree-report || status=1; \
	$(MAKE) --no-print-directory leaf-slots        || status=1; \
	$(MAKE) --no-print-directory eco-density       || status=1; \
	$(MAKE) --no-print-directory sram-flops        || status=1; \
	$(MAKE) --no-print-directory signoff-floorplan || status=1; \
	$(MAKE) --no-print-directory scan-shift        || status=1; \
	$(MAKE) --no-print-directory xcheck            || status=1; \
	echo "make signoff: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# SIGNOFF_RECORD=--record writes runs/signoff.csv from this run
SIGNOFF_RECORD ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(SIGNOFF_WORK) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)

# The committed feed points must match the grid of the rebuilt floorplan
power-sources:
	POWER_ODB=$(SIGNOFF_RESULTS)/2_floorplan.odb POWER_TOML=$(SIGNOFF_WORK)/power_sources.toml \
	    openroad -exit -no_init -no_splash scripts/power_sources.tcl
	diff -u signoff/power_sources.toml $(SIGNOFF_WORK)/power_sources.toml

# -----------------------------------------------------------------------------
# Flow from a clean checkout to GDS
# -----------------------------------------------------------------------------

signoff-flow:
	rm -rf $(SIGNOFF_WORK)
	$(SIGNOFF_ORFS) synth
	cp -p $(SIGNOFF_RESULTS)/1_2_yosys.v $(SIGNOFF_RESULTS)/1_synth.v
	$(SIGNOFF_ORFS) place
	$(SIGNOFF_ORFS) cts
	$(SIGNOFF_ORFS) route
	$(SIGNOFF_ORFS) finish

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Each Liberty view is written in a session with its corner alone, because
# with several loaded the fast view takes the slow clock-to-output. It is
# timed on the SPEF that sign-off extracted for that corner, so the target
# fails without it. A view left from an earlier run is removed first.
VIEWS_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

signoff-views:
	rm -rf $(SIGNOFF_VIEWS)
	mkdir -p $(SIGNOFF_VIEWS)
	for pair in $(VIEWS_CORNERS); do \
	    corner=$${pair%%:*}; \
	    spef=$(abspath $(SIGNOFF_OUT))/parasitics/$${pair#*:}.spef; \
	    if [ ! -s $$spef ]; then echo "signoff-views: no sign-off extraction $$spef"; exit 1; fi; \
	    rm -f $(SIGNOFF_RESULTS)/nitratine_fcd_$$corner.lib; \
	    $(SIGNOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEWS_SPEF=$$spef || exit 1; \
	    cp $(SIGNOFF_RESULTS)/nitratine_fcd_$$corner.lib $(SIGNOFF_VIEWS)/ || exit 1; \
	done
	cp $(SIGNOFF_RESULTS)/nitratine_fcd.lef $(SIGNOFF_VIEWS)/
	cp $(SIGNOFF_RESULTS)/6_final.gds $(SIGNOFF_VIEWS)/nitratine_fcd.gds
	cp $(SIGNOFF_RESULTS)/6_final.v $(SIGNOFF_VIEWS)/nitratine_fcd.v
	cp $(SIGNOFF_RESULTS)/6_final.sdc $(SIGNOFF_VIEWS)/nitratine_fcd.sdc
	cp constraints/nitratine_fcd.func.sdc constraints/nitratine_fcd.shift.sdc $(SIGNOFF_VIEWS)/
	for spef in $(SIGNOFF_OUT)/parasitics/*.spef; do \
	    cp $$spef $(SIGNOFF_VIEWS)/nitratine_fcd_$$(basename $$spef) || exit 1; \
	done

# -----------------------------------------------------------------------------
# Project checks on the routed database
# -----------------------------------------------------------------------------

clock-tree-report:
	$(PYTHON) scripts/clock_tree_report.py --odb $(SIGNOFF_RESULTS)/6_final.odb \
	    --spef-dir $(SIGNOFF_OUT)/parasitics --out $(SIGNOFF_WORK)/clock_tree_report

leaf-slots:
	LEAF_ODB=$(SIGNOFF_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/leaf_slots.tcl

# Local placement density at the ECO sites, on any placed database
ECO_DENSITY_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb

eco-density:
	$(PYTHON) scripts/eco_density.py --odb $(ECO_DENSITY_ODB)

signoff-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(SIGNOFF_RESULTS)/3_4_place_resized.odb --config flow/config.mk

# SRAM capture and launch flops within 100 um of their pins
SRAM_FLOPS_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb

.PHONY: sram-flops
sram-flops:
	$(PYTHON) scripts/sram_flops.py --odb $(SRAM_FLOPS_ODB)

# =============================================================================
# Scan shift and four-state simulation
# =============================================================================

CHECKS_WORK    ?= $(SIGNOFF_WORK)
SCAN_SHIFT_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb

.PHONY: scan-shift xcheck

# Chains traced in the layout's netlist and flushed at the shift clock
scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_SHIFT_ODB) --out $(CHECKS_WORK)/scan_shift

# RTL from both resets with idle inputs and a register access, four-state
xcheck:
	$(PYTHON) scripts/xcheck.py --out $(CHECKS_WORK)/xcheck

# =============================================================================
# The kit's extra DRC rules
# =============================================================================

# The sign-off configuration leaves the extra rules out, as at a release; this
# target runs the drc check with them on the same GDS, from a copy of the
# configuration that differs only in decks.extra_rules. It takes hours.
DRC_EXTRA_WORK ?= build/drc_extra
DRC_EXTRA_FLOW ?= $(SIGNOFF_WORK)

.PHONY: signoff-drc-extra
signoff-drc-extra:
	mkdir -p $(DRC_EXTRA_WORK)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_WORK)/nitratine_fcd.toml
	grep -qx 'extra_rules = true' $(DRC_EXTRA_WORK)/nitratine_fcd.toml
	signoff run $(DRC_EXTRA_WORK)/nitratine_fcd.toml -D flow=$(DRC_EXTRA_FLOW) --only drc -j $(SIGNOFF_JOBS) --out $(DRC_EXTRA_WORK)/report
