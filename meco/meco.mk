# =============================================================================
# meco.mk    Patched copy of the tree for the metal-only revision
# =============================================================================

MECO_TREE    ?= build/meco/tree

# RTL first, then the bench, then any other patch in name order
MECO_PATCHES  = $(wildcard meco/rtl.patch) $(wildcard meco/tb.patch) \
                $(sort $(filter-out meco/rtl.patch meco/tb.patch,$(wildcard meco/*.patch)))

.PHONY: meco-tree

# The ECO patches go on first, since the metal-only revision is made on the
# ECO revision. As in eco-tree, a patch that does not apply exactly stops the
# target and leaves no reject or backup file in the copy.
meco-tree:
	test -f eco/rtl.patch
	test -f meco/rtl.patch
	rm -rf $(MECO_TREE)
	mkdir -p $(MECO_TREE)
	cp -R $(ECO_FILES) $(MECO_TREE)/
	find $(MECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	for patch_file in $(ECO_PATCHES) $(MECO_PATCHES); do \
	    echo "apply $$patch_file"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(MECO_TREE) < $$patch_file || exit 1; \
	done
	$(PYTHON) eco/tree_design.py $(MECO_TREE)
