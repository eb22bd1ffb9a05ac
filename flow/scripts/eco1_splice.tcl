# =============================================================================
# eco1_splice.tcl
# ECO nets' wiring into the ECO's database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set routed_def $::env(RESULTS_DIR)/eco1_nets.def

# Only the ECO's nets are in the DEF, and they have no wire yet
set names {}
set def_file [open $routed_def r]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} { lappend names $name }
}
close $def_file
# The nets that routing took on from the held ones lose their old wires
set extra_file [open $::env(RESULTS_DIR)/eco1_extra_nets.txt r]
set extra [split [string trim [read $extra_file]] "\n"]
close $extra_file
foreach name $extra {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $names $name] < 0} { error "eco1_splice: $name is not among the routed nets" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco1_splice: no net $name" }
  if {[$net getWire] ne "NULL"} { error "eco1_splice: $name is routed already" }
}

read_def -incremental $routed_def

set open_nets {}
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend open_nets $name }
}
if {[llength $open_nets]} {
  error "eco1_splice: [llength $open_nets] ECO nets have no wire: [lrange $open_nets 0 4]"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
if {$unrouted} { error "eco1_splice: $unrouted nets are not routed" }
puts "eco1_splice: [llength $names] nets routed into the release wiring, [llength $extra] of them held at first"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
