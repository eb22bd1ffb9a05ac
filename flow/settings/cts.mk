# =============================================================================
# cts.mk
# Clock tree settings of warmouth_mtt
# =============================================================================

# Timing repair runs in the hook, after the SDC is read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/hooks/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/cts_post.tcl
export FUNC_SDC               = $(SDC_FILE)

# Hold is repaired to 15 ps, since extracted parasitics and flat timing at the
# top level each take a few ps of it back.
export HOLD_SLACK_MARGIN      = 15

# BUFx12 through the tree and BUFx24 at the roots, sized on M5 wires. Levels
# are balanced across the clock gates, so that gated and free registers see
# the same number of buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
