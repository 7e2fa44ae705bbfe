# ==============================================================================
# Makefile    Build, test and sign-off entry points
# ==============================================================================

SIGNOFF_CONFIG := signoff/nitratine_fcd.toml
SIGNOFF_JOBS   ?= 8
PYTHON         ?= python3

export TMPDIR ?= /tmp

.PHONY: test ci function cases survey place early check-floorplan

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: ci

# CI places without the setup-repair pass of the placed-timing report
ci: export PLACE_SETUP_REPAIR = 0
ci: function place early check-floorplan

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

survey:
	$(PYTHON) model/survey.py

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

place: flow-place

early: flow-early

check-floorplan: flow-check
