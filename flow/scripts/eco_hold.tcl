# =============================================================================
# eco_hold.tcl
# Last hold repair on the extracted parasitics
# =============================================================================

# Reads the ECO's routed and filled database with the extraction of its final
# report, repairs the hold checks that the extraction leaves under the
# margin, and writes 5_1_grt again without signal wires, so that ORFS's
# detailed routing, fill, final report and GDS steps run once more. The global-route estimate of the ECO put clock arrivals at FF 18 ps
# late at the median and up to 40 ps late on long clock wires, so only an
# extraction shows which hold checks are short.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_DIR)/scripts/eco_common.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
# The ECO's reserve over the line banks (eco.tcl)
if {![info exists ::env(BANK_ROUTE_ADJUSTMENT)]} {
  set ::env(BANK_ROUTE_ADJUSTMENT) 0.05
}
source $::env(FLOW_DIR)/hooks/grt_pre.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The 300 ps read of the ECO, so that no hold buffer takes the margin of a
# path after an SRAM read
set_timing_derate -late -cell_delay [expr {300.0 / 218.0}] [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The placement estimate names the source of the parasitics that the repair
# gives the nets it changes. The extraction then replaces every net's
# parasitics, at both corners.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "eco_hold: before repair, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set cells_before [eco_cells $block]
set pins_before  [eco_pins $block]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Flat timing at the top level takes 4 to 6 ps of a block's hold slack, and
# the nets that the repair changes are only estimated, hence 10 ps.
set hold_margin 10
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

puts "eco_hold: after repair, extraction and estimates of the changed nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

legalize_new $block $cells_before
check_placement -verbose

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# Detailed routing around the old wires stopped on pins of untouched nets
# beside the new cells (DRT-1231), as in the ECO. Every signal wire is
# therefore removed and the global routes are kept.
set touched [touched_nets $block $cells_before $pins_before]

# Where the repair changed nothing, the routed database of the ECO's first
# pass stands, and the flow writes only its GDS (ECO_HOLD_KEEP_UNCHANGED,
# set by the 900 MHz grade). Rerouting every wire with no change took about
# 35 minutes there.
if {[llength $touched] == 0 && [eco_cells $block] eq $cells_before && [eco_pins $block] eq $pins_before \
      && [info exists ::env(ECO_HOLD_KEEP_UNCHANGED)] && $::env(ECO_HOLD_KEEP_UNCHANGED) eq "1"} {
  global_route -end_incremental -allow_congestion
  set marker [open $::env(RESULTS_DIR)/eco_hold_unchanged w]
  puts $marker "eco_hold: no cell or pin changed"
  close $marker
  puts "eco_hold: no cell or pin changed, so the routed database of the first pass stands"
  exit 0
}

# The guides may carry the ECO's overflow of one track (eco.tcl), which
# detailed routing resolves.
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_hold: [llength $touched] nets with new or moved pins, every signal wire removed"

orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
