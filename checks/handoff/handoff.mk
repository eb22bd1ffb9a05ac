# =============================================================================
# handoff.mk
# Standalone hand-off SDC and timing model checks
# =============================================================================

HANDOFF_CHECKS  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME       ?= /opt/orfs/flow
PYTHON_EXE      ?= python3

HANDOFF_BUILD   ?= $(CURDIR)/build/views_timing
HANDOFF_VIEWS   ?= $(CURDIR)/build/views
HANDOFF_ODB     ?= $(CURDIR)/build/flow/results/asap7/warmouth_mtt/eco/6_final.odb
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff/warmouth_mtt
HANDOFF_SDC_DIR ?= $(HANDOFF_BUILD)/sdc
HANDOFF_SPEF    ?= $(HANDOFF_VIEWS)/warmouth_mtt.spef
HANDOFF_NETLIST ?= $(HANDOFF_VIEWS)/warmouth_mtt.v

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
KIT_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MENDED_LIB_DIR  := $(HANDOFF_BUILD)/liberty

# 2% of the 1176 ps clk_core period
MODEL_BOUND_PS  := 23.5
# Inputs bounded by set_max_delay -ignore_clock_latency, which the model's
# latency-inclusive arcs can't carry
MODEL_EXCLUDED  := rst_core_n rst_fabric_n scan_en

HANDOFF_OPENROAD := openroad -no_splash -no_init -threads 2 -exit
HANDOFF_STA      := sta -no_init -no_splash -exit

