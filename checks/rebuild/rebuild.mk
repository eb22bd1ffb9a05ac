# =============================================================================
# rebuild.mk
# Exact-rebuild check of the 850 MHz release
# =============================================================================

REBUILD_CHECKS   := $(CURDIR)/checks/rebuild
REBUILD_MANIFEST := $(REBUILD_CHECKS)/release_1_2.tsv
REBUILD_RESULTS  ?= $(CURDIR)/build/flow/results/asap7/warmouth_mtt
REBUILD_BUILD    ?= $(CURDIR)/build/rebuild
REBUILD_TESTS    := $(REBUILD_BUILD)/tests

REBUILD_CHECK = $(PYTHON) $(REBUILD_CHECKS)/release_hashes.py --manifest $(REBUILD_MANIFEST)

.PHONY: release-rebuild-check update-release-manifest test-release-rebuild-check

# -----------------------------------------------------------------------------
# Release results against the committed manifest
# -----------------------------------------------------------------------------

# The manifest holds the build signed off as release 1.2, which ran at 8
# threads, so a rebuild to be compared must run at THREADS=8.
release-rebuild-check:
	$(REBUILD_CHECK) --results $(REBUILD_RESULTS) --report $(REBUILD_BUILD)/release_rebuild.rpt

update-release-manifest:
	$(PYTHON) $(REBUILD_CHECKS)/release_manifest.py --results $(REBUILD_RESULTS) --out $(REBUILD_MANIFEST)

# -----------------------------------------------------------------------------
# Own checks on altered copies
# -----------------------------------------------------------------------------

# A DEF with one cell moved by a site, a missing netlist and an SDC with one
# library-cell derate changed must fail. A GDS whose dates alone differ, a
# synthesized netlist whose sources lay in another checkout and an SDC whose
# library-cell derates come in another order must pass.
REBUILD_COPY = $(PYTHON) $(REBUILD_CHECKS)/bad_copies.py --manifest $(REBUILD_MANIFEST) --results $(REBUILD_RESULTS)

test-release-rebuild-check:
	mkdir -p $(REBUILD_TESTS)
	$(REBUILD_COPY) moved-cell --file eco1/6_final.def --out $(REBUILD_TESTS)/moved_cell
	@if $(REBUILD_CHECK) --results $(REBUILD_TESTS)/moved_cell --report $(REBUILD_TESTS)/moved_cell.rpt > /dev/null; then \
		echo "test-release-rebuild-check: the DEF with a moved cell passed"; exit 1; \
	fi
	@grep -q '^FAIL eco1/6_final.def: differs' $(REBUILD_TESTS)/moved_cell.rpt
	@grep -q 'release-rebuild-check: FAIL 1 of ' $(REBUILD_TESTS)/moved_cell.rpt
	$(REBUILD_COPY) missing --file eco/6_final.v --out $(REBUILD_TESTS)/missing
	@if $(REBUILD_CHECK) --results $(REBUILD_TESTS)/missing --report $(REBUILD_TESTS)/missing.rpt > /dev/null; then \
		echo "test-release-rebuild-check: the tree without eco/6_final.v passed"; exit 1; \
	fi
	@grep -q '^FAIL eco/6_final.v: missing' $(REBUILD_TESTS)/missing.rpt
	$(REBUILD_COPY) redated-gds --file eco1/6_final.gds --out $(REBUILD_TESTS)/redated_gds
	@! cmp -s $(REBUILD_RESULTS)/eco1/6_final.gds $(REBUILD_TESTS)/redated_gds/eco1/6_final.gds || \
		{ echo "test-release-rebuild-check: the GDS dates were not changed"; exit 1; }
	@$(REBUILD_CHECK) --results $(REBUILD_TESTS)/redated_gds --report $(REBUILD_TESTS)/redated_gds.rpt > /dev/null || \
		{ echo "test-release-rebuild-check: the GDS with new dates alone failed"; exit 1; }
	$(REBUILD_COPY) other-checkout --file base/1_2_yosys.v --out $(REBUILD_TESTS)/other_checkout
	@! cmp -s $(REBUILD_RESULTS)/base/1_2_yosys.v $(REBUILD_TESTS)/other_checkout/base/1_2_yosys.v || \
		{ echo "test-release-rebuild-check: the netlist's source paths were not changed"; exit 1; }
	@$(REBUILD_CHECK) --results $(REBUILD_TESTS)/other_checkout --report $(REBUILD_TESTS)/other_checkout.rpt > /dev/null || \
		{ echo "test-release-rebuild-check: the netlist from another checkout failed"; exit 1; }
	$(REBUILD_COPY) changed-derate --file base/6_final.sdc --out $(REBUILD_TESTS)/changed_derate
	@if $(REBUILD_CHECK) --results $(REBUILD_TESTS)/changed_derate --report $(REBUILD_TESTS)/changed_derate.rpt > /dev/null; then \
		echo "test-release-rebuild-check: the SDC with a changed derate passed"; exit 1; \
	fi
	@grep -q '^FAIL base/6_final.sdc: differs' $(REBUILD_TESTS)/changed_derate.rpt
	$(REBUILD_COPY) reordered-derates --file base/6_final.sdc --out $(REBUILD_TESTS)/reordered_derates
	@! cmp -s $(REBUILD_RESULTS)/base/6_final.sdc $(REBUILD_TESTS)/reordered_derates/base/6_final.sdc || \
		{ echo "test-release-rebuild-check: the derates were not reordered"; exit 1; }
	@$(REBUILD_CHECK) --results $(REBUILD_TESTS)/reordered_derates --report $(REBUILD_TESTS)/reordered_derates.rpt > /dev/null || \
		{ echo "test-release-rebuild-check: the SDC with reordered derates alone failed"; exit 1; }
	@echo "test-release-rebuild-check: the moved cell, the missing netlist and the changed derate were rejected;" \
		"new GDS dates, another checkout's source paths and reordered derates were not"
