# =============================================================================
# cts.mk
# Clock tree settings of warmouth_mtt
# =============================================================================

# Timing repair runs in the hook, after the SDC is read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/cts_post.tcl
export FUNC_SDC               = $(SDC_FILE)

# Hold is repaired to 15 ps, since extracted parasitics and flat timing at the
# top level each take a few ps of it back.
export HOLD_SLACK_MARGIN      = 15
