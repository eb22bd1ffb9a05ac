# =============================================================================
# Makefile
# Build, check and sign-off targets of warmouth_mtt
# =============================================================================

THREADS ?= 8
SIGNOFF := signoff run signoff/warmouth_mtt.toml -j $(THREADS)
PYTHON  ?= python3

.PHONY: all model model-test bench mutants function place early floorplan-checks \
	own-checks ci signoff clean

all: place

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

model-test:
	cd model && $(PYTHON) -m pytest -q

# -----------------------------------------------------------------------------
# Function: lock, design and testbench, then mutants
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function

# -----------------------------------------------------------------------------
# Physical flow through placement
# -----------------------------------------------------------------------------

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

early: place
	$(MAKE) -C flow early

floorplan-checks: place
	$(MAKE) -C flow check-floorplan vt-share THREADS=$(THREADS)

own-checks:
	$(MAKE) -C flow test-check-floorplan test-vt-share THREADS=$(THREADS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: model-test function own-checks place early floorplan-checks

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

signoff:
	$(MAKE) -C flow route THREADS=$(THREADS)
	signoff run signoff/warmouth_mtt.toml -j $(THREADS)

clean:
	rm -rf build/*
