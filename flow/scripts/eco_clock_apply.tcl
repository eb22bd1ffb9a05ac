# =============================================================================
# eco_clock_apply.tcl
# The clock pin moves of eco_clock_pins.tcl, applied to the routed database
# =============================================================================

# Reads 5_route_before_clock.odb with no parasitics, moves each register
# clock pin that clock_moves.txt names (instance, pin, old net, new net) to
# its new leaf net, routes the changed nets again globally, and writes
# 5_1_grt without fill and without signal wires, so that ORFS's detailed
# routing and fill steps run once more. No cell is added or moved.
#
# With the wires of the two changed nets alone removed, in run clean11,
# detailed routing read 468 and then 448 violations and stopped in its
# third pass with DRT-1231 on a pin of an untouched net
# (u_splitter/skid_run[7]_reg/SI), as it had in the ECO beside new cells.
# Every signal wire is therefore removed and the global routes are kept,
# as in eco_hold.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_clock.odb 5_route.sdc

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
# The ECO's reserve over the line banks (eco.tcl)
if {![info exists ::env(BANK_ROUTE_ADJUSTMENT)]} {
  set ::env(BANK_ROUTE_ADJUSTMENT) 0.05
}
source $::env(FLOW_DIR)/hooks/grt_pre.tcl

remove_fillers
global_route -start_incremental

set changed [dict create]
set moves 0
set in [open $::env(RESULTS_DIR)/clock_moves.txt]
while {[gets $in line] >= 0} {
  if {[llength $line] != 4} { error "eco_clock_apply: unreadable line '$line'" }
  lassign $line inst_name mterm from to
  set pin_name "$inst_name/$mterm"
  set inst  [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_clock_apply: no instance $inst_name" }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL"} { error "eco_clock_apply: no pin $pin_name" }
  set old [$iterm getNet]
  set new [$block findNet $to]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "eco_clock_apply: $pin_name is not on $from"
  }
  if {$new eq "NULL"} { error "eco_clock_apply: no net $to" }
  $iterm disconnect
  $iterm connect $new
  dict set changed $from $old
  dict set changed $to $new
  puts "eco_clock_apply: $pin_name from $from to $to"
  incr moves
}
close $in
if {!$moves} { error "eco_clock_apply: clock_moves.txt names no move" }

# The guides may carry the ECO's overflow of one track (eco.tcl), which
# detailed routing resolves.
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_clock_apply: $moves pins moved on [dict size $changed] nets, every signal wire removed"

orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
