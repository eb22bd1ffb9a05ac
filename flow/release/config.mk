# =============================================================================
# config.mk
# ORFS design configuration of the 850 MHz block
# =============================================================================

RELEASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RELEASE_DIR)/../config.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree is built as the grade's (its settings/cts.mk), with the release's
# own 40 ps advance of the return bus. With the flow's stock settings the
# builder hung line bank 3, both descriptor SRAMs and the splitter's capture
# gate on one leaf 132 um wide (run clean9). Timed on the global routes,
# that leaf reached bank 3's clock pin after 74 ps of wire with 195 ps of
# slew, and the block read -534 ps of setup and -167 ps of hold before any
# repair, against +118 ps after placement.
include $(RELEASE_DIR)/../g900/settings/cts.mk
export CLOCK_PORT_ADVANCE = 40

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# M6 over the line banks carries the splitter's read buses across the banks,
# and release 1.4's wider splitter left the incremental route after repair
# one track short there (GRT-0116). No cell pin lies over a bank, so the
# reserve there is cut to 5%.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/grt_pre.tcl
export BANK_ROUTE_ADJUSTMENT = 0.05
