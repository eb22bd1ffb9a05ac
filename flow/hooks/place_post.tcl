# =============================================================================
# place_post.tcl
# Setup repair after detailed placement, then placement checks
# =============================================================================

# -----------------------------------------------------------------------------
# Setup repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  error "place_post: $violations placement violations"
}

source $::env(FLOW_DIR)/hooks/macro_checks.tcl

# Buffers from repair take their supplies from the grid's connection rules
global_connect
set ::supply_grid_options {}
source $::env(FLOW_DIR)/hooks/supply_checks.tcl
source $::env(FLOW_DIR)/hooks/constraint_checks.tcl

report_worst_slack -max -digits 1
report_tns -digits 1
