# =============================================================================
# floorplan.mk
# Floorplan and power grid settings of warmouth_mtt
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# L in a 1.6 : 1 rectangle of W 242 by H 151.25 um, sized at the first
# synthesis so that cells and SRAMs (14,367 um2 with the scan flops) fill 48%
# of the L (30,015 um2). The lower-right notch, 0.45 W by 0.4 H, belongs to the
# DMA engine's buffer array and holds no cell, wire or pin of this block. Die
# and core are drawn as the L itself, and the core lies 1.08 um (four rows)
# inside the die on every edge, the notch's included.
export DIE_AREA     = 0 0 133.1 0 133.1 60.5 242 60.5 242 151.25 0 151.25
export CORE_AREA    = 1.08 1.08 132.02 1.08 132.02 61.58 240.92 61.58 240.92 150.17 1.08 150.17
export NOTCH_AREA   = 133.1 0 242 60.5

# -----------------------------------------------------------------------------
# Pins and macros
# -----------------------------------------------------------------------------

export FOOTPRINT_TCL        = $(FLOW_DIR)/hooks/pins.tcl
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
