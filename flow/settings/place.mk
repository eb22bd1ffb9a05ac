# =============================================================================
# place.mk
# Placement settings of warmouth_mtt
# =============================================================================

export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/place_post.tcl

# Chains are stitched once the first global placement has given the flops
# their rough positions.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hooks/scan_stitch.tcl
