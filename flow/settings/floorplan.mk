# =============================================================================
# floorplan.mk
# Floorplan and power grid settings of warmouth_mtt
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# L in a 1.6 : 1 rectangle of W 246.4 by H 154 um, sized at the synthesis
# with 20 slots so that cells and SRAMs (14,950 um2 with the scan flops) fill
# 48% of the L (31,115 um2). The lower-right notch, 0.45 W by 0.4 H, belongs to
# the DMA engine's buffer array and holds no cell, wire or pin of this block.
# Die and core are the bounding rectangle, since ORFS's final report cannot
# remove the obstructions that a polygonal die brings, and hooks/notch.tcl
# keeps the notch clear. The core lies 1.08 um (four rows) inside the die.
export DIE_AREA     = 0 0 246.4 154
export CORE_AREA    = 1.08 1.08 245.32 152.92
export NOTCH_AREA   = 135.52 0 246.4 61.6

# -----------------------------------------------------------------------------
# Pins and macros
# -----------------------------------------------------------------------------

export FOOTPRINT_TCL        = $(FLOW_DIR)/hooks/footprint.tcl
export RUN_PIN_ORDER        = $(FLOW_DIR)/pin_order/run_pins.txt
export SIDE_PIN_LAYER       = M4
export TOP_PIN_LAYER        = M5

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/hooks/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/macro_checks.tcl
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/hooks/scan_swap.tcl

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL              = $(FLOW_DIR)/hooks/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/hooks/pdn_post.tcl
