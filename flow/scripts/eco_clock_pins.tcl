# =============================================================================
# eco_clock_pins.tcl
# Register clock pins over the slew limit, moved to a nearer leaf of their
# own tree
# =============================================================================

# Sign-off holds the slew at register clock pins to 60 ps at the typical
# corner. The ECO (eco.tcl) mends a leaf by a new buffer only for loads more
# than 25 um from its driver, and by a stronger driver otherwise, so a pin
# closer than that behind a long wire stays slow once its driver is a
# BUFx24. In run clean10, u_line_store/ls_seg[43]_reg/CLK read 66.0 ps at
# TT and 68.8 ps at SS in sign-off's extraction: its leaf's BUFx24 sat 20 um
# away, while another leaf driver of the same gated clock sat 7 um away.
#
# This step runs with the slow corner loaded alone (CORNERS=slow), on the
# extraction of the ECO's routed database (the copy
# 5_route_before_clock.odb that the flow keeps). Each register clock pin
# over the limit below is moved to the leaf net, of the same tree, whose
# driver is nearest to it: a leaf is a net driven by a buffer, and its tree
# is the net above the chain of buffers that feeds it (a clock gate's
# output or the clock port's net). The move adds no cell, so the
# placement stands. The move is then timed in this session, on the
# extraction with the two changed nets estimated from placement, and the
# step stops if the pin is still over the limit or a path through its
# register fails setup. The moves go to clock_moves.txt;
# eco_clock_apply.tcl applies them in a session without parasitics, since a
# database written after extract_parasitics streamed to a GDS with wires
# missing (run clean10). Hold at the fast corner is left to the threshold
# swaps of eco_vt_hold.tcl, which run after this step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_clock.odb 5_route.sdc
source $::env(FLOW_DIR)/scripts/eco_common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

if {$::env(CORNERS) ne "slow"} {
  error "eco_clock_pins: CORNERS is '$::env(CORNERS)', the step runs with the slow corner alone"
}

# The slow corner reads 2 to 3 ps above the typical one on a wire-bound
# pin (68.8 against 66.0 ps in run clean10), and eco.tcl keeps 50 ps on its
# estimate, so the same 50 ps here leaves 10 ps to sign-off's limit.
set pin_slew_limit 50.0

# The placement estimate names the source of the parasitics of the nets
# that the moves change; the extraction gives every net's parasitics.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set clock_spef $::env(RESULTS_DIR)/5_route_clock.spef
write_spef $clock_spef
read_spef $clock_spef

# The net above the chain of buffers that drives a net
proc tree_root {net} {
  set seen 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return $net }
    set net [$input getNet]
    if {[incr seen] > 64} { error "eco_clock_pins: no end above [$net getName]" }
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_register_clock {iterm} {
  return [expr {[string tolower [[$iterm getMTerm] getName]] eq "clk"
                && ![string match ICG* [[[$iterm getInst] getMaster] getName]]}]
}

# Leaf nets by tree: nets driven by a buffer with a register clock pin
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || ([$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]])} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} { set has_register 1; break }
  }
  if {!$has_register} continue
  dict lappend leaves [[tree_root $net] getName] $net
}

puts "eco_clock_pins: slow corner alone, extraction, before"
report_worst_slack -max -digits 1

# Register clock pins over the limit
set over {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $pin_slew_limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
puts "eco_clock_pins: [llength $over] register clock pins over $pin_slew_limit ps"

set moves {}
foreach entry $over {
  lassign $entry pin_name slew
  set pin    [get_pins $pin_name]
  set iterm  [sta::sta_to_db_pin $pin]
  set net    [$iterm getNet]
  set root   [[tree_root $net] getName]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_um 1e9
  foreach candidate [dict get $leaves $root] {
    if {$candidate eq $net} continue
    lassign [[driver_of $candidate] getAvgXY] found dx dy
    set um [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$um < $best_um} { set best $candidate; set best_um $um }
  }
  lassign [[driver_of $net] getAvgXY] found ox oy
  set own_um [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
  if {$best eq "" || $best_um >= $own_um} {
    error [format "eco_clock_pins: %s reads %.1f ps and no leaf of %s has a driver nearer than its own (%.1f um)" \
      $pin_name $slew $root $own_um]
  }
  lappend moves [list $pin_name [$net getName] [$best getName] $slew $own_um $best_um \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# -----------------------------------------------------------------------------
# The moves, timed in this session
# -----------------------------------------------------------------------------

foreach move $moves {
  lassign $move pin_name from to slew own_um best_um
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  $iterm disconnect
  $iterm connect [$block findNet $to]
  foreach name [list $from $to] {
    est::estimate_parasitic_net [sta::find_net [sta_name $name]]
  }
}
# Full timing update before the readings below
sta::worst_slack_cmd max

set failed 0
foreach move $moves {
  lassign $move pin_name from to slew own_um best_um
  set pin   [get_pins $pin_name]
  set after [get_property $pin slew_max]
  set cell  [get_cells -of_objects $pin]
  set setup 1e9
  foreach other [get_pins -of_objects $cell] {
    set slack [get_property $other slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $setup} { set setup $slack }
  }
  puts [format "eco_clock_pins: %s from %s (driver %.1f um away) to %s (%.1f um), slew %.1f to %.1f ps, worst setup through the register %.1f ps" \
    $pin_name $from $own_um $to $best_um $slew $after $setup]
  if {$after > $pin_slew_limit || $setup < 0} { incr failed }
}
if {$failed} {
  error "eco_clock_pins: $failed moves leave their pin over $pin_slew_limit ps or a register's setup failing"
}

puts "eco_clock_pins: slow corner alone, after the moves"
report_worst_slack -max -digits 1

set out [open $::env(RESULTS_DIR)/clock_moves.txt w]
foreach move $moves {
  lassign $move pin_name from to slew own_um best_um inst mterm
  puts $out [list $inst $mterm $from $to]
}
close $out
puts "eco_clock_pins: [llength $moves] moves written"
file delete $clock_spef
