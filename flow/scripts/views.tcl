# =============================================================================
# views.tcl
# Hand-off views of the routed block for one corner
# =============================================================================

# Runs once for each corner, in a session of its own, with CORNERS naming
# that corner alone: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which would hide hold misses
# at the top. VIEWS_SDC is the functional SDC without set_driving_cell,
# since write_timing_model would count the clock port's driving cell into
# every arc. With VIEWS_LEF set, the session also writes the abstract and
# the pin list.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner  $::env(CORNERS)
set out_dir $::env(VIEWS_DIR)
set design  $::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# The model carries the tree's insertion delay and no source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib
puts "views: $out_dir/${design}_$corner.lib"

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "views: $out_dir/$design.lef"

  # Pin order: name, direction, layer, centre in um and the die side it
  # faces, side by side (left, bottom, right, top) and along each side from
  # its lower end.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [list \
          [list left   [expr {[$box xMin] - [$die xMin]}]] \
          [list right  [expr {[$die xMax] - [$box xMax]}]] \
          [list bottom [expr {[$box yMin] - [$die yMin]}]] \
          [list top    [expr {[$die yMax] - [$box yMax]}]]]
        set side [lindex [lsort -integer -index 1 $distances] 0 0]
        set along [expr {$side in {left right} ? $y : $x}]
        lappend rows [list [lsearch {left bottom right top} $side] $along [format "%s,%s,%s,%.3f,%.3f,%s" \
          [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y $side]]
      }
    }
  }
  if {![llength $rows]} {
    error "views: the block has no signal pin shapes"
  }
  set pins [open $out_dir/${design}_pins.csv w]
  puts $pins "pin,direction,layer,x_um,y_um,side"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $pins [lindex $row 2]
  }
  close $pins
  puts "views: $out_dir/${design}_pins.csv, [llength $rows] pin shapes"
}
