# =============================================================================
# eco.tcl
# Last timing repair on the routed database
# =============================================================================

# Reads a copy of the base variant's filled database, repairs what setup and
# hold misses remain at both corners, and reroutes only the nets whose pins
# changed or moved. The result is written as 6_1_fill of the eco variant,
# from which ORFS's final report and GDS steps run unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Port budgets from the finished tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# -----------------------------------------------------------------------------
# Snapshot of placement and connectivity
# -----------------------------------------------------------------------------

proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terminals]
  }
  return $pins
}

set cells_before [eco_cells $block]
set pins_before  [eco_pins $block]

# -----------------------------------------------------------------------------
# Timing before repair
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Nets to reroute
# -----------------------------------------------------------------------------

set cells_after [eco_cells $block]
set pins_after  [eco_pins $block]

set touched [dict create]
dict for {name terminals} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terminals} {
    dict set touched $name 1
  }
}
dict for {name placement} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $placement} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

set changed_cells 0
dict for {name placement} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $placement} {
    incr changed_cells
  }
}
puts "eco: $changed_cells cells added, moved or resized, [dict size $touched] nets to reroute"

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing of the touched nets, fill, supplies
# -----------------------------------------------------------------------------

if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

estimate_parasitics -global_routing
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
