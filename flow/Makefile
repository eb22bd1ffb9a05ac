# =============================================================================
# Makefile
# Physical flow targets of warmouth_mtt
# =============================================================================

PROJECT_DIR := $(abspath $(CURDIR)/..)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
# pytest comes from PyPI, for the system Python
PYTEST      ?= python3 -m pytest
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
	DESIGN_CONFIG=$(CURDIR)/release/config.mk \
	WORK_HOME=$(BUILD) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(ORFS_ARGS)

OPENROAD = openroad -no_splash -threads $(THREADS) -exit

.PHONY: g900-eco g900-design-files g900-synth g900-floorplan g900-place g900-cts g900-route g900-finish \
	platform design-files synth floorplan place cts route finish eco eco1-synth eco1-place eco1 restart check early \
	check-floorplan check-final vt-share vt-share-final image-final unit-cells report-place image test-check-floorplan \
	test-chain-trace test-restart test-vt-share views path-groups hold-buffers clean

# -----------------------------------------------------------------------------
# Seven-layer platform
# -----------------------------------------------------------------------------

platform: $(PLATFORM)/config.mk

$(PLATFORM)/config.mk: platform/derive_platform.py
	$(PYTHON_EXE) platform/derive_platform.py --out $(PLATFORM)

# -----------------------------------------------------------------------------
# Restart from the stage whose inputs changed
# -----------------------------------------------------------------------------

# ORFS compares dates, so a fresh checkout would redo every stage. restart.py
# compares the contents of each stage's inputs with those recorded at its
# last run, removes the results from the first changed stage on, and dates
# the kept ones after the sources. The stages after synthesis count the
# netlist that it writes in place of the design's sources, so a change to
# the sources that leaves the netlist as it was (a comment) redoes synthesis
# alone.
RESTART = $(PYTHON_EXE) scripts/restart.py --project $(PROJECT_DIR) --results $(RESULTS) --logs $(LOGS) \
	--design eco2/design.json --add cts=flow/release/config.mk --add cts=flow/g900/settings/cts.mk \
	--add grt=flow/hooks/grt_pre.tcl

restart:
	@mkdir -p $(RESULTS)
	$(RESTART) check

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

design-files:
	@for file in $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/eco2/design.json"))["files"]))'); do \
		test -s $(PROJECT_DIR)/$$file || { echo "flow: $$file is missing; run make eco2-src"; exit 1; }; \
	done

# Each stage up to the target is checked, run and recorded in turn, so that a
# stage that fails leaves the record of those before it and a restart begins
# there, and the stages held while synthesis is redone are judged on its
# netlist before the next stage runs.
# $(1) ORFS, $(2) the restart command, $(3) the last stage
STAGE_ORDER := synth floorplan place cts route finish
stages_to = $(if $(filter $(1),$(firstword $(2))),$(1),$(firstword $(2)) $(call stages_to,$(1),$(wordlist 2,9,$(2))))
staged = for stage in $(call stages_to,$(3),$(STAGE_ORDER)); do $(2) check && $(1) $$stage && $(2) record || exit 1; done

synth floorplan place cts route finish: %: platform design-files restart
	@$(call staged,$(ORFS),$(RESTART),$*)

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------

# The base variant's filled database is copied into the eco variant and
# repaired there by scripts/eco.tcl, and ORFS's detailed routing, fill and
# final report steps then run on it unchanged. scripts/eco_hold.tcl repairs
# the hold checks that the extraction of that result leaves short, and the
# same steps run once more, with the GDS.
ECO_RESULTS := $(BUILD)/results/asap7/warmouth_mtt/eco
ECO_LOGS    := $(BUILD)/logs/asap7/warmouth_mtt/eco
ECO_ORFS     = $(ORFS) FLOW_VARIANT=eco

ECO_STAMP = $$(cat $(1)/6_1_fill.odb scripts/eco.tcl scripts/eco_common.tcl scripts/eco_hold.tcl $(2) | sha256sum | cut -c1-20)

