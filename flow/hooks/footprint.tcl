# =============================================================================
# footprint.tcl
# Notch keep-out and block pins at the floorplan
# =============================================================================

source $::env(FLOW_DIR)/hooks/notch.tcl
source $::env(FLOW_DIR)/hooks/pins.tcl
