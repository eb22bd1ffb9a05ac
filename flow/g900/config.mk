# =============================================================================
# config.mk
# ORFS design configuration of the 900 MHz grade
# =============================================================================

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Sources of the grade: release 1.2's RTL with the grade's own patch
GRADE_DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(GRADE_DIR)/../../g900/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(abspath $(GRADE_DIR)/../..)/,$(GRADE_DESIGN_FILES))

include $(GRADE_DIR)/../config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/g900/func.sdc

include $(GRADE_DIR)/settings/cts.mk

# The timing ECO times the nets that it leaves alone on the routed
# database's own extraction, since the global-route estimate put clock
# arrivals about 20 ps late at FF
export ECO_EXTRACTION = 1

# Where the hold pass on the extraction changes nothing, the ECO's first
# routed database stands and only its GDS is written
export ECO_HOLD_KEEP_UNCHANGED = 1
