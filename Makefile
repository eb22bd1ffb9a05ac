# =============================================================================
# Makefile
# Build, check and sign-off targets of warmouth_mtt
# =============================================================================

THREADS ?= 8
SIGNOFF := signoff run signoff/warmouth_mtt.toml -j $(THREADS)
PYTHON  ?= python3

.PHONY: all formal model model-test bench mutants coverage function place early floorplan-checks \
	own-checks ci signoff final-checks views clean

all: place

include checks/layout/layout.mk
include checks/netsim/netsim.mk
include checks/views/views.mk
include checks/handoff/handoff.mk

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

model-test:
	cd model && $(PYTHON) -m pytest -q

# Counter wrap at 2^32, proved on the counter unit alone
formal:
	$(MAKE) -C tb/formal

# -----------------------------------------------------------------------------
# Function: lock, design and testbench, then mutants
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# -----------------------------------------------------------------------------
# Physical flow through placement
# -----------------------------------------------------------------------------

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

early: place
	$(MAKE) -C flow early

floorplan-checks: place
	$(MAKE) -C flow check-floorplan vt-share THREADS=$(THREADS)

# Each own check on a bad input, which it must reject
own-checks:
	$(MAKE) -C flow test-check-floorplan test-vt-share THREADS=$(THREADS)
	$(MAKE) test-gds-layers test-scan-shift test-reset-x

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: model-test formal function own-checks place early floorplan-checks
	$(MAKE) -C flow test-chain-trace THREADS=$(THREADS)
	$(MAKE) test-power-sources ODB=$(CURDIR)/build/flow/results/asap7/warmouth_mtt/base/2_floorplan.odb

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Every stage from synthesis to the ECO, the whole sign-off run, the own
# checks of the final layout and the hand-off views. Each one runs even where
# an earlier one failed, and the target fails if any did.
signoff:
	$(MAKE) -C flow eco THREADS=$(THREADS)
	$(MAKE) power-sources
	@status=0; \
	$(SIGNOFF) --out build/signoff/warmouth_mtt || status=1; \
	$(MAKE) -k final-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) views THREADS=$(THREADS) || status=1; \
	cp build/layout/handoff/ir_map.png build/layout/handoff/ir_map_VDD.csv build/layout/handoff/ir_map_VSS.csv \
		build/views/ || status=1; \
	exit $$status

# GDS, LEF, late and early Liberty and SDC of both modes at SS, TT and FF,
# netlist, SPEF and the pin order of the routed block, in build/views, with
# their checks and two records: clock tree slew and the Liberty views away
# from the hand-off conditions
views:
	$(MAKE) -C flow views THREADS=$(THREADS)
	$(MAKE) view-checks
	$(MAKE) test-view-checks
	$(MAKE) handoff-sdc-check model-check HANDOFF_SDC_DIR=$(CURDIR)/build/views
	$(MAKE) test-handoff-sdc-check test-model-check HANDOFF_SDC_DIR=$(CURDIR)/build/views
	$(MAKE) clock-slew model-offpoint model-writer-derates HANDOFF_SDC_DIR=$(CURDIR)/build/views

FINAL_NETLIST := $(CURDIR)/build/flow/results/asap7/warmouth_mtt/eco/6_final.v
FINAL_CHAINS  := $(CURDIR)/build/flow/results/asap7/warmouth_mtt/base/scan_chains.json

final-checks:
	$(MAKE) -C flow check-final vt-share-final THREADS=$(THREADS)
	$(MAKE) -C flow path-groups hold-buffers THREADS=$(THREADS)
	$(MAKE) gds-layers
	$(MAKE) scan-shift NETLIST=$(FINAL_NETLIST) CHAINS=$(FINAL_CHAINS)
	$(MAKE) reset-x NETLIST=$(FINAL_NETLIST)
	$(MAKE) ir-map IR_RUN=$(CURDIR)/build/signoff/warmouth_mtt

clean:
	rm -rf build/*
