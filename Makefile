# =============================================================================
# Makefile
# Build, check and sign-off targets of warmouth_mtt
# =============================================================================

THREADS ?= 8
SIGNOFF := signoff run signoff/warmouth_mtt_eco2.toml -j $(THREADS)
PYTHON  ?= python3

.PHONY: places g900-early g900-sdc g900-function g900 g900-flow g900-checks g900-views all formal model model-test bench mutants coverage function eco1-function place early floorplan-checks \
	own-checks ci signoff final-checks views clean

all: place

include checks/layout/layout.mk
include checks/netsim/netsim.mk
include checks/views/views.mk
include checks/handoff/handoff.mk
include checks/rebuild/rebuild.mk
include checks/clock_tree/clock_tree.mk
include eco/eco.mk
include eco2/eco2.mk
include g900/g900.mk

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

# Release 1.4's model, in the patched copy of the sources
model-test: eco2-src
	cd $(ECO2_SRC)/model && $(PYTHON) -m pytest -q

# Counter wrap at 2^32, proved on the counter unit alone
formal:
	$(MAKE) -C tb/formal

# -----------------------------------------------------------------------------
# Function: lock, design and testbench, then mutants
# -----------------------------------------------------------------------------

bench: eco2-src
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants: eco2-src
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage: eco2-src
	$(SIGNOFF) --only coverage --out build/signoff/coverage

function: eco2-src
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Lock, design, bench and mutants on ECO 1's patched copy of the sources;
# its coverage is judged by make signoff
eco1-function: eco1-src test-eco1-src
	signoff run signoff/warmouth_mtt_eco1.toml -j $(THREADS) --only lock,design,bench,mutants \
		--out build/signoff/eco1_function

# -----------------------------------------------------------------------------
# Physical flow through placement
# -----------------------------------------------------------------------------

place: eco2-src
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

ci: model-test formal function own-checks places early g900-early floorplan-checks g900-function \
	test-g900-sdc test-g900-src test-eco2-src
	$(MAKE) -C flow test-chain-trace test-restart THREADS=$(THREADS)
	$(MAKE) test-power-sources ODB=$(CURDIR)/build/flow/results/asap7/warmouth_mtt/base/2_floorplan.odb

# -----------------------------------------------------------------------------
# 900 MHz grade
# -----------------------------------------------------------------------------

SIGNOFF_900  := signoff run signoff/warmouth_mtt_900.toml -j $(THREADS)
G900_RUN     := $(CURDIR)/build/signoff/warmouth_mtt_900
G900_THREADS ?= 7
G900_ROOT    := $(CURDIR)/build/g900/flow/results/asap7/warmouth_mtt
G900_RECORD  ?=

# Constraints derived again for sign-off's comparison with the committed ones
g900-sdc:
	$(PYTHON) constraints/g900/derive_sdc.py --out build/g900/sdc

# The grade's placement beside the release's, each at its own thread count
places: g900-src g900-sdc
	@mkdir -p build/g900; \
	$(MAKE) -C flow platform || exit 1; \
	( $(MAKE) -C flow g900-place G900_THREADS=$(G900_THREADS) > build/g900/place.out 2>&1; echo $$? > build/g900/place.status ) & \
	$(MAKE) -C flow place THREADS=$(THREADS); status=$$?; wait; tail -3 build/g900/place.out; \
	[ $$status = 0 ] && [ "$$(cat build/g900/place.status)" = 0 ]

g900-early:
	flow/scripts/early_signoff.sh build/g900/flow/results/asap7/warmouth_mtt/base/3_place.odb signoff/warmouth_mtt_900.toml \
		build/g900/early_signoff.log

g900-function: g900-src g900-sdc
	$(SIGNOFF_900) --only lock,design,bench --out build/signoff/g900_function

g900: g900-src g900-sdc
	$(MAKE) g900-flow

# The flow alone, on sources that stand
g900-flow:
	$(MAKE) -C flow g900-eco G900_THREADS=$(G900_THREADS)
	$(MAKE) power-sources ODB=$(G900_ROOT)/eco/6_final.odb LAYOUT_BUILD=$(CURDIR)/build/layout/g900

# Own checks of the grade's database, with its constraints and against
# the 850 MHz block's hold buffers
G900_FINAL = FINAL_ROOT=$(G900_ROOT) FINAL_VARIANT=eco FINAL_NAME=g900 FINAL_RUN=$(G900_RUN) \
	FINAL_FLOW="FINAL_START=$(G900_ROOT)/base/2_floorplan.odb PATH_GROUPS_SDC=$(CURDIR)/constraints/g900/func.sdc \
	PATH_GROUPS_OUT=$(CURDIR)/build/reports/g900/path_groups_SS HOLD_OUT=$(CURDIR)/build/reports/g900 \
	HOLD_REFERENCE=$(CURDIR)/build/flow/results/asap7/warmouth_mtt/eco/6_final.odb HOLD_REFERENCE_NAME=release_850"

