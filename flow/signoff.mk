# =============================================================================
# signoff.mk    Both revisions to GDS, sign-off and hand-off views
# =============================================================================

# Every folder is relative to the checkout. The configurations read the
# flows' results through their variables flow and base.
SIGNOFF_WORK    ?= build/signoff_flow
SIGNOFF_OUT     ?= build/signoff/nitratine_fcd
SIGNOFF_RESULTS  = $(SIGNOFF_WORK)/results/ihp-sg13g2/nitratine_fcd/base
SIGNOFF_VIEWS    = $(SIGNOFF_WORK)/views

# The ECO revision starts from the base database of the same build. eco.mk
# keeps this value, since it sets ECO_BASE_FLOW only where it is unset.
ECO_BASE_FLOW     ?= $(SIGNOFF_WORK)
SIGNOFF_ECO_OUT   ?= build/signoff/nitratine_fcd_eco
SIGNOFF_ECO_VIEWS  = $(ECO_FLOW)/views
SIGNOFF_MECO_OUT  ?= build/signoff/nitratine_fcd_meco
SIGNOFF_MECO_VIEWS = $(MECO_FLOW)/views

# The thread count is fixed, since results repeat only at one count
SIGNOFF_THREADS  = 8

SIGNOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(abspath $(SIGNOFF_WORK)) \
               FLOW_VARIANT=base \
               NUM_CORES=$(SIGNOFF_THREADS)

SIGNOFF_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                   WORK_HOME=$(abspath $(ECO_FLOW)) \
                   FLOW_VARIANT=eco \
                   NUM_CORES=$(SIGNOFF_THREADS)

SIGNOFF_MECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                    WORK_HOME=$(abspath $(MECO_FLOW)) \
                    FLOW_VARIANT=meco \
                    NUM_CORES=$(SIGNOFF_THREADS)

.PHONY: signoff signoff-base signoff-eco signoff-meco signoff-release
.PHONY: signoff-flow power-sources signoff-run signoff-views clock-tree-report leaf-slots eco-density signoff-floorplan
.PHONY: signoff-run-eco signoff-views-eco clock-tree-report-eco leaf-slots-eco sram-flops-eco scan-shift-eco xcheck-eco
.PHONY: spares spares-eco skew-stage eco-stage meco-stage signoff-flow-build
.PHONY: signoff-run-meco signoff-views-meco clock-tree-report-meco spares-meco scan-shift-meco xcheck-meco

# -----------------------------------------------------------------------------
# Sign-off of both revisions
# -----------------------------------------------------------------------------

SIGNOFF_BASE_STEPS = signoff-flow skew-stage power-sources signoff-run signoff-views clock-tree-report leaf-slots \
                     eco-density spares sram-flops signoff-floorplan scan-shift xcheck

# The local density at the ECO sites and the floorplan check judge the base
# database that the ECO starts from, so the ECO revision has neither.
SIGNOFF_ECO_STEPS  = eco-stage signoff-run-eco signoff-views-eco clock-tree-report-eco leaf-slots-eco \
                     spares-eco sram-flops-eco scan-shift-eco xcheck-eco

# The metal-only revision is made on the ECO revision's final database
SIGNOFF_MECO_STEPS = meco-stage signoff-run-meco signoff-views-meco clock-tree-report-meco spares-meco \
                     scan-shift-meco xcheck-meco

# Every step runs even when an earlier one fails, so that one pass gives all
# the misses. The target fails if any step failed, and names those steps.
define run-steps
	+@failed=""; \
	for step in $(2); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $(1): FAIL,$$failed"; exit 1; fi; \
	echo "make $(1): PASS"
endef

# The base layout comes first, then its clock skew stage, and then the ECO
# stage on it. The base's sign-off and the ECO revision's then run side by
# side as two plain sub-makes, each with its log in the build folder
# (printed when it ends), while the metal-only revision is made and signed
# off on the ECO database.
# Plain sub-makes rather than make -j, since the ORFS makefiles must run one
# target at a time. Each sign-off run then takes SIGNOFF_SIDE_JOBS jobs.
SIGNOFF_SIDE_JOBS ?= 4

signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory signoff-flow || { echo "make signoff: FAIL, signoff-flow"; exit 1; }
	@$(MAKE) --no-print-directory skew-stage || { echo "make signoff: FAIL, skew-stage"; exit 1; }
	@status=0; echo "make signoff-eco: not run" > build/signoff_eco.log; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) signoff-base > build/signoff_base.log 2>&1 & base_pid=$$!; \
	if $(MAKE) --no-print-directory eco-stage; then \
	    $(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) signoff-eco > build/signoff_eco.log 2>&1 & eco_pid=$$!; \
	    $(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) signoff-meco || status=1; \
	    wait $$eco_pid || status=1; \
	else \
	    status=1; \
	fi; \
	wait $$base_pid || status=1; \
	cat build/signoff_base.log build/signoff_eco.log; \
	echo "make signoff: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

