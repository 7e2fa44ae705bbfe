# =============================================================================
# layout.mk    Metal-only revision on the routed ECO database
# =============================================================================

# The start is the ECO revision's final database of the same build, which
# carries the base's spare islands. The revision writes a flow folder of its
# own, with the variant meco, which the ORFS report and GDS targets finish.
MECO_BASE_FLOW    ?= $(ECO_FLOW)
MECO_FLOW         ?= build/meco_flow
MECO_THREADS      ?= 3
MECO_BASE_RESULTS  = $(MECO_BASE_FLOW)/results/ihp-sg13g2/nitratine_fcd/eco
MECO_RESULTS       = $(MECO_FLOW)/results/ihp-sg13g2/nitratine_fcd/meco
MECO_OBJECTS       = $(MECO_FLOW)/objects/ihp-sg13g2/nitratine_fcd/meco
MECO_LOGS          = $(MECO_FLOW)/logs/ihp-sg13g2/nitratine_fcd/meco
MECO_REPORTS       = $(MECO_FLOW)/reports/ihp-sg13g2/nitratine_fcd/meco

# The spare list is written by the base flow. A list beside the ECO database
# takes precedence, since it describes that database.
MECO_SPARES ?= $(firstword $(wildcard $(MECO_BASE_RESULTS)/spares.txt) $(ECO_BASE_RESULTS)/spares.txt)
MECO_CHAINS ?= $(MECO_BASE_RESULTS)/scan_chains.txt

MECO_VERILOG = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MECO_TREE)/design.json 2>/dev/null))

MECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(abspath $(MECO_FLOW)) \
            FLOW_VARIANT=meco \
            NUM_CORES=$(MECO_THREADS)

MECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: meco meco-synth meco-search meco-nets meco-map meco-patch meco-apply meco-route meco-splice meco-finish meco-frozen meco-image

meco:
	$(MAKE) --no-print-directory meco-tree
	$(MAKE) --no-print-directory meco-synth
	$(MAKE) --no-print-directory meco-search
	$(MAKE) --no-print-directory meco-nets
	$(MAKE) --no-print-directory meco-map
	$(MAKE) --no-print-directory meco-patch
	$(MAKE) --no-print-directory meco-finish
	$(MAKE) --no-print-directory meco-frozen

# -----------------------------------------------------------------------------
# Synthesis of the patched tree
# -----------------------------------------------------------------------------

# The base's synthesis, settings and hooks unchanged, on the tree's RTL
meco-synth:
	test -f $(MECO_TREE)/design.json
	rm -rf $(MECO_RESULTS) $(MECO_LOGS) $(MECO_REPORTS) $(MECO_OBJECTS)
	$(MECO_ORFS) VERILOG_FILES="$(MECO_VERILOG)" synth
	cp -p $(MECO_RESULTS)/1_2_yosys.v $(MECO_RESULTS)/1_synth.v

# -----------------------------------------------------------------------------
# Change search against the routed ECO database
# -----------------------------------------------------------------------------

