# =============================================================================
# place.mk
# Placement settings of warmouth_mtt
# =============================================================================

export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/place_post.tcl
