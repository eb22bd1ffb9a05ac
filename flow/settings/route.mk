# =============================================================================
# route.mk
# Routing settings of warmouth_mtt
# =============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
