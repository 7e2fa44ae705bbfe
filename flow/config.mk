# =============================================================================
# config.mk    ORFS settings for nitratine_fcd on IHP SG13G2
# =============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
PDK_ROOT     ?= /opt/pdk
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = nitratine_fcd
export DESIGN_NICKNAME = nitratine_fcd
export PLATFORM        = ihp-sg13g2

export NUM_CORES ?= 4
export OR_SEED = 1171

# -----------------------------------------------------------------------------
# Sources and views
# -----------------------------------------------------------------------------

DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/nitratine_fcd.func.sdc
export SDC_FILE      = $(PROJECT_ROOT)/constraints/nitratine_fcd.flow.sdc

SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

STDCELL_LIB_DIR = $(PLATFORM_DIR)/lib

# Both corners carry the SRAM views, so repair sees the macros' own arcs at
# slow and fast. Synthesis maps at the slow corner, where the clock binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Estimates take the sign-off's capacitance of each corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# The RTL places sg13g2_slgcp_1 through fcd_clock_gate, so it leaves the
# platform's list. The override keeps the platform from appending it again.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 8474
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# State registers keep their RTL encoding, and the hook keeps the names of
# the other registers, so that sign-off can match the final netlist to the
# RTL register by register.
export SYNTH_ARGS             = -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan_outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_constraints.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO     = 20 20
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_check.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/place_start.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_finish.tcl
export DONT_BUFFER_PORTS             = 1
export POST_RESIZE_TCL               = $(FLOW_DIR)/report_place.tcl

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------

include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
