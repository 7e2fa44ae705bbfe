# ==============================================================================
# Makefile    Build, test and sign-off entry points
# ==============================================================================

SIGNOFF_CONFIG      := signoff/nitratine_fcd.toml
ECO_SIGNOFF_CONFIG  := signoff/nitratine_fcd_eco.toml
MECO_SIGNOFF_CONFIG := signoff/nitratine_fcd_meco.toml
SIGNOFF_JOBS        ?= 8
PYTHON              ?= python3

export TMPDIR ?= /tmp

.PHONY: test ci function function-eco function-eco-full function-meco function-meco-full cases survey throughput-survey place early check-floorplan

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: ci

# The function checks and the placement run side by side to keep CI within
# its 20 minutes, as two plain sub-makes rather than make -j, because the ORFS
# makefiles must run one target at a time. CI places without the setup-repair
# pass of the placed-timing report.
.PHONY: ci-function ci-layout

ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-function > build/ci_function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/ci_function.log; \
	echo "make ci: function $$function_status, layout $$layout_status"; \
	[ $$function_status = 0 ] && [ $$layout_status = 0 ]

ci-function:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory function-eco
	$(MAKE) --no-print-directory function-meco

ci-layout: export PLACE_SETUP_REPAIR = 0
ci-layout:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# ECO revision on the patched copy of the frozen tree. CI runs its bench
# only, since its coverage and mutants would take CI past 20 minutes.
function-eco: eco-tree
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_eco

function-eco-full: eco-tree
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_eco_full

# Metal-only revision on the ECO tree with its own patches. CI runs its
# bench only, as for the ECO revision.
function-meco: meco-tree
	signoff run $(MECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_meco

function-meco-full: meco-tree
	signoff run $(MECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_meco_full

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

survey:
	$(PYTHON) model/survey.py all --seeds 1000 --output model/survey_results.txt

# Every block of the survey's throughput workload on the RTL bench, four
# simulations at a time, outside CI (about 7 minutes)
throughput-survey:
	$(PYTHON) scripts/throughput_survey.py --seeds 1000 --jobs 4 --output model/throughput_rtl.txt

# ------------------------------------------------------------------------------
# Flow through global placement
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Selector comparison against the frozen reference
# ------------------------------------------------------------------------------

include formal/formal.mk

# ------------------------------------------------------------------------------
# Full build and sign-off
# ------------------------------------------------------------------------------

include flow/signoff.mk

# ------------------------------------------------------------------------------
# ECO revision: patched copy of the frozen tree
# ------------------------------------------------------------------------------

include eco/eco.mk

# ------------------------------------------------------------------------------
# Metal-only revision: ECO tree with its own patches, and its layout on the
# spare cells of the routed ECO database
# ------------------------------------------------------------------------------

include meco/meco.mk
include meco/layout.mk

place: flow-place

early: flow-early

check-floorplan: flow-check
