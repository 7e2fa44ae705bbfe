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
