# =============================================================================
# eco_vt_apply.tcl
# The threshold swaps of eco_vt_hold.tcl, applied to the routed database
# =============================================================================

# Reads 5_route_before_vt.odb alone, with no timing or parasitics, swaps the
# master of each instance that vt_swaps.txt names (a later line for the same
# instance wins), and writes 5_route.odb. Each new master must have the old
# one's footprint and pins.

set results $::env(RESULTS_DIR)
read_db $results/5_route_before_vt.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set masters [dict create]
set in [open $results/vt_swaps.txt]
while {[gets $in line] >= 0} {
  if {[llength $line] != 2} { error "eco_vt_apply: unreadable line '$line'" }
  dict set masters [lindex $line 0] [lindex $line 1]
}
close $in

dict for {name master_name} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_vt_apply: no instance $name" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco_vt_apply: no master $master_name" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_vt_apply: $master_name is not of [$old getName]'s footprint"
  }
  if {![$inst swapMaster $master]} { error "eco_vt_apply: $name could not take $master_name" }
  puts "eco_vt_apply: $name [$old getName] to $master_name"
}
puts "eco_vt_apply: [dict size $masters] instances swapped"
write_db $results/5_route.odb
