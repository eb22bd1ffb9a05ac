# =============================================================================
# pdn_post.tcl
# Supply connection check after the power grid
# =============================================================================

set ::supply_grid_options -floorplanning
source $::env(FLOW_DIR)/hooks/supply_checks.tcl