# The kit's Liberty of one corner with the mended sequential files, and the
# SRAMs. The releases are named, because the FF folder holds a second SIMPLE.
handoff_libs = $(foreach vt,RVT LVT SLVT,\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(MENDED_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

.PHONY: handoff-liberty handoff-sdc handoff-sdc-check model-check test-handoff-sdc-check test-model-check

# -----------------------------------------------------------------------------
# Mended sequential Liberty
# -----------------------------------------------------------------------------

handoff-liberty:
	@for corner in $(HANDOFF_CORNERS); do for vt in RVT LVT SLVT; do \
		$(PYTHON_EXE) $(HANDOFF_CHECKS)/mend_icg_liberty.py \
			$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib \
			--out $(MENDED_LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib || exit 1; \
	done; done

# -----------------------------------------------------------------------------
# Standalone SDC for each mode and corner
# -----------------------------------------------------------------------------

handoff-sdc: handoff-liberty
	@test -e $(HANDOFF_ODB) || { echo "handoff-sdc: $(HANDOFF_ODB) is missing"; exit 1; }
	mkdir -p $(HANDOFF_SDC_DIR) $(HANDOFF_BUILD)/logs
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(CURDIR)/constraints/$(mode).sdc \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_LIBS="$(strip $(call handoff_libs,$(corner)))" \
		HANDOFF_OUT=$(HANDOFF_SDC_DIR)/warmouth_mtt_$(mode)_$(corner).sdc \
		$(HANDOFF_OPENROAD) $(HANDOFF_CHECKS)/handoff_sdc.tcl > $(HANDOFF_BUILD)/logs/handoff_sdc_$(mode)_$(corner).log 2>&1 \
		|| { tail -5 $(HANDOFF_BUILD)/logs/handoff_sdc_$(mode)_$(corner).log; exit 1; };))
	@! grep -lE '^\s*source|at_mean_arrival|reference_pin|clock_tree_built' $(HANDOFF_SDC_DIR)/warmouth_mtt_*_*.sdc \
		|| { echo "handoff-sdc: the files above still lean on the sign-off helper"; exit 1; }
	@echo "handoff-sdc: $$(ls $(HANDOFF_SDC_DIR)/warmouth_mtt_*_*.sdc | wc -l) SDC files in $(HANDOFF_SDC_DIR)"

# -----------------------------------------------------------------------------
# Plain OpenSTA on the views against sign-off
# -----------------------------------------------------------------------------

handoff-sdc-check: handoff-liberty
	mkdir -p $(HANDOFF_BUILD)/plain
	rm -f $(HANDOFF_BUILD)/plain/*.tsv
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		HANDOFF_LIBS="$(strip $(call handoff_libs,$(corner)))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
		HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/warmouth_mtt_$(mode)_$(corner).sdc \
		HANDOFF_RESULT=$(HANDOFF_BUILD)/plain/$(mode)_$(corner).tsv \
		$(HANDOFF_STA) $(HANDOFF_CHECKS)/plain_slack.tcl > $(HANDOFF_BUILD)/plain/$(mode)_$(corner).log 2>&1 \
		|| { tail -5 $(HANDOFF_BUILD)/plain/$(mode)_$(corner).log; exit 1; };))
	$(PYTHON_EXE) $(HANDOFF_CHECKS)/compare_slack.py --signoff $(HANDOFF_SIGNOFF)/report.json \
		--results $(HANDOFF_BUILD)/plain --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
		--bound 1 --report $(HANDOFF_BUILD)/plain/compare.rpt

# -----------------------------------------------------------------------------
# Timing model against the routed block
# -----------------------------------------------------------------------------

# The model leaves out the OCV derates, so it is held to the block timed
# without them. The gap to the derated sign-off timing is recorded beside it.
MODEL_DIR ?= $(HANDOFF_BUILD)/model
MODEL_LIB ?= $(HANDOFF_VIEWS)/warmouth_mtt_$$corner.lib

model-check: handoff-liberty
	mkdir -p $(MODEL_DIR)
	$(PYTHON_EXE) $(HANDOFF_CHECKS)/model_wrapper.py $(HANDOFF_NETLIST) --out $(MODEL_DIR)/warmouth_mtt_wrapper.v
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),\
	corner=$(corner); \
	grep -v '^set_timing_derate' $(HANDOFF_SDC_DIR)/warmouth_mtt_func_$(corner).sdc > $(MODEL_DIR)/underated_func_$(corner).sdc; \
	! grep -q 'set_timing_derate' $(MODEL_DIR)/underated_func_$(corner).sdc || exit 1; \
	HANDOFF_LIBS="$(strip $(call handoff_libs,$(corner))) $(MODEL_LIB)" \
		HANDOFF_NETLIST=$(MODEL_DIR)/warmouth_mtt_wrapper.v HANDOFF_TOP=warmouth_mtt_wrapper \
		HANDOFF_SDC=$(MODEL_DIR)/underated_func_$(corner).sdc HANDOFF_RESULT=$(MODEL_DIR)/model_$(corner).tsv \
		$(HANDOFF_STA) $(HANDOFF_CHECKS)/port_timing.tcl > $(MODEL_DIR)/model_$(corner).log 2>&1 || exit 1; \
	for timing in underated derated; do \
		sdc=$(MODEL_DIR)/underated_func_$(corner).sdc; \
		[ $$timing = derated ] && sdc=$(HANDOFF_SDC_DIR)/warmouth_mtt_func_$(corner).sdc; \
		HANDOFF_LIBS="$(strip $(call handoff_libs,$(corner)))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
			HANDOFF_TOP=warmouth_mtt HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$$sdc \
			HANDOFF_RESULT=$(MODEL_DIR)/layout_$${timing}_$(corner).tsv \
			$(HANDOFF_STA) $(HANDOFF_CHECKS)/port_timing.tcl > $(MODEL_DIR)/layout_$${timing}_$(corner).log 2>&1 || exit 1; \
	done; \
	$(PYTHON_EXE) $(HANDOFF_CHECKS)/compare_ports.py --corner $(corner) --bound $(MODEL_BOUND_PS) \
		--layout $(MODEL_DIR)/layout_underated_$(corner).tsv --model $(MODEL_DIR)/model_$(corner).tsv \
		--exclude $(MODEL_EXCLUDED) --report $(MODEL_DIR)/compare_$(corner).rpt || status=1; \
	$(PYTHON_EXE) $(HANDOFF_CHECKS)/compare_ports.py --corner $(corner) --bound $(MODEL_BOUND_PS) --record \
		--layout $(MODEL_DIR)/layout_derated_$(corner).tsv --model $(MODEL_DIR)/model_$(corner).tsv \
		--exclude $(MODEL_EXCLUDED) --report $(MODEL_DIR)/ocv_gap_$(corner).rpt || status=1; \
	) exit $$status

# -----------------------------------------------------------------------------
# Own checks on bad inputs, each of which must fail
# -----------------------------------------------------------------------------

# The SS functional SDC with 2 ps more setup uncertainty
test-handoff-sdc-check:
	mkdir -p $(HANDOFF_BUILD)/tests/sdc
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_SDC_DIR)/warmouth_mtt_$${mode}_$${corner}.sdc $(HANDOFF_BUILD)/tests/sdc/; \
	done; done
	sed -i 's/^set_clock_uncertainty -setup 35 /set_clock_uncertainty -setup 37 /' \
		$(HANDOFF_BUILD)/tests/sdc/warmouth_mtt_func_SS.sdc
	@grep -q 'setup 37' $(HANDOFF_BUILD)/tests/sdc/warmouth_mtt_func_SS.sdc
	@if $(MAKE) --no-print-directory -f $(HANDOFF_CHECKS)/handoff.mk handoff-sdc-check HANDOFF_SDC_DIR=$(HANDOFF_BUILD)/tests/sdc \
		HANDOFF_MODES=func HANDOFF_CORNERS=SS HANDOFF_BUILD=$(HANDOFF_BUILD)/tests > $(HANDOFF_BUILD)/tests/sdc_check.log 2>&1; then \
		echo "test-handoff-sdc-check: the SDC with 2 ps more uncertainty passed"; exit 1; \
	fi
	@grep -q '^FAIL func SS setup' $(HANDOFF_BUILD)/tests/plain/compare.rpt
	@echo "test-handoff-sdc-check: the SDC with 2 ps more uncertainty was rejected"

# The SS model with the req_valid setup arc 50 ps longer
test-model-check:
	mkdir -p $(HANDOFF_BUILD)/tests/model
	$(PYTHON_EXE) $(HANDOFF_CHECKS)/edit_model_arc.py $(HANDOFF_VIEWS)/warmouth_mtt_SS.lib --pin req_valid --ps 50 \
		--out $(HANDOFF_BUILD)/tests/model/warmouth_mtt_SS.lib
	@if $(MAKE) --no-print-directory -f $(HANDOFF_CHECKS)/handoff.mk model-check HANDOFF_CORNERS=SS MODEL_DIR=$(HANDOFF_BUILD)/tests/model \
		MODEL_LIB=$(HANDOFF_BUILD)/tests/model/warmouth_mtt_SS.lib > $(HANDOFF_BUILD)/tests/model_check.log 2>&1; then \
		echo "test-model-check: the model with an edited arc passed"; exit 1; \
	fi
	@grep -q '^FAIL req_valid setup' $(HANDOFF_BUILD)/tests/model/compare_SS.rpt
	@echo "test-model-check: the model with an edited arc was rejected"