# The ECO stage's search and proof, on the ECO database's netlist. The
# constraints are the ECO stage's own 6_1_fill.sdc, since 6_final.sdc is
# written only by the ECO views step.
meco-search:
	test -f $(MECO_RESULTS)/1_synth.v
	mkdir -p $(MECO_OBJECTS) $(MECO_REPORTS) $(MECO_LOGS)
	rm -f $(MECO_RESULTS)/5_* $(MECO_RESULTS)/6_*
	cp $(MECO_BASE_RESULTS)/6_final.odb $(MECO_RESULTS)/5_meco_base.odb
	cp $(MECO_BASE_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/5_meco_base.sdc
	SCAN_ODB=$(MECO_RESULTS)/5_meco_base.odb SCAN_NETLIST=$(MECO_OBJECTS)/eco_routed.v \
	    openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift_sim.tcl > $(MECO_LOGS)/5_meco_netlist.log 2>&1
	$(PYTHON) eco/eco_cones.py --eco-synth $(MECO_RESULTS)/1_synth.v --routed $(MECO_OBJECTS)/eco_routed.v \
	    --liberty $(MECO_LIBERTY) --plan $(MECO_OBJECTS)/meco_plan.tcl --report $(MECO_REPORTS)/meco_cones.json \
	    --proof-log $(MECO_LOGS)/5_meco_proof.log \
	    > $(MECO_LOGS)/5_meco_cones.log 2>&1; status=$$?; cat $(MECO_LOGS)/5_meco_cones.log; exit $$status

# -----------------------------------------------------------------------------
# Touched nets, before the change is designed
# -----------------------------------------------------------------------------

meco-nets:
	test -f $(MECO_OBJECTS)/meco_plan.tcl
	MECO_START=$(MECO_RESULTS)/5_meco_base.odb MECO_PLAN=$(MECO_OBJECTS)/meco_plan.tcl MECO_CHAINS=$(MECO_CHAINS) \
	    MECO_NETS_REPORT=$(MECO_REPORTS)/meco_nets.rpt MECO_FAR_SETS=$(MECO_OBJECTS)/meco_far_sets.txt \
	    openroad -exit -no_init -no_splash -threads 1 meco/meco_nets.tcl > $(MECO_LOGS)/5_meco_nets.log 2>&1; \
	    status=$$?; tail -1 $(MECO_LOGS)/5_meco_nets.log; exit $$status

# -----------------------------------------------------------------------------
# Mapping onto the spare kinds
# -----------------------------------------------------------------------------

meco-map:
	test -f $(MECO_SPARES)
	$(PYTHON) meco/spare_map.py --plan $(MECO_OBJECTS)/meco_plan.tcl --spares $(MECO_SPARES) \
	    --liberty $(MECO_LIBERTY) --routed $(MECO_OBJECTS)/eco_routed.v --far $(MECO_OBJECTS)/meco_far_sets.txt \
	    --work $(MECO_OBJECTS)/map \
	    --out $(MECO_OBJECTS)/meco_map.tcl \
	    > $(MECO_LOGS)/5_meco_map.log 2>&1; status=$$?; cat $(MECO_LOGS)/5_meco_map.log; exit $$status

# -----------------------------------------------------------------------------
# Wiring, held-net routing and splice
# -----------------------------------------------------------------------------

# The change is routed on Metal1 to Metal3. MECO_TOP_LAYER=Metal4 opens Via3
# and Metal4, which the run record must then justify by a touched net that
# already runs there.
MECO_TOP_LAYER ?= Metal3

# A new load takes no net farther away than this (um). The register block
# and its islands lie beside the AHB pins, so 400 um covers every signal of
# the block.
MECO_REACH_UM ?= 400

MECO_ROUTE_ITERATIONS ?= 40

# After each splice the revision's antennas are checked as the sign-off
# checks them (meco_antenna.tcl). A gate over the rule sends its net, drawn
# anew, through the routing passes and the splice again, with a Metal2 ring
# of MECO_ANTENNA_RING_UM around a window of MECO_ANTENNA_WINDOW_UM about its
# pin; a gate still over the rule after MECO_ANTENNA_ATTEMPTS stops the stage.
MECO_ANTENNA_ATTEMPTS  ?= 2
MECO_ANTENNA_WINDOW_UM ?= 0.8
MECO_ANTENNA_RING_UM   ?= 3.0

meco-patch:
	$(MAKE) --no-print-directory meco-apply
	for attempt in $$(seq 0 $(MECO_ANTENNA_ATTEMPTS)); do \
	    $(MAKE) --no-print-directory meco-route MECO_ROUTE_TAG=$$([ $$attempt = 0 ] || echo _antenna$$attempt) && \
	    $(MAKE) --no-print-directory meco-splice || exit 1; \
	    rm -f $(MECO_OBJECTS)/meco_antenna_again; \
	    RESULTS_DIR=$(MECO_RESULTS) OBJECTS_DIR=$(MECO_OBJECTS) REPORTS_DIR=$(MECO_REPORTS) \
	        MECO_ANTENNA_ATTEMPT=$$attempt MECO_ANTENNA_ATTEMPTS=$(MECO_ANTENNA_ATTEMPTS) \
	        openroad -exit -no_init -no_splash -threads 1 meco/meco_antenna.tcl \
	        > $(MECO_LOGS)/5_meco_antenna_$$attempt.log 2>&1; \
	        status=$$?; grep -E '^(Metal-only antenna|Antenna gate)|ERROR' $(MECO_LOGS)/5_meco_antenna_$$attempt.log; \
	        [ $$status = 0 ] || exit 1; \
	    test -f $(MECO_OBJECTS)/meco_antenna_again || exit 0; \
	done; exit 1

meco-apply:
	test -f $(MECO_OBJECTS)/meco_map.tcl
	rm -f $(MECO_RESULTS)/5_meco_patched.* $(MECO_RESULTS)/5_meco_routed.odb $(MECO_RESULTS)/6_* \
	    $(MECO_REPORTS)/meco_released.rpt $(MECO_REPORTS)/meco_antenna_*.rpt $(MECO_OBJECTS)/meco_antenna_pins.txt
	$(MECO_ORFS) run RUN_SCRIPT=$(CURDIR)/meco/meco_apply.tcl RUN_LOG_NAME_STEM=5_meco_apply \
	    MECO_MAP=$(abspath $(MECO_OBJECTS))/meco_map.tcl MECO_SPARES=$(abspath $(MECO_SPARES)) \
	    MECO_CHAINS=$(abspath $(MECO_CHAINS)) MECO_REACH_UM=$(MECO_REACH_UM)
	$(PYTHON) meco/def_patches.py --def $(MECO_RESULTS)/5_meco_patched.def --out $(MECO_OBJECTS)/meco_patches.tcl

# A pass that leaves markers beside held nets releases them for the next
# pass (meco_released.rpt): a net on Metal1 to Metal3 only is routed whole,
# and a net that also runs on Via3 or above loses its low pieces within
# MECO_RELEASE_UM of the marker and gets branches (meco_release.tcl), where
# no anchor of what remains lies farther than MECO_RELEASE_REACH_UM.
MECO_ROUTE_PASSES    ?= 6
MECO_RELEASE_UM      ?= 1.5
MECO_RELEASE_REACH_UM ?= 60

MECO_ROUTE_TAG ?=

meco-route:
	test -f $(MECO_RESULTS)/5_meco_patched.def
	rm -f $(MECO_RESULTS)/5_meco_routed.odb
	for pass in $$(seq 1 $(MECO_ROUTE_PASSES)); do \
	    rm -f $(MECO_OBJECTS)/meco_route_again $(MECO_OBJECTS)/meco_release.txt; \
	    $(MECO_ORFS) run RUN_SCRIPT=$(CURDIR)/meco/meco_route.tcl RUN_LOG_NAME_STEM=5_meco_route$(MECO_ROUTE_TAG)_$$pass \
	        MECO_TOP_LAYER=$(MECO_TOP_LAYER) MECO_ROUTE_ITERATIONS=$(MECO_ROUTE_ITERATIONS) \
	        MECO_RELEASE_UM=$(MECO_RELEASE_UM) MECO_ANTENNA_WINDOW_UM=$(MECO_ANTENNA_WINDOW_UM) \
	        MECO_ANTENNA_RING_UM=$(MECO_ANTENNA_RING_UM) \
	        MECO_ROUTE_PASS=$$pass MECO_ROUTE_PASSES=$(MECO_ROUTE_PASSES) && exit 0; \
	    test -f $(MECO_OBJECTS)/meco_route_again || exit 1; \
	    $(MECO_ORFS) run RUN_SCRIPT=$(CURDIR)/meco/meco_release.tcl RUN_LOG_NAME_STEM=5_meco_release$(MECO_ROUTE_TAG)_$$pass \
	        MECO_ROUTE_PASS=$$pass MECO_RELEASE_REACH_UM=$(MECO_RELEASE_REACH_UM) || exit 1; \
	    $(PYTHON) meco/def_patches.py --def $(MECO_RESULTS)/5_meco_patched.def \
	        --out $(MECO_OBJECTS)/meco_patches.tcl || exit 1; \
	done; exit 1

meco-splice:
	test -f $(MECO_RESULTS)/5_meco_routed.odb
	RESULTS_DIR=$(MECO_RESULTS) OBJECTS_DIR=$(MECO_OBJECTS) REPORTS_DIR=$(MECO_REPORTS) \
	    openroad -python -no_splash -exit meco/meco_splice.py > $(MECO_LOGS)/5_meco_splice.log 2>&1; \
	    status=$$?; cat $(MECO_LOGS)/5_meco_splice.log; exit $$status
	cp $(MECO_RESULTS)/5_meco_base.sdc $(MECO_RESULTS)/6_1_fill.sdc
	$(PYTHON) eco/scan_chains.py --base $(MECO_CHAINS) --report $(MECO_REPORTS)/meco.rpt \
	    --out $(MECO_RESULTS)/scan_chains.txt

# -----------------------------------------------------------------------------
# Report and GDS through the stock targets
# -----------------------------------------------------------------------------

meco-finish:
	$(MECO_ORFS) do-6_report
	$(MECO_ORFS) do-gds

# The frozen table of the sign-off configuration excepts the spare flops
# that this change used, so it is written again after each run.
meco-frozen:
	$(PYTHON) meco/frozen_except.py --report $(MECO_REPORTS)/meco.rpt --config signoff/nitratine_fcd_meco.toml

# -----------------------------------------------------------------------------
# Close view of the register block's box with the used spares marked
# -----------------------------------------------------------------------------

MECO_IMAGE_AREA ?= 940 1820 1440 1992

meco-image:
	test -f $(MECO_RESULTS)/6_final.odb
	awk '$$1 == "Spare" && $$4 == "at" {print $$3} $$1 == "Split" && $$3 == "by" {print $$4}' $(MECO_REPORTS)/meco.rpt \
	    > $(MECO_OBJECTS)/meco_used_spares.txt
	test -s $(MECO_OBJECTS)/meco_used_spares.txt
	IMAGE_PNG=$(MECO_FLOW)/meco_registers.png IMAGE_AREA="$(MECO_IMAGE_AREA)" \
	    IMAGE_HIGHLIGHT=$(MECO_OBJECTS)/meco_used_spares.txt QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -db $(MECO_RESULTS)/6_final.odb -exit flow/layout_image.tcl