# $(1) the routed results, $(2) and $(3) the ECO's results and logs, $(4) ORFS
# for the ECO's variant, $(5) the configuration files that set its options
define timing_eco
	@if [ -e $(2)/6_final.gds ] && [ "$$(cat $(2)/stamp 2>/dev/null)" = "$(call ECO_STAMP,$(1),$(5))" ]; then \
		echo "eco: the routed database and eco.tcl are unchanged, so the ECO stands"; exit 0; \
	fi; \
	rm -rf $(2) && mkdir -p $(2) && \
	cp $(1)/6_1_fill.odb $(2)/5_eco_in.odb && \
	cp $(1)/6_1_fill.sdc $(2)/5_eco_in.sdc && \
	$(4) run RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	$(4) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish && \
	cp $(3)/6_report.log $(3)/6_report_before_hold.log && \
	$(4) run RUN_SCRIPT=$(CURDIR)/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold && \
	if [ -e $(2)/eco_hold_unchanged ]; then $(4) do-gds; \
	else $(4) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds; fi && \
	echo "$(call ECO_STAMP,$(1),$(5))" > $(2)/stamp
endef

# scripts/eco_clock_pins.tcl then finds the register clock pins that the
# ECO leaves over the slew limit, at the slow corner alone, and moves each
# to the nearest leaf of its own tree; eco_clock_apply.tcl removes the wires
# of every signal net, and ORFS's detailed routing and fill steps run once
# more. The step keeps the ECO's routed database as
# 5_route_before_clock.odb and always starts there. With no pin over the
# limit, that database stands.
CLOCK_STAMP = $$(cat $(1)/stamp scripts/eco_clock_pins.tcl scripts/eco_clock_apply.tcl | sha256sum | cut -c1-20)

