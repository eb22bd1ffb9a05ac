# =============================================================================
# Makefile
# Build, check and sign-off targets of warmouth_mtt
# =============================================================================

THREADS ?= 8
SIGNOFF := signoff run signoff/warmouth_mtt.toml -j $(THREADS)
PYTHON  ?= python3

.PHONY: all formal model model-test bench mutants coverage function eco1-function place early floorplan-checks \
	own-checks ci signoff final-checks views clean

all: place

include checks/layout/layout.mk
include checks/netsim/netsim.mk
include checks/views/views.mk
include checks/handoff/handoff.mk
include eco/eco.mk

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

# Lock, design, bench and mutants on ECO 1's patched copy of the sources;
# its coverage is judged by make signoff
eco1-function: eco1-src test-eco1-src
	signoff run signoff/warmouth_mtt_eco1.toml -j $(THREADS) --only lock,design,bench,mutants \
		--out build/signoff/eco1_function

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

ci: model-test formal function own-checks place early floorplan-checks eco1-function
	$(MAKE) -C flow test-chain-trace THREADS=$(THREADS)
	$(MAKE) test-power-sources ODB=$(CURDIR)/build/flow/results/asap7/warmouth_mtt/base/2_floorplan.odb

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Every stage from synthesis to the release database and on to ECO 1, the
# whole sign-off run of each, the own checks of both final layouts and the
# hand-off views of ECO 1's. Each one runs even where an earlier one failed,
# and the target fails if any did.
SIGNOFF_ECO1 := signoff run signoff/warmouth_mtt_eco1.toml -j $(THREADS)
ECO1_RUN     := $(CURDIR)/build/signoff/warmouth_mtt_eco1

# --record here writes the ECO's row of runs/signoff.csv, for its first run
ECO1_RECORD  ?=

# The release's sign-off run reads only finished files, so it runs beside
# the ECO's stages, with its output kept until they end.
signoff:
	$(MAKE) -C flow eco THREADS=$(THREADS)
	$(MAKE) power-sources
	@mkdir -p build/signoff && rm -f build/signoff/warmouth_mtt.status; \
	( $(SIGNOFF) --out build/signoff/warmouth_mtt > build/signoff/warmouth_mtt.out 2>&1; \
		echo $$? > build/signoff/warmouth_mtt.status ) & \
	status=0; \
	$(MAKE) eco1 THREADS=$(THREADS) || status=1; \
	wait; cat build/signoff/warmouth_mtt.out; \
	[ "$$(cat build/signoff/warmouth_mtt.status 2>/dev/null)" = 0 ] || status=1; \
	$(SIGNOFF_ECO1) $(ECO1_RECORD) --out $(ECO1_RUN) || status=1; \
	$(MAKE) -k final-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) -k final-checks eco1-checks FINAL_VARIANT=eco1 FINAL_RUN=$(ECO1_RUN) THREADS=$(THREADS) || status=1; \
	$(MAKE) views VIEWS_VARIANT=eco1 THREADS=$(THREADS) || status=1; \
	cp build/layout/eco1/handoff/ir_map.png build/layout/eco1/handoff/ir_map_VDD.csv \
		build/layout/eco1/handoff/ir_map_VSS.csv build/views/ || status=1; \
	exit $$status

# GDS, LEF, late and early Liberty and SDC of both modes at SS, TT and FF,
# netlist, SPEF and the pin order of the routed block, in build/views, with
# their checks and two records: clock tree slew and the Liberty views away
# from the hand-off conditions
VIEWS_VARIANT ?= eco1
VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/$(if $(filter eco1,$(VIEWS_VARIANT)),warmouth_mtt_eco1,warmouth_mtt)

views:
	$(MAKE) -C flow views VIEWS_VARIANT=$(VIEWS_VARIANT) THREADS=$(THREADS)
	$(MAKE) view-checks FINAL_VARIANT=$(VIEWS_VARIANT)
	$(MAKE) test-view-checks FINAL_VARIANT=$(VIEWS_VARIANT)
	$(MAKE) handoff-sdc-check model-check HANDOFF_SDC_DIR=$(CURDIR)/build/views HANDOFF_SIGNOFF=$(VIEWS_SIGNOFF)
	$(MAKE) test-handoff-sdc-check test-model-check HANDOFF_SDC_DIR=$(CURDIR)/build/views HANDOFF_SIGNOFF=$(VIEWS_SIGNOFF)
	$(MAKE) clock-slew model-offpoint model-writer-derates HANDOFF_SDC_DIR=$(CURDIR)/build/views

# The release database is the eco variant's, and ECO 1's the eco1 variant's,
# which has a chain list of its own.
FINAL_VARIANT ?= eco
FINAL_RUN     ?= $(CURDIR)/build/signoff/warmouth_mtt
FINAL_RESULTS  = $(CURDIR)/build/flow/results/asap7/warmouth_mtt/$(FINAL_VARIANT)
FINAL_NETLIST  = $(FINAL_RESULTS)/6_final.v
FINAL_CHAINS   = $(firstword $(wildcard $(FINAL_RESULTS)/scan_chains.json) \
	$(CURDIR)/build/flow/results/asap7/warmouth_mtt/base/scan_chains.json)

final-checks:
	$(MAKE) -C flow check-final vt-share-final FINAL_VARIANT=$(FINAL_VARIANT) THREADS=$(THREADS)
	$(MAKE) -C flow path-groups hold-buffers FINAL_VARIANT=$(FINAL_VARIANT) SIGNOFF_RUN=$(FINAL_RUN) THREADS=$(THREADS)
	$(MAKE) gds-layers FINAL_VARIANT=$(FINAL_VARIANT) LAYOUT_BUILD=$(CURDIR)/build/layout/$(FINAL_VARIANT)
	$(MAKE) scan-shift NETLIST=$(FINAL_NETLIST) CHAINS=$(FINAL_CHAINS) NETSIM_BUILD=$(CURDIR)/build/netsim/$(FINAL_VARIANT)
	$(MAKE) reset-x NETLIST=$(FINAL_NETLIST) NETSIM_BUILD=$(CURDIR)/build/netsim/$(FINAL_VARIANT)
	$(MAKE) ir-map IR_RUN=$(FINAL_RUN) LAYOUT_BUILD=$(CURDIR)/build/layout/$(FINAL_VARIANT)

clean:
	rm -rf build/*
