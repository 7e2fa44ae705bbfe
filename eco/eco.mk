# =============================================================================
# eco.mk    Patched copy of the frozen tree for the ECO revision
# =============================================================================

ECO_TREE   ?= build/eco/tree
ECO_FILES   = design.json rtl tb tests model doc flow constraints

# RTL first, then the bench, then any other patch in name order
ECO_PATCHES = $(wildcard eco/rtl.patch) $(wildcard eco/tb.patch) \
              $(sort $(filter-out eco/rtl.patch eco/tb.patch,$(wildcard eco/*.patch)))

.PHONY: eco-tree

# A patch that does not apply exactly stops the target, and no reject or
# backup file is left behind in the copy.
eco-tree:
	test -f eco/rtl.patch
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -R $(ECO_FILES) $(ECO_TREE)/
	find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	for patch_file in $(ECO_PATCHES); do \
	    echo "apply $$patch_file"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_TREE) < $$patch_file || exit 1; \
	done
	$(PYTHON) eco/tree_design.py $(ECO_TREE)

# =============================================================================
# ECO of the routed base database
# =============================================================================

# The base is the flow folder of a whole make signoff. The ECO writes a flow
# folder of its own, with the variant eco, which the ORFS report and GDS
# targets then finish.
ECO_BASE_FLOW    ?= build/signoff_flow
ECO_FLOW         ?= build/eco_flow
ECO_THREADS      ?= 3
ECO_BASE_RESULTS  = $(ECO_BASE_FLOW)/results/ihp-sg13g2/nitratine_fcd/base
ECO_RESULTS       = $(ECO_FLOW)/results/ihp-sg13g2/nitratine_fcd/eco
ECO_LOGS          = $(ECO_FLOW)/logs/ihp-sg13g2/nitratine_fcd/eco
ECO_REPORTS       = $(ECO_FLOW)/reports/ihp-sg13g2/nitratine_fcd/eco

ECO_VERILOG = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_TREE)/design.json 2>/dev/null))

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(abspath $(ECO_FLOW)) \
           FLOW_VARIANT=eco \
           NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-synth eco-patch eco-finish eco-frozen

eco:
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory eco-finish
	$(MAKE) --no-print-directory eco-frozen

# -----------------------------------------------------------------------------
# Synthesis of the patched tree
# -----------------------------------------------------------------------------

# The base's synthesis, settings and hooks unchanged, on the tree's RTL
eco-synth:
	test -f $(ECO_TREE)/design.json
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_FLOW)/objects/ihp-sg13g2/nitratine_fcd/eco
	$(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG)" synth
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.v

# -----------------------------------------------------------------------------
# Patch of the routed base database
# -----------------------------------------------------------------------------

ECO_OBJECTS = $(ECO_FLOW)/objects/ihp-sg13g2/nitratine_fcd/eco
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The base database is copied into the variant, the changed registers and
# their cones are found on the netlists, and eco_apply.tcl edits, places and
# routes the copy into 6_1_fill.odb. The chain list gains the new flops. The
# spare cells must come through with master, place and nets unchanged, and
# the base's spare list is copied for the later checks.
eco-patch:
	test -f $(ECO_RESULTS)/1_synth.v
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/eco.rpt
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_base.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_base.sdc
	SCAN_ODB=$(ECO_RESULTS)/5_eco_base.odb SCAN_NETLIST=$(ECO_OBJECTS)/base_routed.v \
	    openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift_sim.tcl > $(ECO_LOGS)/5_eco_netlist.log 2>&1
	$(PYTHON) eco/eco_cones.py --eco-synth $(ECO_RESULTS)/1_synth.v --routed $(ECO_OBJECTS)/base_routed.v \
	    --liberty $(ECO_LIBERTY) --plan $(ECO_OBJECTS)/eco_plan.tcl --report $(ECO_REPORTS)/eco_cones.json \
	    --proof-log $(ECO_LOGS)/5_eco_proof.log \
	    > $(ECO_LOGS)/5_eco_cones.log 2>&1; status=$$?; cat $(ECO_LOGS)/5_eco_cones.log; exit $$status
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco \
	    ECO_PLAN=$(abspath $(ECO_OBJECTS))/eco_plan.tcl
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(PYTHON) eco/scan_chains.py --base $(ECO_BASE_RESULTS)/scan_chains.txt --report $(ECO_REPORTS)/eco.rpt \
	    --out $(ECO_RESULTS)/scan_chains.txt
	$(PYTHON) eco/eco_spares.py --base $(ECO_RESULTS)/5_eco_base.odb --eco $(ECO_RESULTS)/6_1_fill.odb \
	    --spares $(ECO_BASE_RESULTS)/spares.txt --copy-to $(ECO_RESULTS)/spares.txt --report $(ECO_REPORTS)/eco_spares.rpt

# -----------------------------------------------------------------------------
# Report and GDS through the stock targets
# -----------------------------------------------------------------------------

eco-finish:
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# The frozen table of the sign-off configuration excepts the cells that this
# ECO added and removed, so it is written again after each ECO.
eco-frozen:
	$(PYTHON) eco/frozen_except.py --report $(ECO_REPORTS)/eco.rpt --config signoff/nitratine_fcd_eco.toml

