# =============================================================================
# eco.tcl
# Last timing repair on the routed database
# =============================================================================

# Reads a copy of the base variant's filled database, mends the clock nets
# and repairs what setup, hold and slew misses remain at both corners. The
# result is written as 5_1_grt of the eco variant, from which ORFS's detailed
# routing, fill, final report and GDS steps run unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

set block [ord::get_db_block]
set eco_setup_margin 45
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Port budgets from the finished tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# -----------------------------------------------------------------------------
# Net names
# -----------------------------------------------------------------------------

# The tree's balance buffers and their nets came out of insert_buffer with the
# same names (clkbal7533 is both), which a Verilog netlist cannot hold. Such
# nets take a suffix.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

# -----------------------------------------------------------------------------
# Snapshot of placement and connectivity
# -----------------------------------------------------------------------------

# Timing names escape a slash inside a name, but no brackets
proc sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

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

# Unchanged cells are locked while the new and resized ones are legalized, so
# that few routed nets need new wires.
proc legalize_new {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
# Clock nets
# -----------------------------------------------------------------------------

# Timing repair leaves clock nets alone. After routing, a level-2 net of the
# splitter's capture branch left its far leaves with 490 ps of slew in
# sign-off's extraction (600 ps in the global-route estimate), against
# Liberty's 320 ps. Each clock net whose estimated load slew passes the limit
# below gets a buffer of its own for the loads more than 25 um from its
# driver, or else a stronger driver.
set clock_slew_limit 280.0
# Sign-off holds the slew at register clock pins to 60 ps at the typical
# corner, which is about 85 ps at the slow one.
set sink_slew_limit  85.0

# A new buffer is placed through the detailed placer, which must have run
# once in the session. With every cell locked it moves nothing.
legalize_new $block $cells_before

set far_um           25.0
set clock_ladders {
  {BUFx2 BUFx4f BUFx8 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set dbu [$block getDbUnitsPerMicron]
set clock_fixes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\w+|ICGx\w+)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
  set name [$inst getName]
  if {![string match ICG* $size] && ![string match clkbuf_* $name] && ![string match clkbal* $name]} continue
  set output [$inst findITerm [expr {[string match ICG* $size] ? "GCLK" : "Y"}]]
  lassign [$output getAvgXY] found driver_x driver_y
  set worst 0.0
  set sink_worst 0.0
  set far {}
  set loads 0
  set far_x 0.0
  set far_y 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set pin [sta::find_pin [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[string tolower [[$iterm getMTerm] getName]] eq "clk" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set sink_worst [expr {max($sink_worst, [get_property $pin slew_max])}]
    }
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $far_um} {
      lappend far $pin
      set far_x [expr {$far_x + $x / double($dbu)}]
      set far_y [expr {$far_y + $y / double($dbu)}]
    }
  }
  if {$worst <= $clock_slew_limit && $sink_worst <= $sink_slew_limit} continue

  if {$worst > $clock_slew_limit && [llength $far] && [llength $far] < $loads} {
    set location [list [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$flavour -load_pins $far -location $location \
      -buffer_name clksplit -net_name clksplit
    puts [format "eco: %s drives %d far loads through a new buffer, load slew %.0f ps" $name [llength $far] $worst]
    incr clock_fixes
    continue
  }
  foreach ladder $clock_ladders {
    set step [lsearch $ladder $size]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      replace_cell [sta_name $name] [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavour
      puts [format "eco: %s %s to %s, load slew %.0f ps, register clock pins %.0f ps" \
        $name $size [lindex $ladder [expr {$step + 1}]] $worst $sink_worst]
      incr clock_fixes
    }
  }
}
puts "eco: $clock_fixes clock nets mended"

# The new and resized clock cells are legalized and their nets routed
# globally before the repairs read the estimate again.
if {$clock_fixes} {
  legalize_new $block $cells_before
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Signal slews are kept 20% inside Liberty's 320 ps limit, since pins at
# 0.3 ns in the estimate came out over the limit after detailed routing.
repair_design -slew_margin 20 -verbose

# After detailed routing from these global routes, sign-off read setup 39 ps
# worse than the estimate (+21 to -18 ps), hence the margin.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

legalize_new $block $cells_before
check_placement -verbose

# -----------------------------------------------------------------------------
# Changed nets and global routes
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
puts "eco: $changed_cells cells added, moved or resized, [dict size $touched] nets with new pins or moved pins"

# Detailed routing in place stopped twice on pins that lost their access
# points beside new cells (DRT-1231). Every signal wire is therefore removed,
# the global routes are kept, and ORFS's own detailed routing, fill and final
# steps run on the result in the eco variant.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

estimate_parasitics -global_routing
puts "eco: after repair, global-route estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
