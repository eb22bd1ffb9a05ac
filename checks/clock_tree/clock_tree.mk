# =============================================================================
# clock_tree.mk
# Clock tree slew, insertion delay and skew record
# =============================================================================

CLOCK_TREE_CHECKS   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME           ?= /opt/orfs/flow
PYTHON_EXE          ?= python3

CLOCK_TREE_CONFIG   ?= warmouth_mtt_900
CLOCK_TREE_JUDGED   ?= warmouth_mtt_900
CLOCK_TREE_BUILD    ?= $(CURDIR)/build/clock_tree
CLOCK_TREE_OUT      ?= $(CLOCK_TREE_BUILD)/$(CLOCK_TREE_CONFIG)
CLOCK_TREE_SPEF_DIR ?= $(CURDIR)/build/signoff/$(CLOCK_TREE_CONFIG)/parasitics

CLOCK_TREE_MODES   := func shift
CLOCK_TREE_CORNERS := SS TT FF
CLOCK_TREE_CASES   := $(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS),$(mode)_$(corner)))
CLOCK_TREE_JOBS    ?= 3
CLOCK_TREE_TIMEOUT ?= 1800

CLOCK_TREE_STA     := sta -no_init -no_splash -exit
CLOCK_TREE_KIT     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLOCK_TREE_LIB_DIR := $(CLOCK_TREE_BUILD)/liberty
CLOCK_TREE_MEND    := $(abspath $(CLOCK_TREE_CHECKS)/../handoff/mend_icg_liberty.py)

# Targets at SS, in ps
CLOCK_TREE_NET_LIMIT  := 100
CLOCK_TREE_SINK_LIMIT := 60

# Written by clock_tree.py inputs for the sessions
ifneq ($(CLOCK_TREE_INPUTS),)
include $(CLOCK_TREE_INPUTS)
endif

