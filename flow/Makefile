# =============================================================================
# Makefile
# Physical flow targets of warmouth_mtt
# =============================================================================

PROJECT_DIR := $(abspath $(CURDIR)/..)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
THREADS     ?= 8

BUILD    := $(PROJECT_DIR)/build/flow
PLATFORM := $(PROJECT_DIR)/build/platform/asap7_m7
RESULTS  := $(BUILD)/results/asap7/warmouth_mtt/base
REPORTS  := $(BUILD)/reports/asap7/warmouth_mtt/base
LOGS     := $(BUILD)/logs/asap7/warmouth_mtt/base

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/config.mk \
	WORK_HOME=$(BUILD) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(ORFS_ARGS)

OPENROAD = openroad -no_splash -threads $(THREADS) -exit

.PHONY: platform design-files synth floorplan place cts route finish restart check early \
	check-floorplan vt-share unit-cells report-place image test-check-floorplan \
	test-vt-share clean

# -----------------------------------------------------------------------------
# Seven-layer platform
# -----------------------------------------------------------------------------

platform: $(PLATFORM)/config.mk

$(PLATFORM)/config.mk: platform/derive_platform.py
	$(PYTHON_EXE) platform/derive_platform.py --out $(PLATFORM)

# -----------------------------------------------------------------------------
# Restart from the stage whose inputs changed
# -----------------------------------------------------------------------------

# ORFS tracks its own inputs, the SDC and the hooks that it names as
# prerequisites. These are the rest: a stage's result is removed when one of
# its inputs is newer, and ORFS then rebuilds it and every stage after it.
SYNTH_INPUTS     := settings/synth.mk synth/synth.tcl synth/clock_gate_map.v
FLOORPLAN_INPUTS := settings/floorplan.mk hooks/notch.tcl hooks/pins.tcl hooks/scan_swap.tcl \
                    pin_order/run_pins.txt
MACRO_INPUTS     := hooks/macro_checks.tcl
PDN_INPUTS       := hooks/pdn_post.tcl hooks/supply_checks.tcl
PLACE_INPUTS     := settings/place.mk
DETAIL_INPUTS    := hooks/place_post.tcl hooks/constraint_checks.tcl hooks/macro_checks.tcl \
                    hooks/supply_checks.tcl
CTS_INPUTS       := settings/cts.mk hooks/cts_post.tcl

define restart_if_newer
	@if [ -e $(1) ] && [ -n "$$(find $(2) -newer $(1))" ]; then \
		echo "restart: $$(find $(2) -newer $(1) | tr '\n' ' ')changed, $(notdir $(1)) is rebuilt"; \
		rm -f $(1); \
	fi
endef

restart:
	$(call restart_if_newer,$(RESULTS)/1_2_yosys.v,$(SYNTH_INPUTS))
	$(call restart_if_newer,$(RESULTS)/1_synth.odb,hooks/synth_post.tcl)
	$(call restart_if_newer,$(RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	$(call restart_if_newer,$(RESULTS)/2_2_floorplan_macro.odb,$(MACRO_INPUTS))
	$(call restart_if_newer,$(RESULTS)/2_4_floorplan_pdn.odb,$(PDN_INPUTS))
	$(call restart_if_newer,$(RESULTS)/3_3_place_gp.odb,$(PLACE_INPUTS))
	$(call restart_if_newer,$(RESULTS)/3_5_place_dp.odb,$(DETAIL_INPUTS))
	$(call restart_if_newer,$(RESULTS)/4_1_cts.odb,$(CTS_INPUTS))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

design-files:
	@if [ -z "$(filter VERILOG_FILES=%,$(ORFS_ARGS))" ] && [ ! -e $(PROJECT_DIR)/design.json ]; then \
		echo "flow: design.json is missing, so there is no file list"; exit 1; \
	fi

synth: platform design-files restart
	$(ORFS) synth

floorplan: platform design-files restart
	$(ORFS) floorplan

place: platform design-files restart
	$(ORFS) place

cts: platform design-files restart
	$(ORFS) cts

route: platform design-files restart
	$(ORFS) route

finish: platform design-files restart
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Checks and reports on the placed design
# -----------------------------------------------------------------------------

PLACED := $(RESULTS)/3_place.odb
START  := $(RESULTS)/2_floorplan.odb
RUN    := $(ORFS) run RUN_SCRIPT

check: check-floorplan vt-share early

check-floorplan:
	CHECK_PLACED_DB=$(PLACED) CHECK_START_DB=$(START) \
		$(RUN)=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(RESULTS)/3_place.v $(RESULTS)/3_place.def &: $(PLACED)
	PLACED_DB=$(PLACED) PLACED_NETLIST=$(RESULTS)/3_place.v PLACED_DEF=$(RESULTS)/3_place.def \
		$(OPENROAD) scripts/placed_views.tcl

vt-share: $(RESULTS)/3_place.v
	$(PYTHON_EXE) scripts/vt_share.py $(RESULTS)/1_2_yosys.v
	$(PYTHON_EXE) scripts/vt_share.py $(RESULTS)/3_place.v

early:
	scripts/early_signoff.sh $(patsubst $(PROJECT_DIR)/%,%,$(PLACED))

report-place:
	$(RUN)=$(CURDIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

image: $(RESULTS)/3_place.def
	$(PYTHON_EXE) scripts/placement_image.py $(RESULTS)/3_place.def $(PROJECT_DIR)/runs/placement.png \
		--platform $(PLATFORM)

unit-cells:
	cd scripts && $(PYTHON_EXE) unit_cells.py $(RESULTS)/1_2_yosys.v --platform $(PLATFORM) \
		--rst $(REPORTS)/unit_cells.rst

# -----------------------------------------------------------------------------
# Own checks on bad inputs, each of which must fail
# -----------------------------------------------------------------------------

BAD_FLOORPLAN := $(BUILD)/tests/bad_floorplan.odb

test-check-floorplan: platform
	mkdir -p $(BUILD)/tests
	DEF_IN=$(PROJECT_DIR)/tests/cases/check_floorplan/bad_floorplan.def ODB_OUT=$(BAD_FLOORPLAN) \
		$(RUN)=$(CURDIR)/scripts/def_to_odb.tcl RUN_LOG_NAME_STEM=bad_floorplan
	@if CHECK_PLACED_DB=$(BAD_FLOORPLAN) CHECK_START_DB=$(BAD_FLOORPLAN) \
		$(RUN)=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad; then \
		echo "test-check-floorplan: the bad floorplan passed"; exit 1; \
	fi
	@grep -q "check_floorplan: FAILED" $(LOGS)/check_floorplan_bad.log
	@echo "test-check-floorplan: the bad floorplan was rejected"

test-vt-share:
	@if $(PYTHON_EXE) scripts/vt_share.py $(PROJECT_DIR)/tests/cases/vt_share/slvt_heavy.v --top slvt_heavy; then \
		echo "test-vt-share: the SLVT-heavy netlist passed"; exit 1; \
	fi
	@echo "test-vt-share: the SLVT-heavy netlist was rejected"

# Any other ORFS target, for example make orfs-gui_3_place
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(BUILD)