# $(1) the ECO's results, $(2) ORFS for the ECO's variant
define clock_pins
	@if [ "$$(cat $(1)/clock_stamp 2>/dev/null)" = "$(call CLOCK_STAMP,$(1))" ]; then \
		echo "eco_clock_pins: the ECO and the clock pin scripts are unchanged, so the moves stand"; exit 0; \
	fi; \
	[ -e $(1)/5_route_before_clock.odb ] || cp $(1)/5_route.odb $(1)/5_route_before_clock.odb; \
	rm -f $(1)/5_route_before_vt.odb $(1)/clock_moves.txt && \
	$(2) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/scripts/eco_clock_pins.tcl RUN_LOG_NAME_STEM=5_6_eco_clock_pins && \
	if [ -s $(1)/clock_moves.txt ]; then \
		$(2) run RUN_SCRIPT=$(CURDIR)/scripts/eco_clock_apply.tcl RUN_LOG_NAME_STEM=5_7_eco_clock_apply && \
		$(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	else cp $(1)/5_route_before_clock.odb $(1)/5_route.odb; fi && \
	echo "$(call CLOCK_STAMP,$(1))" > $(1)/clock_stamp
endef

# scripts/eco_vt_hold.tcl then times hold at the fast corner alone, as
# sign-off does, and mends what it finds by threshold swaps, which change no
# wire; ORFS's fill, final report and GDS steps run once more. It keeps the
# routed database of the step before as 5_route_before_vt.odb and always
# starts there. The grade's sign-off read no hold miss and no clock pin over
# its limit after its ECO, so its flow has neither step.
VT_STAMP = $$(cat $(1)/clock_stamp scripts/eco_vt_hold.tcl scripts/eco_vt_apply.tcl | sha256sum | cut -c1-20)

# $(1) the ECO's results, $(2) ORFS for the ECO's variant
define vt_hold
	@if [ "$$(cat $(1)/vt_stamp 2>/dev/null)" = "$(call VT_STAMP,$(1))" ]; then \
		echo "eco_vt_hold: the steps before and eco_vt_hold.tcl are unchanged, so the swaps stand"; exit 0; \
	fi; \
	[ -e $(1)/5_route_before_vt.odb ] || cp $(1)/5_route.odb $(1)/5_route_before_vt.odb; \
	$(2) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/scripts/eco_vt_hold.tcl RUN_LOG_NAME_STEM=5_8_eco_vt_hold && \
	$(2) run RUN_SCRIPT=$(CURDIR)/scripts/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_9_eco_vt_apply && \
	$(2) do-finish do-gds && \
	echo "$(call VT_STAMP,$(1))" > $(1)/vt_stamp
endef

eco: finish
	$(call timing_eco,$(RESULTS),$(ECO_RESULTS),$(ECO_LOGS),$(ECO_ORFS),config.mk release/config.mk)
	$(call clock_pins,$(ECO_RESULTS),$(ECO_ORFS))
	$(call vt_hold,$(ECO_RESULTS),$(ECO_ORFS))

# -----------------------------------------------------------------------------
# ECO 1: the fault-offset register on the release database
# -----------------------------------------------------------------------------

# The patched RTL (make eco1-src) is synthesized once, for sign-off's
# equivalence only. The ECO itself changes the release database by script.
ECO1_SRC           := $(PROJECT_DIR)/build/eco1/src
ECO1_FILES          = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/eco/design.json"))["files"]))')
ECO1_SYNTH_RESULTS := $(BUILD)/results/asap7/warmouth_mtt/eco1_synth
ECO1_SYNTH_STAMP    = $$(cat $(addprefix $(PROJECT_DIR)/,$(ECO1_FILES)) synth/*.tcl synth/*.v settings/synth.mk hooks/synth_post.tcl \
	| sha256sum | cut -c1-20)

eco1-synth: platform
	@for file in $(ECO1_FILES); do \
		test -s $(PROJECT_DIR)/$$file || { echo "eco1-synth: $$file is missing; run make eco1-src"; exit 1; }; \
	done
	@if [ -s $(ECO1_SYNTH_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(ECO1_SYNTH_RESULTS)/stamp 2>/dev/null)" = "$(ECO1_SYNTH_STAMP)" ]; then \
		echo "eco1-synth: the patched RTL is unchanged, so its netlist stands"; exit 0; \
	fi; \
	rm -rf $(ECO1_SYNTH_RESULTS) $(BUILD)/logs/asap7/warmouth_mtt/eco1_synth && \
	$(ORFS) FLOW_VARIANT=eco1_synth VERILOG_FILES="$(addprefix $(PROJECT_DIR)/,$(ECO1_FILES))" synth && \
	echo "$(ECO1_SYNTH_STAMP)" > $(ECO1_SYNTH_RESULTS)/stamp

# The release database (the eco variant's final one) is copied into the eco1
# variant and changed there by scripts/eco1.tcl. scripts/eco1_route.py routes
# the ECO's nets with every other wire held and writes 5_2_route, and ORFS's
# fill, final report and GDS steps then run on it unchanged.
ECO1_RESULTS := $(BUILD)/results/asap7/warmouth_mtt/eco1
ECO1_LOGS    := $(BUILD)/logs/asap7/warmouth_mtt/eco1
ECO1_ORFS     = $(ORFS) FLOW_VARIANT=eco1
# Rounds of the ECO's routing: each takes into the next the held nets that
# its violations name, and the count stops falling within 16 passes.
ECO1_ROUTE_ARGS := -droute_end_iter 16

ECO1_PLACE_STAMP = $$(cat $(ECO_RESULTS)/6_final.odb $(RESULTS)/scan_chains.json scripts/eco1.tcl scripts/eco_common.tcl \
	| sha256sum | cut -c1-20)
ECO1_STAMP       = $$(cat $(ECO1_RESULTS)/stamp_place scripts/eco1_route.py | sha256sum | cut -c1-20)

eco1-place: eco
	@if [ -e $(ECO1_RESULTS)/5_1_grt.odb ] && [ "$$(cat $(ECO1_RESULTS)/stamp_place 2>/dev/null)" = "$(ECO1_PLACE_STAMP)" ]; then \
		echo "eco1-place: the release database and eco1.tcl are unchanged, so the edit stands"; exit 0; \
	fi; \
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) && mkdir -p $(ECO1_RESULTS) && \
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco1_in.odb && \
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_eco1_in.sdc && \
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 && \
	echo "$(ECO1_PLACE_STAMP)" > $(ECO1_RESULTS)/stamp_place

eco1: eco1-place
	@if [ -e $(ECO1_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO1_RESULTS)/stamp 2>/dev/null)" = "$(ECO1_STAMP)" ]; then \
		echo "eco1: the ECO's database stands"; exit 0; \
	fi; \
	mkdir -p $(ECO1_LOGS)/eco1_route && rm -f $(ECO1_RESULTS)/eco1_extra_nets.txt && touch $(ECO1_RESULTS)/eco1_extra_nets.txt && \
	for round in 1 2 3 4 5; do \
		openroad -python -no_splash -exit scripts/eco1_route.py --odb $(ECO1_RESULTS)/5_1_grt.odb \
			--nets $(ECO1_RESULTS)/eco1_record.tsv --start-def $(ECO_RESULTS)/6_final.def \
			--extra $(ECO1_RESULTS)/eco1_extra_nets.txt --threads $(THREADS) --route-args "$(ECO1_ROUTE_ARGS)" \
			--work $(ECO1_LOGS)/eco1_route --out $(ECO1_RESULTS)/5_2_route.odb > $(ECO1_LOGS)/5_2_eco1_route_$$round.log 2>&1; \
		status=$$?; grep 'eco1_route' $(ECO1_LOGS)/5_2_eco1_route_$$round.log; \
		[ $$status = 3 ] || break; \
	done; \
	[ $$status = 0 ] || { echo "eco1: the ECO's nets did not route clean"; exit 1; }; \
	$(ECO1_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	echo "$(ECO1_STAMP)" > $(ECO1_RESULTS)/stamp

# -----------------------------------------------------------------------------
# 900 MHz grade
# -----------------------------------------------------------------------------

# The grade has a build folder of its own and a thread count of its own,
# since its runs repeat exactly only at a fixed count and it runs beside the
# release's flow.
G900_THREADS ?= 7
G900_BUILD   := $(PROJECT_DIR)/build/g900/flow
G900_RESULTS := $(G900_BUILD)/results/asap7/warmouth_mtt/base
G900_LOGS    := $(G900_BUILD)/logs/asap7/warmouth_mtt/base

G900_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/g900/config.mk \
	WORK_HOME=$(G900_BUILD) \
	NUM_CORES=$(G900_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(G900_ARGS)

G900_RESTART = $(PYTHON_EXE) scripts/restart.py --project $(PROJECT_DIR) --results $(G900_RESULTS) --logs $(G900_LOGS) \
	--design g900/design.json --swap constraints/func.sdc=constraints/g900/func.sdc \
	--add synth=flow/g900/config.mk --add cts=flow/g900/settings/cts.mk

g900-design-files:
	@for file in $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/g900/design.json"))["files"]))'); do \
		test -s $(PROJECT_DIR)/$$file || { echo "g900: $$file is missing; run make g900-src"; exit 1; }; \
	done
	@mkdir -p $(G900_RESULTS)
	$(G900_RESTART) check

g900-synth g900-floorplan g900-place g900-cts g900-route g900-finish: g900-%: platform g900-design-files
	@$(call staged,$(G900_ORFS),$(G900_RESTART),$*)

# The same timing ECO and hold pass on the extraction as the release's
G900_ECO_RESULTS := $(G900_BUILD)/results/asap7/warmouth_mtt/eco
G900_ECO_LOGS    := $(G900_BUILD)/logs/asap7/warmouth_mtt/eco

g900-eco: g900-finish
	$(call timing_eco,$(G900_RESULTS),$(G900_ECO_RESULTS),$(G900_ECO_LOGS),$(G900_ORFS) FLOW_VARIANT=eco,config.mk g900/config.mk)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The routed block as the chip integrates it: GDS, abstract LEF, netlist,
# SPEF, the SDC of each mode and corner, a late and an early Liberty view of
# each mode and corner, the pin order and the scan chains. The Liberty views
# come from plain OpenSTA sessions, each loading one corner alone, since with
# several loaded the fast view would get the slow clock-to-output.
VIEWS_VARIANT ?= eco
VIEWS_GRADE   ?=
VIEWS         ?= $(PROJECT_DIR)/build/views
VIEWS_ORFS     = $(if $(VIEWS_GRADE),$(G900_ORFS),$(ORFS))
VIEWS_ROOT     = $(if $(VIEWS_GRADE),$(G900_BUILD),$(BUILD))/results/asap7/warmouth_mtt
VIEWS_RESULTS  = $(VIEWS_ROOT)/$(VIEWS_VARIANT)
VIEWS_CASES    = $(foreach m,func shift,$(foreach c,SS TT FF,$(m)_$(c)))
VIEWS_FILES    = warmouth_mtt.gds warmouth_mtt.lef warmouth_mtt.v warmouth_mtt.spef \
	$(foreach case,$(VIEWS_CASES),warmouth_mtt_$(case).sdc warmouth_mtt_$(case)_late.lib warmouth_mtt_$(case)_early.lib) \
	warmouth_mtt_pins.csv warmouth_mtt_scan_chains.json
VIEWS_TIMING  ?= $(PROJECT_DIR)/build/views_timing
VIEWS_HANDOFF  = HANDOFF_BUILD=$(VIEWS_TIMING) HANDOFF_VIEWS=$(VIEWS) HANDOFF_SDC_DIR=$(VIEWS) HANDOFF_ODB=$(VIEWS_RESULTS)/6_final.odb $(VIEWS_HANDOFF_ARGS)

views: platform
	@test -e $(VIEWS_RESULTS)/6_final.odb || { echo "views: $(VIEWS_RESULTS)/6_final.odb is missing"; exit 1; }
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(VIEWS_ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) VIEWS_DIR=$(VIEWS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl \
		RUN_LOG_NAME_STEM=7_views
	$(PYTHON_EXE) $(PROJECT_DIR)/checks/views/outline_gds.py $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/warmouth_mtt.gds \
		--notch "$$(sed -n 's/^export NOTCH_AREA *= *//p' settings/floorplan.mk)" \
		--layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	cp $(VIEWS_RESULTS)/6_final.v    $(VIEWS)/warmouth_mtt.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/warmouth_mtt.spef
	$(MAKE) -C $(PROJECT_DIR) handoff-sdc $(VIEWS_HANDOFF)
	$(MAKE) -C $(PROJECT_DIR) handoff-models $(VIEWS_HANDOFF)
	cp $(firstword $(wildcard $(VIEWS_RESULTS)/scan_chains.json) $(VIEWS_ROOT)/base/scan_chains.json) $(VIEWS)/warmouth_mtt_scan_chains.json
	@! grep -hE '(STA-|Warning )16(4[6-9]|5[0-2])' $(VIEWS_TIMING)/model/fit_*/*.log | head -3 | grep . \
		|| { echo "views: the SPEF names pins that the netlist lacks"; exit 1; }
	@for file in $(VIEWS_FILES); do \
		test -s $(VIEWS)/$$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS)"

# -----------------------------------------------------------------------------
# Path groups at SS
# -----------------------------------------------------------------------------

# Worst setup path of each group on the final database, with sign-off's SS
# extraction
SIGNOFF_RUN      ?= $(PROJECT_DIR)/build/signoff/warmouth_mtt
PATH_GROUPS_SPEF ?= $(SIGNOFF_RUN)/parasitics/SS.spef
PATH_GROUPS_OUT  ?= $(PROJECT_DIR)/build/reports/path_groups_SS
PATH_GROUPS_SDC  ?= $(PROJECT_DIR)/constraints/func.sdc
PATH_GROUPS_DB   ?= $(FINAL)

path-groups: platform
	@case "$(PATH_GROUPS_SPEF)" in placement|tree) ;; \
		*) test -s $(PATH_GROUPS_SPEF) || { echo "path-groups: $(PATH_GROUPS_SPEF) is missing"; exit 1; };; esac
	@mkdir -p $(dir $(PATH_GROUPS_OUT))
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/path_groups.tcl RUN_LOG_NAME_STEM=7_path_groups \
		PATH_GROUPS_DB=$(PATH_GROUPS_DB) PATH_GROUPS_SPEF=$(PATH_GROUPS_SPEF) PATH_GROUPS_OUT=$(PATH_GROUPS_OUT) \
		PATH_GROUPS_SDC=$(PATH_GROUPS_SDC) \
		CORNERS=SS SS_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	@test -s $(PATH_GROUPS_OUT).tsv || { echo "path-groups: no report"; exit 1; }
	column -t -s '	' $(PATH_GROUPS_OUT).tsv | cut -c1-160

# -----------------------------------------------------------------------------
# Hold buffers by class
# -----------------------------------------------------------------------------

HOLD_OUT            ?= $(PROJECT_DIR)/build/reports
HOLD_REFERENCE      ?= $(RESULTS)/6_final.odb
HOLD_REFERENCE_NAME ?= base

hold-buffers:
	@mkdir -p $(HOLD_OUT)
	HOLD_DB=$(HOLD_REFERENCE) HOLD_OUT=$(HOLD_OUT)/hold_buffers_$(HOLD_REFERENCE_NAME).csv \
		$(OPENROAD) scripts/hold_buffers.tcl
	HOLD_DB=$(FINAL) HOLD_OUT=$(HOLD_OUT)/hold_buffers_$(FINAL_VARIANT).csv \
		$(OPENROAD) scripts/hold_buffers.tcl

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

# The same checks on the final database, which holds the tree, repair and
# ECO cells as well
FINAL_VARIANT ?= eco
FINAL_ROOT    ?= $(BUILD)/results/asap7/warmouth_mtt
FINAL         := $(FINAL_ROOT)/$(FINAL_VARIANT)/6_final.odb
FINAL_START   ?= $(START)

check-final:
	CHECK_PLACED_DB=$(FINAL) CHECK_START_DB=$(FINAL_START) CHECK_STAGE=final \
		$(RUN)=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final

$(RESULTS)/3_place.v $(RESULTS)/3_place.def &: $(PLACED)
	PLACED_DB=$(PLACED) PLACED_NETLIST=$(RESULTS)/3_place.v PLACED_DEF=$(RESULTS)/3_place.def \
		$(OPENROAD) scripts/placed_views.tcl

vt-share: $(RESULTS)/3_place.v
	$(PYTHON_EXE) scripts/vt_share.py $(RESULTS)/1_2_yosys.v
	$(PYTHON_EXE) scripts/vt_share.py $(RESULTS)/3_place.v

vt-share-final:
	$(PYTHON_EXE) scripts/vt_share.py $(dir $(FINAL))6_final.v

EARLY_CONFIG ?= signoff/warmouth_mtt_eco2.toml

early:
	scripts/early_signoff.sh $(patsubst $(PROJECT_DIR)/%,%,$(PLACED)) $(EARLY_CONFIG)

report-place:
	$(RUN)=$(CURDIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

image: $(RESULTS)/3_place.def
	$(PYTHON_EXE) scripts/placement_image.py $(RESULTS)/3_place.def $(PROJECT_DIR)/runs/placement.png \
		--platform $(PLATFORM)

image-final:
	$(PYTHON_EXE) scripts/layout_image.py $(dir $(FINAL))6_final.def $(PROJECT_DIR)/runs/layout.png \
		--platform $(PLATFORM) --floorplan settings/floorplan.mk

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

BROKEN_CHAIN := $(BUILD)/tests/broken_chain.odb

test-chain-trace: platform
	mkdir -p $(BUILD)/tests
	CHECK_PLACED_DB=$(PLACED) ODB_OUT=$(BROKEN_CHAIN) \
		$(RUN)=$(PROJECT_DIR)/tests/cases/check_floorplan/break_chain.tcl RUN_LOG_NAME_STEM=broken_chain
	@if CHECK_PLACED_DB=$(BROKEN_CHAIN) CHECK_START_DB=$(START) \
		$(RUN)=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_chain; then \
		echo "test-chain-trace: the broken chain passed"; exit 1; \
	fi
	@grep -q "FAIL chain 5 starts at port scan_in\[0\]" $(LOGS)/check_floorplan_chain.log
	@echo "test-chain-trace: the broken chain was rejected"

# restart.py's decisions on a small made-up project: unchanged inputs, a
# source change that leaves the netlist, a netlist change, and changed inputs
# of a later stage
test-restart:
	$(PYTEST) -q tests/test_restart.py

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