.PHONY: clock-tree clock-tree-liberty test-clock-tree

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# The sequential files lose the clock gate's fall condition, as in the copy
# that sign-off reads, or a gate with ENA or SE held passes no rising edge.
CLOCK_TREE_SEQ := $(foreach corner,$(CLOCK_TREE_CORNERS),$(foreach vt,RVT LVT SLVT,\
	$(CLOCK_TREE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

clock_tree_libs = $(foreach vt,RVT LVT SLVT,\
	$(CLOCK_TREE_KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CLOCK_TREE_KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CLOCK_TREE_KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CLOCK_TREE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(CLOCK_TREE_KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(CLOCK_TREE_KIT)/fakeram_256x128.lib $(CLOCK_TREE_KIT)/fakeram_256x64.lib

clock-tree-liberty: $(CLOCK_TREE_SEQ)

$(CLOCK_TREE_LIB_DIR)/%.lib: $(CLOCK_TREE_KIT)/%.lib
	$(PYTHON_EXE) $(CLOCK_TREE_MEND) $< --out $@

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

# A tree net's slew is the worst at any of its loads. Insertion delay is the
# late arrival of the rising edge at each sink, with the SDC's late derates.
# Port registers are those of clk_core, and the clk_fabric group takes its
# own port registers.
clock-tree: clock-tree-liberty
	@test -n "$(CLOCK_TREE_CONFIG)" || { echo "clock-tree: CLOCK_TREE_CONFIG is not set"; exit 1; }
	rm -rf $(CLOCK_TREE_OUT) && mkdir -p $(CLOCK_TREE_OUT)/sessions
	$(PYTHON_EXE) $(CLOCK_TREE_CHECKS)/clock_tree.py inputs --config signoff/$(CLOCK_TREE_CONFIG).toml \
		--spef-dir $(CLOCK_TREE_SPEF_DIR) --modes $(CLOCK_TREE_MODES) --corners $(CLOCK_TREE_CORNERS) \
		--out $(CLOCK_TREE_OUT)/inputs.mk
	$(MAKE) --no-print-directory -f $(CLOCK_TREE_CHECKS)/clock_tree.mk -j $(CLOCK_TREE_JOBS) \
		$(addprefix clock-tree-session-,$(CLOCK_TREE_CASES)) CLOCK_TREE_INPUTS=$(CLOCK_TREE_OUT)/inputs.mk \
		CLOCK_TREE_OUT=$(CLOCK_TREE_OUT) CLOCK_TREE_BUILD=$(CLOCK_TREE_BUILD)
	$(PYTHON_EXE) $(CLOCK_TREE_CHECKS)/clock_tree.py report --name $(CLOCK_TREE_CONFIG) \
		$(if $(filter $(CLOCK_TREE_CONFIG),$(CLOCK_TREE_JUDGED)),--judged) --sessions $(CLOCK_TREE_OUT)/sessions \
		--modes $(CLOCK_TREE_MODES) --corners $(CLOCK_TREE_CORNERS) --arrival-mode func --arrival-corners SS FF \
		--judge-corner SS --net-limit $(CLOCK_TREE_NET_LIMIT) --sink-limit $(CLOCK_TREE_SINK_LIMIT) \
		--tsv $(CLOCK_TREE_OUT)/clock_tree.tsv --table $(CLOCK_TREE_OUT)/clock_tree.txt

# One mode and corner in a session of its own. Exit 124 is the time-out.
session_mode   = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))

clock-tree-session-%:
	@test -n "$(CLOCK_TREE_NETLIST)" || { echo "clock-tree: session $* has no inputs"; exit 1; }
	@start=$$(date +%s); \
	CLOCK_TREE_LIBS="$(strip $(call clock_tree_libs,$(call session_corner,$*)))" \
	CLOCK_TREE_NETLIST=$(CLOCK_TREE_NETLIST) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF_$(call session_corner,$*)) \
	CLOCK_TREE_SDC="$(CLOCK_TREE_SDC_$(call session_mode,$*))" \
	CLOCK_TREE_NETS=$(CLOCK_TREE_OUT)/sessions/$*_nets.tsv CLOCK_TREE_SINKS=$(CLOCK_TREE_OUT)/sessions/$*_sinks.tsv \
	timeout $(CLOCK_TREE_TIMEOUT) $(CLOCK_TREE_STA) $(CLOCK_TREE_CHECKS)/clock_tree.tcl \
		> $(CLOCK_TREE_OUT)/sessions/$*.log 2>&1 \
		|| { echo "clock-tree: session $* failed with exit $$?"; tail -5 $(CLOCK_TREE_OUT)/sessions/$*.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(CLOCK_TREE_OUT)/sessions/$*.seconds; \
	echo "clock-tree: $* in $$(cat $(CLOCK_TREE_OUT)/sessions/$*.seconds) s, $$(tail -1 $(CLOCK_TREE_OUT)/sessions/$*.log)"

# -----------------------------------------------------------------------------
# Own check on bad inputs, each of which must fail
# -----------------------------------------------------------------------------

# The 850 MHz block judged as if it were the grade, with the resistance of
# one tree net and of one SRAM clock pin's net scaled up 50 times in its SS
# SPEF (degrade_spef.py); the block with no SPEF; and the block with one
# tree net cut out of the SS SPEF
CLOCK_TREE_TESTS    := $(CLOCK_TREE_BUILD)/tests
CLOCK_TREE_TEST_NET  := clknet_0_clk_core
CLOCK_TREE_TEST_SRAM := u_line_store/line_bank0/macro
CLOCK_TREE_TEST_FACTOR := 50
RELEASE_SPEF_DIR    := $(CURDIR)/build/signoff/warmouth_mtt_eco2/parasitics

test-clock-tree: clock-tree-liberty
	rm -rf $(CLOCK_TREE_TESTS) && mkdir -p $(CLOCK_TREE_TESTS)/no_spef $(CLOCK_TREE_TESTS)/cut_spef \
		$(CLOCK_TREE_TESTS)/slow_spef

# judged, with two slow nets
	$(PYTHON_EXE) $(CLOCK_TREE_CHECKS)/degrade_spef.py $(RELEASE_SPEF_DIR)/SS.spef \
		--out $(CLOCK_TREE_TESTS)/slow_spef/SS.spef --factor $(CLOCK_TREE_TEST_FACTOR) \
		--net $(CLOCK_TREE_TEST_NET) --pin $(CLOCK_TREE_TEST_SRAM):clk
	ln -s $(RELEASE_SPEF_DIR)/TT.spef $(RELEASE_SPEF_DIR)/FF.spef $(CLOCK_TREE_TESTS)/slow_spef/
	@if $(MAKE) --no-print-directory -f $(CLOCK_TREE_CHECKS)/clock_tree.mk clock-tree \
		CLOCK_TREE_CONFIG=warmouth_mtt_eco2 CLOCK_TREE_JUDGED=warmouth_mtt_eco2 \
		CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_TESTS)/slow_spef \
		CLOCK_TREE_OUT=$(CLOCK_TREE_TESTS)/judged CLOCK_TREE_BUILD=$(CLOCK_TREE_BUILD) \
		> $(CLOCK_TREE_TESTS)/judged.log 2>&1; then \
		echo "test-clock-tree: the 850 MHz block with two slow clock nets, judged as the grade, passed"; exit 1; \
	fi
	@grep -E '^FAIL warmouth_mtt_eco2 SS tree net slew [0-9.]+ ps over 100 ps at $(CLOCK_TREE_TEST_NET) ' \
		$(CLOCK_TREE_TESTS)/judged.log \
		|| { echo "test-clock-tree: the 850 MHz block failed without the tree net's FAIL line"; tail -5 $(CLOCK_TREE_TESTS)/judged.log; exit 1; }
	@grep -E '^FAIL warmouth_mtt_eco2 SS SRAM clock pin slew [0-9.]+ ps over 60 ps' $(CLOCK_TREE_TESTS)/judged.log \
		|| { echo "test-clock-tree: the 850 MHz block failed without the SRAM's FAIL line"; exit 1; }

# no SPEF
	@if $(MAKE) --no-print-directory -f $(CLOCK_TREE_CHECKS)/clock_tree.mk clock-tree \
		CLOCK_TREE_CONFIG=warmouth_mtt_eco2 CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_TESTS)/no_spef \
		CLOCK_TREE_OUT=$(CLOCK_TREE_TESTS)/no_spef_run CLOCK_TREE_BUILD=$(CLOCK_TREE_BUILD) \
		> $(CLOCK_TREE_TESTS)/no_spef.log 2>&1; then \
		echo "test-clock-tree: the 850 MHz block with no SPEF passed"; exit 1; \
	fi
	@grep '^clock-tree: SS SPEF .* is missing or empty$$' $(CLOCK_TREE_TESTS)/no_spef.log \
		|| { echo "test-clock-tree: the 850 MHz block with no SPEF failed for another reason"; tail -5 $(CLOCK_TREE_TESTS)/no_spef.log; exit 1; }

# one tree net without parasitics
	awk -v net='$(CLOCK_TREE_TEST_NET)' '$$1 ~ /^\*[0-9]+$$/ && $$2 == net && !key { key = $$1 } \
		$$1 == "*D_NET" && $$2 == key { skip = 1; cut++ } !skip { print } skip && $$1 == "*END" { skip = 0 } \
		END { exit !cut }' $(RELEASE_SPEF_DIR)/SS.spef > $(CLOCK_TREE_TESTS)/cut_spef/SS.spef
	ln -s $(RELEASE_SPEF_DIR)/TT.spef $(RELEASE_SPEF_DIR)/FF.spef $(CLOCK_TREE_TESTS)/cut_spef/
	@if $(MAKE) --no-print-directory -f $(CLOCK_TREE_CHECKS)/clock_tree.mk clock-tree \
		CLOCK_TREE_CONFIG=warmouth_mtt_eco2 CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_TESTS)/cut_spef \
		CLOCK_TREE_OUT=$(CLOCK_TREE_TESTS)/cut_spef_run CLOCK_TREE_BUILD=$(CLOCK_TREE_BUILD) \
		> $(CLOCK_TREE_TESTS)/cut_spef.log 2>&1; then \
		echo "test-clock-tree: the 850 MHz block with a tree net cut out of its SPEF passed"; exit 1; \
	fi
	@grep 'clock_tree: tree net $(CLOCK_TREE_TEST_NET) has no parasitics in ' $(CLOCK_TREE_TESTS)/cut_spef.log \
		|| { echo "test-clock-tree: the 850 MHz block with a cut SPEF failed for another reason"; tail -5 $(CLOCK_TREE_TESTS)/cut_spef.log; exit 1; }
	@echo "test-clock-tree: the 850 MHz block with two slow clock nets judged as the grade, with no SPEF and with a tree net cut out of its SPEF was rejected"
