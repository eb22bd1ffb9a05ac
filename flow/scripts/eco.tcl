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
source $::env(FLOW_DIR)/scripts/eco_common.tcl

set block [ord::get_db_block]
set eco_setup_margin 45
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
# The same reserve over the line banks as the 850 MHz block's global route
# (hooks/grt_pre.tcl), for both flows' incremental routes.
if {![info exists ::env(BANK_ROUTE_ADJUSTMENT)]} {
  set ::env(BANK_ROUTE_ADJUSTMENT) 0.05
}
source $::env(FLOW_DIR)/hooks/grt_pre.tcl

# Port budgets from the finished tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Paths after an SRAM read are designed to a 300 ps read, where the derated
# typical view gives 240 ps (specification, section 10.2). The repairs here
# see the read at 300 ps, so that sign-off shows 60 ps more on those paths.
set sram_read_derate [expr {300.0 / 218.0}]
set_timing_derate -late -cell_delay $sram_read_derate [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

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

set cells_before [eco_cells $block]
set pins_before  [eco_pins $block]

# -----------------------------------------------------------------------------
# Timing before repair
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# With ECO_EXTRACTION=1 the nets that the ECO leaves alone are timed on the
# input's own extraction, read at each corner, since the global-route
# estimate put FF clock arrivals about 20 ps late. Nets that the ECO changes
# are still estimated from their global routes.
set eco_extraction [env_var_equals ECO_EXTRACTION 1]
set eco_spef $::env(RESULTS_DIR)/5_eco_in.spef
if {$eco_extraction} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
  }
}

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
# Liberty's 320 ps. Each clock net whose estimated load slew passes one of
# the limits below gets a buffer of its own for the loads more than 25 um
# from its driver. A net whose loads are all far moves its driver to them,
# and one with no far load gets a stronger driver. In run signoff_run4 an
# upsized driver left its one far register (26.4 um away) at 60.5 ps at TT.
set clock_slew_limit 280.0
# Sign-off holds the slew at register clock pins to 60 ps at the typical
# corner. Where a leaf's wire sets that slew, the slow corner reads about the
# same: in run final, the pins of clknet_4_9__leaf_u_desc_cache/s1_gclk read
# 65.3 ps at SS and 63.7 ps at TT in sign-off's extraction, 25 to 30 um from
# their BUFx24, while an estimate limit of 85 ps at SS had let them pass. The
# limit on the slow corner's estimate therefore stays below 60 ps.
set sink_slew_limit  50.0
# A driver whose loads lie on average further than this from its output goes
# to their centre; else it is upsized.
set move_um          12.0

# A new buffer is placed through the detailed placer, which must have run
# once in the session. With every cell locked it moves nothing.
legalize_new $block $cells_before

set far_um           25.0
set clock_ladders {
  {BUFx2 BUFx4f BUFx8 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set dbu [$block getDbUnitsPerMicron]
# Every decision is taken on one estimate, before any cell changes: a move
# outside a repair command leaves the nets behind it without parasitics, and
# later readings in the same pass then came out too low.
set clock_actions {}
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
  set all_x 0.0
  set all_y 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set pin_name [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property [sta::find_pin $pin_name] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {[string tolower [[$iterm getMTerm] getName]] eq "clk" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set sink_worst [expr {max($sink_worst, $slew)}]
    }
    lassign [$iterm getAvgXY] found x y
    set all_x [expr {$all_x + $x / double($dbu)}]
    set all_y [expr {$all_y + $y / double($dbu)}]
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $far_um} {
      lappend far $pin_name
      set far_x [expr {$far_x + $x / double($dbu)}]
      set far_y [expr {$far_y + $y / double($dbu)}]
    }
  }
  if {$worst <= $clock_slew_limit && $sink_worst <= $sink_slew_limit} continue

  if {[llength $far] && [llength $far] < $loads} {
    set location [list [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]]
    lappend clock_actions [list split $name BUFx12f_ASAP7_75t_$flavour $far $location \
      [format "drives %d of %d loads, the far ones, through a new buffer, load slew %.0f ps" [llength $far] $loads $worst]]
    continue
  }
  if {!$loads} continue
  set centre_x [expr {$all_x / $loads}]
  set centre_y [expr {$all_y / $loads}]
  set offset [expr {abs($centre_x - $driver_x / double($dbu)) + abs($centre_y - $driver_y / double($dbu))}]
  if {$sink_worst > $sink_slew_limit && $offset > $move_um} {
    lappend clock_actions [list move $name $centre_x $centre_y \
      [format "moved %.1f um to the centre of its %d loads, register clock pins %.0f ps" $offset $loads $sink_worst]]
    continue
  }
  foreach ladder $clock_ladders {
    set step [lsearch $ladder $size]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      set larger [lindex $ladder [expr {$step + 1}]]
      lappend clock_actions [list upsize $name ${larger}_ASAP7_75t_$flavour \
        [format "%s to %s, load slew %.0f ps, register clock pins %.0f ps" $size $larger $worst $sink_worst]]
    }
  }
}