signoff-base:
	$(call run-steps,signoff-base,$(SIGNOFF_BASE_STEPS))

signoff-eco:
	$(call run-steps,signoff-eco,$(SIGNOFF_ECO_STEPS))

signoff-meco:
	$(call run-steps,signoff-meco,$(SIGNOFF_MECO_STEPS))

# SIGNOFF_RECORD=--record writes runs/signoff.csv from this run
SIGNOFF_RECORD ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(SIGNOFF_WORK) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)

signoff-run-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(ECO_FLOW) -D base=$(ECO_BASE_FLOW) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    --out $(SIGNOFF_ECO_OUT)

signoff-run-meco:
	signoff run $(MECO_SIGNOFF_CONFIG) -D flow=$(MECO_FLOW) -D base=$(MECO_BASE_FLOW) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    --out $(SIGNOFF_MECO_OUT)

# The committed feed points must match the grid of the rebuilt floorplan
power-sources:
	POWER_ODB=$(SIGNOFF_RESULTS)/2_floorplan.odb POWER_TOML=$(SIGNOFF_WORK)/power_sources.toml \
	    openroad -exit -no_init -no_splash scripts/power_sources.tcl
	diff -u signoff/power_sources.toml $(SIGNOFF_WORK)/power_sources.toml

# -----------------------------------------------------------------------------
# Release bars
# -----------------------------------------------------------------------------

# Every revision after make signoff, each into a folder of its own. All run
# even when one fails.
SIGNOFF_RELEASE_OUT ?= build/signoff/release

signoff-release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -D flow=$(SIGNOFF_WORK) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_RELEASE_OUT)/nitratine_fcd || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release -D flow=$(ECO_FLOW) -D base=$(ECO_BASE_FLOW) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_RELEASE_OUT)/nitratine_fcd_eco || status=1; \
	signoff run $(MECO_SIGNOFF_CONFIG) --release -D flow=$(MECO_FLOW) -D base=$(MECO_BASE_FLOW) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_RELEASE_OUT)/nitratine_fcd_meco || status=1; \
	echo "make signoff-release: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# -----------------------------------------------------------------------------
# Flow from a clean checkout to GDS
# -----------------------------------------------------------------------------