g900-checks:
	$(MAKE) -k final-checks $(G900_FINAL) THREADS=$(THREADS)
	$(MAKE) clock-tree CLOCK_TREE_CONFIG=warmouth_mtt_eco2
	$(MAKE) clock-tree CLOCK_TREE_CONFIG=warmouth_mtt_900
	$(MAKE) test-clock-tree

# The placement and layout pictures of the 850 MHz block and the grade side
# by side, written into runs/ by flow/scripts/layout_image.py from the
# placed databases' DEF and the final DEF of each timing ECO
G900_PICTURES := $(CURDIR)/build/g900/pictures
G900_PLATFORM := $(CURDIR)/build/platform/asap7_m7

g900-pictures:
	@mkdir -p $(G900_PICTURES)
	PLACED_DB=build/flow/results/asap7/warmouth_mtt/base/3_place.odb PLACED_NETLIST=$(G900_PICTURES)/release_3_place.v \
		PLACED_DEF=$(G900_PICTURES)/release_3_place.def openroad -no_splash -threads 1 -exit flow/scripts/placed_views.tcl
	PLACED_DB=$(G900_ROOT)/base/3_place.odb PLACED_NETLIST=$(G900_PICTURES)/g900_3_place.v \
		PLACED_DEF=$(G900_PICTURES)/g900_3_place.def openroad -no_splash -threads 1 -exit flow/scripts/placed_views.tcl
	$(PYTHON_EXE) flow/scripts/layout_image.py $(G900_PICTURES)/release_3_place.def runs/g900_placement.png \
		--platform $(G900_PLATFORM) --floorplan flow/settings/floorplan.mk --beside $(G900_PICTURES)/g900_3_place.def \
		--labels "850 MHz, placed" "900 MHz grade, placed"
	$(PYTHON_EXE) flow/scripts/layout_image.py build/flow/results/asap7/warmouth_mtt/eco/6_final.def runs/g900_layout.png \
		--platform $(G900_PLATFORM) --floorplan flow/settings/floorplan.mk --beside $(G900_ROOT)/eco/6_final.def \
		--labels "850 MHz" "900 MHz grade"

G900_VIEWS := $(CURDIR)/build/g900/views
G900_VIEWS_TIMING := $(CURDIR)/build/g900/views_timing
G900_HANDOFF = HANDOFF_BUILD=$(G900_VIEWS_TIMING) HANDOFF_VIEWS=$(G900_VIEWS) HANDOFF_SDC_DIR=$(G900_VIEWS) \
	HANDOFF_SIGNOFF=$(G900_RUN) HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/g900

g900-views:
	$(MAKE) -C flow views VIEWS_GRADE=g900 VIEWS_VARIANT=eco VIEWS=$(G900_VIEWS) VIEWS_TIMING=$(G900_VIEWS_TIMING) \
		VIEWS_HANDOFF_ARGS="HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/g900" G900_THREADS=$(G900_THREADS)
	$(MAKE) view-checks test-view-checks FINAL_ROOT=$(G900_ROOT) FINAL_VARIANT=eco HANDOFF_VIEWS=$(G900_VIEWS) \
		VIEWS_REPORTS=$(CURDIR)/build/g900/views_abstract
	$(MAKE) handoff-sdc-check model-check $(G900_HANDOFF)
	$(MAKE) test-handoff-sdc-check test-model-check $(G900_HANDOFF)
	$(MAKE) clock-slew model-offpoint model-writer-derates $(G900_HANDOFF)
	cp build/layout/g900/handoff/ir_map.png build/layout/g900/handoff/ir_map_VDD.csv \
		build/layout/g900/handoff/ir_map_VSS.csv $(G900_VIEWS)/

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Both configurations of release 1.4 from synthesis: the 850 MHz block
# (build/flow) and the 900 MHz grade (build/g900), side by side at their own
# thread counts, the whole sign-off run of each, the own checks of both
# final layouts and the hand-off views of each. Each one runs even where an
# earlier one failed, and the target fails if any did. Each sign-off run
# reads only finished files, so it starts in the background as soon as its
# database stands; the own checks and views run one after another, since
# they share the flow's log folder. The sources are made once, ahead of both
# flows, since each flow reads them throughout.
ECO2_RUN     := $(CURDIR)/build/signoff/warmouth_mtt_eco2

# --record here writes each configuration's row of runs/signoff.csv
ECO2_RECORD  ?=

# $(1) the sign-off command and its arguments, $(2) the name of its output
signoff_bg = ( $(1) > build/signoff/$(2).out 2>&1; echo $$? > build/signoff/$(2).status ) &
signoff_wait = wait $(1); cat build/signoff/$(2).out; \
	[ "$$(cat build/signoff/$(2).status 2>/dev/null)" = 0 ] || status=1

