# =============================================================================
# netsim.mk
# Scan shift and four-state reset simulations of the netlist
# =============================================================================

NETSIM_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(NETSIM_DIR)/../..)
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow

NETLIST ?= $(PROJECT_DIR)/build/flow/results/asap7/warmouth_mtt/base/6_final.v
CHAINS  ?= $(dir $(NETLIST))scan_chains.json
NETSIM_BUILD ?= $(PROJECT_DIR)/build/netsim

# Icarus runs on one thread
SCAN_SHIFT := $(PYTHON) $(NETSIM_DIR)/scan_shift.py --flow-home $(FLOW_HOME)
RESET_X    := $(PYTHON) $(NETSIM_DIR)/reset_x.py --flow-home $(FLOW_HOME)

.PHONY: scan-shift reset-x test-scan-shift test-reset-x

# -----------------------------------------------------------------------------
# Final netlist
# -----------------------------------------------------------------------------

scan-shift:
	$(SCAN_SHIFT) --netlist $(NETLIST) --chain-file $(CHAINS) --out $(NETSIM_BUILD)/scan_shift

reset-x:
	$(RESET_X) --netlist $(NETLIST) --out $(NETSIM_BUILD)/reset_x

# -----------------------------------------------------------------------------
# Own checks on bad inputs, each of which must fail for its own reason
# -----------------------------------------------------------------------------

SCAN_CASES  := $(PROJECT_DIR)/tests/cases/scan_shift
RESET_CASES := $(PROJECT_DIR)/tests/cases/reset_x

# $(1) case, $(2) command, $(3) line that its report must hold
define must_fail
	@if $(2) --out $(NETSIM_BUILD)/tests/$(1) > /dev/null; then \
		echo "$(1): passed, but must fail"; exit 1; \
	fi
	@grep -q "$(3)" $(NETSIM_BUILD)/tests/$(1)/report.txt || { echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): rejected as expected"
endef

# $(1) netlist, $(2) chain file
scan_case = $(SCAN_SHIFT) --netlist $(SCAN_CASES)/$(1) --chain-file $(SCAN_CASES)/$(2)

test-scan-shift:
	$(call scan_case,small.v,small.json) --out $(NETSIM_BUILD)/tests/scan_shift/small > /dev/null
	$(call must_fail,scan_shift/swapped,$(call scan_case,small.v,swapped.json),FAIL chain 0: order differs)
	$(call must_fail,scan_shift/tied_si,$(call scan_case,tied_si.v,small.json),FAIL chain 2: broken)
	$(call must_fail,scan_shift/plain_flop,$(call scan_case,plain_flop.v,small.json),which is not a scan flop)
	$(call must_fail,scan_shift/cross_domain,$(call scan_case,cross_domain.v,small.json),FAIL chain 15: crosses clock domains)
	$(call must_fail,scan_shift/closed_gate,$(call scan_case,closed_gate.v,small.json),FAIL chain 0: shift failed)
	$(call must_fail,scan_shift/se_low,$(call scan_case,se_low.v,small.json),FAIL chain 5: shift failed)

test-reset-x:
	$(RESET_X) --netlist $(RESET_CASES)/small.v --out $(NETSIM_BUILD)/tests/reset_x/small > /dev/null
	$(call must_fail,reset_x/unreset_flop,$(RESET_X) --netlist $(RESET_CASES)/unreset_flop.v,FAIL run_valid is X or Z)
	$(call must_fail,reset_x/undriven,$(RESET_X) --netlist $(RESET_CASES)/undriven.v,FAIL ahb_hresp is X or Z)