# A layout stage is kept from an earlier build in the same folder only while
# the content of everything it reads is the same: the project's files, the
# flow's scripts and platform, the SRAM views and the tools' versions. The
# stamp is written when the stage ends.
STAGE_INPUTS = $(PYTHON) scripts/stage_inputs.py
BASE_INPUTS  = design.json rtl constraints flow/config.mk flow/cts.mk flow/route.mk \
               $(filter-out flow/layout_image.tcl flow/views.tcl flow/clock_skew.tcl,$(wildcard flow/*.tcl)) \
               $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BASE_STAMP   = $(SIGNOFF_WORK)/inputs.sha
SKEW_INPUTS  = $(BASE_STAMP) $(BASE_INPUTS) flow/clock_skew.tcl
SKEW_STAMP   = $(SIGNOFF_WORK)/skew_inputs.sha
ECO_INPUTS   = $(SKEW_STAMP) $(SKEW_INPUTS) eco/eco.mk $(filter-out eco/tb.patch,$(wildcard eco/*.patch)) \
               $(wildcard eco/*.tcl eco/*.py) scripts/scan_shift_sim.tcl
ECO_STAMP    = $(ECO_FLOW)/inputs.sha
MECO_INPUTS  = $(ECO_STAMP) $(ECO_INPUTS) meco/meco.mk meco/layout.mk meco/rtl.patch $(wildcard meco/*.tcl meco/*.py)
MECO_STAMP   = $(MECO_FLOW)/inputs.sha

signoff-flow:
	if [ -f $(SIGNOFF_RESULTS)/6_final.odb ] && \
	    $(STAGE_INPUTS) --check --stamp $(BASE_STAMP) --word threads=$(SIGNOFF_THREADS) $(BASE_INPUTS); then \
	    echo "signoff-flow: inputs unchanged, $(SIGNOFF_WORK) kept"; \
	else \
	    $(MAKE) --no-print-directory signoff-flow-build; \
	fi

signoff-flow-build:
	rm -rf $(SIGNOFF_WORK)
	rm -f $(ECO_STAMP) $(MECO_STAMP)
	$(SIGNOFF_ORFS) synth
	cp -p $(SIGNOFF_RESULTS)/1_2_yosys.v $(SIGNOFF_RESULTS)/1_synth.v
	$(SIGNOFF_ORFS) place
	$(SIGNOFF_ORFS) cts
	$(SIGNOFF_ORFS) route
	$(SIGNOFF_ORFS) finish
	$(STAGE_INPUTS) --write --stamp $(BASE_STAMP) --word threads=$(SIGNOFF_THREADS) $(BASE_INPUTS)

# Clock skew stage on the routed base (flow/clock_skew.tcl): it reads
# 5_route.odb, writes 6_1_fill.odb, and the stock report and GDS targets
# write the base's 6_final files from it again. SKEW_TARGET_NS is the skew
# that it aims at, below the specification's 0.7 ns limit.
SKEW_TARGET_NS ?= 0.64
SKEW_ROUNDS    ?= 2
SKEW_WORDS      = threads=$(SIGNOFF_THREADS) target=$(SKEW_TARGET_NS) rounds=$(SKEW_ROUNDS)

skew-stage:
	test -f $(BASE_STAMP)
	if [ -f $(SIGNOFF_RESULTS)/6_final.odb ] && \
	    $(STAGE_INPUTS) --check --stamp $(SKEW_STAMP) $(addprefix --word ,$(SKEW_WORDS)) $(SKEW_INPUTS); then \
	    echo "skew-stage: inputs unchanged, $(SIGNOFF_RESULTS)/6_final.odb kept"; \
	else \
	    rm -f $(SKEW_STAMP) $(ECO_STAMP) $(MECO_STAMP) && \
	    $(SIGNOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_skew.tcl RUN_LOG_NAME_STEM=5_4_clock_skew \
	        SKEW_TARGET_NS=$(SKEW_TARGET_NS) SKEW_ROUNDS=$(SKEW_ROUNDS) && \
	    $(SIGNOFF_ORFS) do-6_report && \
	    $(SIGNOFF_ORFS) do-gds && \
	    $(STAGE_INPUTS) --write --stamp $(SKEW_STAMP) $(addprefix --word ,$(SKEW_WORDS)) $(SKEW_INPUTS); \
	fi

# The patched trees and the frozen tables are written on every build, since
# the sign-off reads them from the checkout
eco-stage:
	test -f $(SKEW_STAMP)
	if [ -f $(ECO_RESULTS)/6_final.odb ] && \
	    $(STAGE_INPUTS) --check --stamp $(ECO_STAMP) --word threads=$(ECO_THREADS) $(ECO_INPUTS); then \
	    $(MAKE) --no-print-directory eco-tree && $(MAKE) --no-print-directory eco-frozen; \
	else \
	    rm -f $(ECO_STAMP) $(MECO_STAMP); \
	    $(MAKE) --no-print-directory eco && \
	    $(STAGE_INPUTS) --write --stamp $(ECO_STAMP) --word threads=$(ECO_THREADS) $(ECO_INPUTS); \
	fi

meco-stage:
	test -f $(ECO_STAMP)
	if [ -f $(MECO_RESULTS)/6_final.odb ] && \
	    $(STAGE_INPUTS) --check --stamp $(MECO_STAMP) --word threads=$(MECO_THREADS) $(MECO_INPUTS); then \
	    $(MAKE) --no-print-directory meco-tree && $(MAKE) --no-print-directory meco-frozen; \
	else \
	    rm -f $(MECO_STAMP); \
	    $(MAKE) --no-print-directory meco && \
	    $(STAGE_INPUTS) --write --stamp $(MECO_STAMP) --word threads=$(MECO_THREADS) $(MECO_INPUTS); \
	fi

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Each Liberty view is written in a session with its corner alone, because
# with several loaded the fast view takes the slow clock-to-output. It is
# timed on the SPEF that sign-off extracted for that corner, so the target
# fails without it. A view left from an earlier run is removed first. The
# files are named after the revision, and the cell in each is nitratine_fcd.
VIEWS_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# $(call write-views,ORFS command,results,sign-off output,views folder,revision)
define write-views
	rm -rf $(4)
	mkdir -p $(4)
	for pair in $(VIEWS_CORNERS); do \
	    corner=$${pair%%:*}; \
	    spef=$(abspath $(3))/parasitics/$${pair#*:}.spef; \
	    if [ ! -s $$spef ]; then echo "$@: no sign-off extraction $$spef"; exit 1; fi; \
	    rm -f $(2)/nitratine_fcd_$$corner.lib; \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEWS_SPEF=$$spef || exit 1; \
	    cp $(2)/nitratine_fcd_$$corner.lib $(4)/$(5)_$$corner.lib || exit 1; \
	done
	cp $(2)/nitratine_fcd.lef $(4)/$(5).lef
	cp $(2)/6_final.gds $(4)/$(5).gds
	cp $(2)/6_final.v $(4)/$(5).v
	cp $(2)/6_final.sdc $(4)/$(5).sdc
	cp constraints/nitratine_fcd.func.sdc $(4)/$(5).func.sdc
	cp constraints/nitratine_fcd.shift.sdc $(4)/$(5).shift.sdc
	for spef in $(3)/parasitics/*.spef; do \
	    cp $$spef $(4)/$(5)_$$(basename $$spef) || exit 1; \
	done
endef

signoff-views:
	$(call write-views,$(SIGNOFF_ORFS),$(SIGNOFF_RESULTS),$(SIGNOFF_OUT),$(SIGNOFF_VIEWS),nitratine_fcd)

# The ECO stage ends with its constraints in 6_1_fill.sdc, which the stock
# finish would have copied to 6_final.sdc.
signoff-views-eco:
	cp -p $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call write-views,$(SIGNOFF_ECO_ORFS),$(ECO_RESULTS),$(SIGNOFF_ECO_OUT),$(SIGNOFF_ECO_VIEWS),nitratine_fcd_eco)

signoff-views-meco:
	cp -p $(MECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_final.sdc
	$(call write-views,$(SIGNOFF_MECO_ORFS),$(MECO_RESULTS),$(SIGNOFF_MECO_OUT),$(SIGNOFF_MECO_VIEWS),nitratine_fcd_meco)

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

# Spare islands of any placed database against the list beside it. The clock
# leaf distances need a database with its clock tree.
SPARES_ODB  ?= $(SIGNOFF_RESULTS)/6_final.odb
SPARES_LIST ?= $(dir $(SPARES_ODB))spares.txt

spares:
	$(PYTHON) scripts/spares.py --odb $(SPARES_ODB) --list $(SPARES_LIST)

# Spare list of the base flow. A database with cells named spare_* needs it,
# and one without needs none. The final database is judged, so that the
# spares are seen to come through the clock tree, routing and fill.
SIGNOFF_SPARES ?= $(SIGNOFF_RESULTS)/spares.txt

signoff-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(SIGNOFF_RESULTS)/6_final.odb \
	    --floorplan $(SIGNOFF_RESULTS)/2_floorplan.odb --config flow/config.mk --spares $(SIGNOFF_SPARES)

# SRAM capture and launch flops within 100 um of their pins
SRAM_FLOPS_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb

.PHONY: sram-flops
sram-flops:
	$(PYTHON) scripts/sram_flops.py --odb $(SRAM_FLOPS_ODB)

# =============================================================================
# Scan shift and four-state simulation
# =============================================================================

CHECKS_WORK       ?= $(SIGNOFF_WORK)
SCAN_SHIFT_ODB    ?= $(SIGNOFF_RESULTS)/6_final.odb
SCAN_SHIFT_SPARES ?= $(SIGNOFF_SPARES)

.PHONY: scan-shift xcheck

# Chains traced in the layout's netlist and flushed at the shift clock
scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_SHIFT_ODB) --spares $(SCAN_SHIFT_SPARES) --out $(CHECKS_WORK)/scan_shift

# RTL from both resets with idle inputs and a register access, four-state
xcheck:
	$(PYTHON) scripts/xcheck.py --out $(CHECKS_WORK)/xcheck

# =============================================================================
# Project checks on the ECO database
# =============================================================================

clock-tree-report-eco:
	$(PYTHON) scripts/clock_tree_report.py --odb $(ECO_RESULTS)/6_final.odb \
	    --spef-dir $(SIGNOFF_ECO_OUT)/parasitics --out $(ECO_FLOW)/clock_tree_report

# The ECO's flops take slots near its sites, and the sign-off's fanout check
# judges every leaf, so the slots left are reported without a minimum.
leaf-slots-eco:
	LEAF_ODB=$(ECO_RESULTS)/6_final.odb LEAF_CORE_MIN=0 LEAF_FAB_MIN=0 \
	    openroad -exit -no_init -no_splash scripts/leaf_slots.tcl

# The ECO stage keeps every spare and copies the base's list
spares-eco:
	$(PYTHON) scripts/spares.py --odb $(ECO_RESULTS)/6_final.odb --list $(ECO_RESULTS)/spares.txt

sram-flops-eco:
	$(PYTHON) scripts/sram_flops.py --odb $(ECO_RESULTS)/6_final.odb

scan-shift-eco:
	$(PYTHON) scripts/scan_shift_sim.py --odb $(ECO_RESULTS)/6_final.odb --spares $(ECO_RESULTS)/spares.txt \
	    --out $(ECO_FLOW)/scan_shift

# The RTL files that eco/rtl.patch changes are read from the patched tree
ECO_RTL_CHANGED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch 2>/dev/null)

xcheck-eco:
	test -f $(ECO_TREE)/design.json
	test -n "$(ECO_RTL_CHANGED)"
	$(PYTHON) scripts/xcheck.py --out $(ECO_FLOW)/xcheck \
	    $(foreach file,$(ECO_RTL_CHANGED),--replace $(file)=$(ECO_TREE)/$(file))

# =============================================================================
# Project checks on the metal-only database
# =============================================================================

clock-tree-report-meco:
	$(PYTHON) scripts/clock_tree_report.py --odb $(MECO_RESULTS)/6_final.odb \
	    --spef-dir $(SIGNOFF_MECO_OUT)/parasitics --out $(MECO_FLOW)/clock_tree_report

# The used spares have left the list that the stage writes
spares-meco:
	$(PYTHON) scripts/spares.py --odb $(MECO_RESULTS)/6_final.odb --list $(MECO_RESULTS)/spares.txt

scan-shift-meco:
	$(PYTHON) scripts/scan_shift_sim.py --odb $(MECO_RESULTS)/6_final.odb --spares $(MECO_RESULTS)/spares.txt \
	    --out $(MECO_FLOW)/scan_shift

MECO_RTL_CHANGED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch meco/rtl.patch 2>/dev/null | sort -u)

# The metal-only revision reads its own ID
MECO_ID ?= 4E460101

xcheck-meco:
	test -f $(MECO_TREE)/design.json
	test -n "$(MECO_RTL_CHANGED)"
	$(PYTHON) scripts/xcheck.py --out $(MECO_FLOW)/xcheck --id $(MECO_ID) \
	    $(foreach file,$(MECO_RTL_CHANGED),--replace $(file)=$(MECO_TREE)/$(file))

# =============================================================================
# The kit's extra DRC rules
# =============================================================================

# The sign-off configurations leave the extra rules out, as at a release;
# this target runs the drc check with them on one revision's GDS, from a copy
# of its configuration that differs only in decks.extra_rules. It takes
# hours. DRC_EXTRA_REVISION=nitratine_fcd_eco judges the ECO revision.
DRC_EXTRA_REVISION ?= nitratine_fcd
DRC_EXTRA_WORK     ?= build/drc_extra/$(DRC_EXTRA_REVISION)
DRC_EXTRA_CONFIG    = $(DRC_EXTRA_WORK)/$(DRC_EXTRA_REVISION).toml

ifeq ($(DRC_EXTRA_REVISION),nitratine_fcd)
DRC_EXTRA_FLOW ?= $(SIGNOFF_WORK)
DRC_EXTRA_VARS  = -D flow=$(DRC_EXTRA_FLOW)
else ifeq ($(DRC_EXTRA_REVISION),nitratine_fcd_eco)
DRC_EXTRA_FLOW ?= $(ECO_FLOW)
DRC_EXTRA_VARS  = -D flow=$(DRC_EXTRA_FLOW) -D base=$(ECO_BASE_FLOW)
else ifeq ($(DRC_EXTRA_REVISION),nitratine_fcd_meco)
DRC_EXTRA_FLOW ?= $(MECO_FLOW)
DRC_EXTRA_VARS  = -D flow=$(DRC_EXTRA_FLOW) -D base=$(MECO_BASE_FLOW)
endif

.PHONY: signoff-drc-extra signoff-drc-extra-eco signoff-drc-extra-meco
signoff-drc-extra:
	test -n "$(DRC_EXTRA_VARS)" || { echo "$@: no revision $(DRC_EXTRA_REVISION)"; exit 1; }
	mkdir -p $(DRC_EXTRA_WORK)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DRC_EXTRA_REVISION).toml > $(DRC_EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) $(DRC_EXTRA_VARS) --only drc -j $(SIGNOFF_JOBS) --out $(DRC_EXTRA_WORK)/report

signoff-drc-extra-eco:
	$(MAKE) --no-print-directory signoff-drc-extra DRC_EXTRA_REVISION=nitratine_fcd_eco

signoff-drc-extra-meco:
	$(MAKE) --no-print-directory signoff-drc-extra DRC_EXTRA_REVISION=nitratine_fcd_meco