signoff:
	@mkdir -p build/signoff && rm -f build/signoff/*.status; \
	$(MAKE) g900-src g900-sdc || exit 1; \
	$(MAKE) -C flow platform || exit 1; \
	( $(MAKE) g900-flow G900_THREADS=$(G900_THREADS) > build/signoff/g900_flow.out 2>&1; \
		echo $$? > build/signoff/g900_flow.status ) & \
	grade=$$!; status=0; \
	$(MAKE) -C flow eco THREADS=$(THREADS) && $(MAKE) power-sources || status=1; \
	$(call signoff_bg,$(SIGNOFF) $(ECO2_RECORD) --out $(ECO2_RUN),warmouth_mtt_eco2) eco2=$$!; \
	wait $$grade; tail -5 build/signoff/g900_flow.out; \
	[ "$$(cat build/signoff/g900_flow.status 2>/dev/null)" = 0 ] || status=1; \
	$(call signoff_bg,$(SIGNOFF_900) $(G900_RECORD) --out $(G900_RUN),warmouth_mtt_900) g900=$$!; \
	$(call signoff_wait,$$eco2,warmouth_mtt_eco2); \
	$(MAKE) -k final-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) views THREADS=$(THREADS) || status=1; \
	cp build/layout/eco/handoff/ir_map.png build/layout/eco/handoff/ir_map_VDD.csv \
		build/layout/eco/handoff/ir_map_VSS.csv build/views/ || status=1; \
	$(call signoff_wait,$$g900,warmouth_mtt_900); \
	$(MAKE) -k g900-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) test-g900-src test-g900-sdc test-eco2-src || status=1; \
	$(MAKE) g900-views THREADS=$(THREADS) || status=1; \
	exit $$status

# GDS, LEF, late and early Liberty and SDC of both modes at SS, TT and FF,
# netlist, SPEF and the pin order of the routed block, in build/views, with
# their checks and two records: clock tree slew and the Liberty views away
# from the hand-off conditions
VIEWS_VARIANT ?= eco
VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/warmouth_mtt_eco2

views:
	$(MAKE) -C flow views VIEWS_VARIANT=$(VIEWS_VARIANT) THREADS=$(THREADS)
	$(MAKE) view-checks FINAL_VARIANT=$(VIEWS_VARIANT)
	$(MAKE) test-view-checks FINAL_VARIANT=$(VIEWS_VARIANT)
	$(MAKE) handoff-sdc-check model-check HANDOFF_SDC_DIR=$(CURDIR)/build/views HANDOFF_SIGNOFF=$(VIEWS_SIGNOFF)
	$(MAKE) test-handoff-sdc-check test-model-check HANDOFF_SDC_DIR=$(CURDIR)/build/views HANDOFF_SIGNOFF=$(VIEWS_SIGNOFF)
	$(MAKE) clock-slew model-offpoint model-writer-derates HANDOFF_SDC_DIR=$(CURDIR)/build/views

# The final database is the timing ECO's (the eco variant)
FINAL_VARIANT ?= eco
FINAL_RUN     ?= $(CURDIR)/build/signoff/warmouth_mtt_eco2
FINAL_ROOT    ?= $(CURDIR)/build/flow/results/asap7/warmouth_mtt
FINAL_RESULTS  = $(FINAL_ROOT)/$(FINAL_VARIANT)
FINAL_NETLIST  = $(FINAL_RESULTS)/6_final.v
FINAL_CHAINS   = $(firstword $(wildcard $(FINAL_RESULTS)/scan_chains.json) $(FINAL_ROOT)/base/scan_chains.json)

# FINAL_NAME keeps one grade's outputs apart from another's, and FINAL_FLOW
# passes a grade's own start, constraints and reference to the flow's checks.
FINAL_NAME ?= $(FINAL_VARIANT)
FINAL_FLOW ?=

final-checks:
	$(MAKE) -C flow check-final vt-share-final FINAL_ROOT=$(FINAL_ROOT) FINAL_VARIANT=$(FINAL_VARIANT) $(FINAL_FLOW) \
		THREADS=$(THREADS)
	$(MAKE) -C flow path-groups hold-buffers FINAL_ROOT=$(FINAL_ROOT) FINAL_VARIANT=$(FINAL_VARIANT) SIGNOFF_RUN=$(FINAL_RUN) \
		$(FINAL_FLOW) THREADS=$(THREADS)
	$(MAKE) gds-layers FINAL_ROOT=$(FINAL_ROOT) FINAL_VARIANT=$(FINAL_VARIANT) LAYOUT_BUILD=$(CURDIR)/build/layout/$(FINAL_NAME)
	$(MAKE) scan-shift NETLIST=$(FINAL_NETLIST) CHAINS=$(FINAL_CHAINS) NETSIM_BUILD=$(CURDIR)/build/netsim/$(FINAL_NAME)
	$(MAKE) reset-x NETLIST=$(FINAL_NETLIST) NETSIM_BUILD=$(CURDIR)/build/netsim/$(FINAL_NAME)
	$(MAKE) ir-map IR_RUN=$(FINAL_RUN) LAYOUT_BUILD=$(CURDIR)/build/layout/$(FINAL_NAME)

clean:
	rm -rf build/*