# Splits go first. insert_buffer stops with EST-0104 once a resize or a move
# has left nets without parasitics, and replace_cell does not.
set clock_fixes 0
foreach action [lsort -command {apply {{a b} {
    expr {[lsearch {split upsize move} [lindex $a 0]] - [lsearch {split upsize move} [lindex $b 0]]}}}} $clock_actions] {
  lassign $action kind name
  switch $kind {
    split {
      lassign $action kind name cell far location text
      insert_buffer -buffer_cell $cell -load_pins [lmap pin $far {sta::find_pin $pin}] -location $location \
        -buffer_name clksplit -net_name clksplit
    }
    move {
      # The moved cell stays unlocked, so the next legalization places it
      # beside the centre.
      lassign $action kind name centre_x centre_y text
      set inst [$block findInst $name]
      set master [$inst getMaster]
      $inst setLocation [expr {round(($centre_x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
        [expr {round(($centre_y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    upsize {
      lassign $action kind name cell text
      replace_cell [sta_name $name] $cell
    }
  }
  puts "eco: $name $text"
  incr clock_fixes
}
puts "eco: $clock_fixes clock nets mended"

# The new and resized clock cells are legalized and their nets routed
# globally before the repairs read the estimate again.
if {$clock_fixes} {
  legalize_new $block $cells_before
  global_route -end_incremental
  # Moves outside a repair command leave the estimator's list of stale nets
  # filled, and the next repair then stops with EST-0104; an estimate from
  # placement empties that list before the global-route estimate.
  estimate_parasitics -placement
  global_route -start_incremental
  estimate_parasitics -global_routing
  # The extraction again, except on the mended nets, whose wires are stale
  if {$eco_extraction} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $eco_spef
    }
    foreach name [touched_nets $block $cells_before $pins_before] {
      set net [sta::find_net [sta_name $name]]
      if {$net eq "NULL"} {
        error "eco: net $name of a mended clock is not found for its estimate"
      }
      est::estimate_parasitic_net $net
    }
    # Full timing update before the slew reading below. When single pins are
    # read first, the timer keeps the pre-mending delays below mended cells.
    sta::worst_slack_cmd max
  }
}

# Register clock pins after the mending, in the global-route estimate. For a
# moved driver the estimate still joins the driver at its old place: in a
# trial the net of clkbuf_4_9__f_u_desc_cache/s1_gclk had 16.5 um of new
# global route and read 77 ps, against 15 ps from placement. Sign-off's
# extraction of the routed result decides.
set sink_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sink_pins [list [get_full_name $pin] [get_property $pin slew_max]]
}
set sink_pins [lsort -real -decreasing -index 1 $sink_pins]
set sink_over 0
foreach entry $sink_pins {
  if {[lindex $entry 1] > $sink_slew_limit} { incr sink_over }
}
puts [format "eco: register clock pins over %.0f ps: %d of %d, worst %.1f ps at %s" \
  $sink_slew_limit $sink_over [llength $sink_pins] [lindex $sink_pins 0 1] [lindex $sink_pins 0 0]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Signal slews are kept 20% inside Liberty's 320 ps limit, since pins at
# 0.3 ns in the estimate came out over the limit after detailed routing.
repair_design -slew_margin 20 -verbose

# After detailed routing from these global routes, sign-off read setup 39 ps
# worse than the estimate (+21 to -18 ps), hence the margin.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
# Hold is repaired to the flow's 15 ps on the global-route estimate, which
# can promise up to 22.5 ps that the extraction does not give (sign-off run
# 5, FF). The checks that the extraction leaves short are repaired after
# detailed routing by eco_hold.tcl. The kit's hold buffers are freed as in
# the tree stage.
set eco_hold_margin 15
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

legalize_new $block $cells_before
check_placement -verbose

# -----------------------------------------------------------------------------
# Changed nets and global routes
# -----------------------------------------------------------------------------

set cells_after [eco_cells $block]

set touched [touched_nets $block $cells_before $pins_before]
set changed_cells 0
dict for {name placement} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $placement} {
    incr changed_cells
  }
}
puts "eco: $changed_cells cells added, moved or resized, [llength $touched] nets with new pins or moved pins"

# Detailed routing in place stopped twice on pins that lost their access
# points beside new cells (DRT-1231). Every signal wire is therefore removed,
# the global routes are kept, and ORFS's own detailed routing, fill and final
# steps run on the result in the eco variant.
# The incremental route may end one track over in a few gcells: the grade's
# ECO of run clean9 stopped there (GRT-0116) over line banks and descriptor
# SRAMs, where only M6 runs across. A full global route in its place ended
# with no overflow, but by detours that read -406 ps of setup on the
# estimate. The incremental result is kept, and detailed routing, which
# reroutes every signal wire from these guides, must end with no violation.
global_route -end_incremental -allow_congestion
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
