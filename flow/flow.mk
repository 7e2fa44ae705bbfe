# =============================================================================
# flow.mk    Synthesis to global placement through ORFS
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 4
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/nitratine_fcd/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=base \
       NUM_CORES=$(FLOW_THREADS)

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-early flow-image flow-congestion flow-times flow-clean

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Sign-off reads the netlist as 1_synth.v
KEEP_NETLIST = cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

flow-synth:
	$(ORFS) synth
	$(KEEP_NETLIST)

flow-floorplan:
	$(ORFS) floorplan
	$(KEEP_NETLIST)

flow-place:
	$(ORFS) 3_4_place_resized
	$(KEEP_NETLIST)

# Any single ORFS target, such as do-2_4_floorplan_pdn or gui_3_3_place_gp
flow-step-%:
	$(ORFS) $*

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The placement stage writes the spare list beside its database
FLOW_SPARES ?= $(FLOW_RESULTS)/spares.txt

flow-check: flow-place
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_4_place_resized.odb --config flow/config.mk \
	    --spares $(FLOW_SPARES)

flow-early: flow-place
	signoff run signoff/nitratine_fcd.toml --early $(FLOW_RESULTS)/3_4_place_resized.odb --out $(FLOW_WORK)/early

flow-image: flow-place
	IMAGE_PNG=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
	    -db $(FLOW_RESULTS)/3_4_place_resized.odb -exit flow/layout_image.tcl

# Congestion of the last global route, failed or not
GRT_ODB = $(firstword $(wildcard $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt-failed.odb))

flow-congestion:
	IMAGE_PNG=$(FLOW_WORK)/congestion.png IMAGE_CONGESTION=1 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
	    -db $(GRT_ODB) -exit flow/layout_image.tcl

flow-times:
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_WORK)/logs/ihp-sg13g2/nitratine_fcd/base

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
