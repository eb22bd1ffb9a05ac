# =============================================================================
# cts_post.tcl
# SRAM clocks on the register tree, port budgets, timing repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins onto the nearest register leaf
# -----------------------------------------------------------------------------

proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best NULL
  set best_distance 1e30
  foreach net [$block getNets] {
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} continue
    if {[[tree_root $net] getName] ne $root_name} continue
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts_post: no leaf of $root_name for $name"
  }
  $pin connect $best
  puts [format "cts_post: %-28s on %-24s %6.1f um from its buffer" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # The nearest leaf can lie 120 um away, so the pin gets a buffer of its own
  # beside it and repeaters along the way. The parasitics are estimated
  # again first, since the resizer refuses a net changed behind its back.
  if {[info exists ::env(CTS_SRAM_BUFFER)]} {
    estimate_parasitics -placement
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    lassign [[[leaf_driver $best] findITerm Y] getAvgXY] found leaf_x leaf_y
    set repeaters [expr {int($best_distance / $dbu / $::env(CTS_SRAM_REPEAT))}]
    set load [sta::find_pin $name/clk]
    for {set step 0} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set x [expr {($pin_x + ($leaf_x - $pin_x) * $fraction) / $dbu}]
      set y [expr {($pin_y + ($leaf_y - $pin_y) * $fraction) / $dbu}]
      insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins $load -location [list $x $y] \
        -buffer_name clksram -net_name clksram
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
}

# -----------------------------------------------------------------------------
# Clock nets across the SRAMs
# -----------------------------------------------------------------------------

# The tree builder clusters and branches by distance alone, so a net can
# still reach across an SRAM, around which the router detours. Loads that
# lie across an SRAM from their driver, apart from its other loads, get a
# buffer of their own at their centre.
proc load_groups {loads gap} {
  set groups {}
  foreach load $loads {
    lassign $load iterm x y
    set joined {}
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member other other_x other_y
        if {abs($x - $other_x) <= $gap && abs($y - $other_y) <= $gap} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend kept $group
      }
    }
    lappend joined $load
    set groups [linsert $kept end $joined]
  }
  return $groups
}

# Either L-shaped path across an SRAM
proc across_macro {macros x0 y0 x1 y1} {
  foreach box $macros {
    lassign $box left bottom right top
    foreach {y x} [list $y0 $x1 $y1 $x0] {
      if {$y > $bottom && $y < $top && min($x0, $x1) < $left && max($x0, $x1) > $right} {
        return 1
      }
      if {$x > $left && $x < $right && min($y0, $y1) < $bottom && max($y0, $y1) > $top} {
        return 1
      }
    }
  }
  return 0
}

if {[info exists ::env(CTS_SPLIT_GAP)]} {
  estimate_parasitics -placement
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set gap [expr {$::env(CTS_SPLIT_GAP) * $dbu}]
  set reach [expr {$::env(CTS_SPLIT_DISTANCE) * $dbu}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 2} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set groups [load_groups $loads $gap]
    if {[llength $groups] < 2} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $group {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta::find_pin [string map {\\[ [ \\] ]} \
          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $reach} continue
      if {![across_macro $macros $driver_x $driver_y $centre_x $centre_y]} continue
      insert_buffer -buffer_cell $::env(CTS_SPLIT_BUFFER) -load_pins $pins \
        -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] -buffer_name clkgap -net_name clkgap
      incr split
    }
  }
  puts "cts_post: $split groups of loads buffered apart from their driver"
}

# -----------------------------------------------------------------------------
# Leaves and clock ports
# -----------------------------------------------------------------------------

# The tree builder puts a leaf buffer at its branch point, which for a
# sparse gate can lie 40 um from its registers (over 100 ps on global
# routes). The buffer is moved to their centre, and a move of more than
# twice the reach gets a repeater halfway, since the long wire left on the
# net above read 131 ps.
if {[info exists ::env(CTS_LEAF_REACH)]} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set reach [expr {$::env(CTS_LEAF_REACH) * $dbu}]
  set far {}
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set xs {}
    set ys {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match DFF* $master] && ![string match SDF* $master]} {
          set registers 0
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "NULL" || !$registers || ![llength $xs]} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$distance <= $reach} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($x + $centre_x - $driver_x)}] [expr {int($y + $centre_y - $driver_y)}]
    if {$distance > 2 * $reach} {
      lappend far [list [$inst getName] [expr {($centre_x + $driver_x) / 2 / $dbu}] [expr {($centre_y + $driver_y) / 2 / $dbu}]]
    }
    incr moved
  }

  # repeaters halfway
  estimate_parasitics -placement
  foreach entry $far {
    lassign $entry name x y
    insert_buffer -buffer_cell $::env(CTS_SPLIT_BUFFER) -load_pins [sta::find_pin [string map {\\[ [ \\] ]} $name/A]] \
      -location [list $x $y] -buffer_name clkreach -net_name clkreach
  }
  puts "cts_post: $moved leaf buffers moved to their registers, [llength $far] with a repeater"
}

# The builder leaves the last branch buffers of the free register tree at
# their branch points, at one corner of the 14 to 17 leaf buffers that each
# drives, up to 96 um from the furthest (127.3 ps of slew at SS, extracted,
# in run g900_s7). A tree buffer that drives at least CTS_TRUNK_LOADS clock
# buffers and nothing else but the builder's dummy loads, the furthest over
# CTS_TRUNK_REACH away, is moved to their centroid, unless that lies on an
# SRAM, and becomes a CTS_TRUNK_BUFFER. The net above takes the wire, and it
# has four loads. On the tree of 6d9e4cc, estimated on placement at SS, the
# four nets went from 67, 97, 102 and 103 ps to 53, 68, 60 and 66, and the
# net above from 30 to 48. The centre of the loads' box served worse than
# the centroid (127 ps on one net), and the move alone left 88 ps.
if {[info exists ::env(CTS_TRUNK_REACH)]} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set reach [expr {$::env(CTS_TRUNK_REACH) * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set xs {}
    set ys {}
    set buffers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
          set buffers 0
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "NULL" || !$buffers || [llength $xs] < $::env(CTS_TRUNK_LOADS)} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set furthest 0
    foreach x $xs y $ys {
      set furthest [expr {max($furthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$furthest <= $reach} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set on_macro 0
    foreach box $macros {
      lassign $box left bottom right top
      if {$centre_x > $left && $centre_x < $right && $centre_y > $bottom && $centre_y < $top} {
        set on_macro 1
      }
    }
    if {$on_macro} {
      puts "cts_post: [$inst getName] left in place, since the centre of its loads lies on an SRAM"
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($x + $centre_x - $driver_x)}] [expr {int($y + $centre_y - $driver_y)}]
    replace_cell [get_cells [string map {\\[ [ \\] ]} [$inst getName]]] $::env(CTS_TRUNK_BUFFER)
    set nearest 0
    foreach x $xs y $ys {
      set nearest [expr {max($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    puts [format "cts_post: %-36s %3d loads, the furthest %5.1f um away, %5.1f um after the move" \
      [$inst getName] [llength $xs] [expr {$furthest / $dbu}] [expr {$nearest / $dbu}]]
    incr moved
  }
  puts "cts_post: $moved tree buffers moved to their loads and upsized"
}

# The port's driver reaches the root buffers over 50 um, so a buffer beside
# each clock port takes the wire.
if {[info exists ::env(CTS_PORT_BUFFER)]} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      set box [$bterm getBBox]
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $::env(CTS_PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
        -location [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]] \
        -buffer_name clkport -net_name clkport
    }
  }
}

# -----------------------------------------------------------------------------
# Port budgets on the built tree
# -----------------------------------------------------------------------------

# The SDC is read again on the built tree, so that each port delay counts from
# the mean clock arrival of its domain's registers. SDC_FILE is no longer set
# at this stage, hence FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(FLOW_DIR)/hooks/clock_balance.tcl

report_clock_skew -digits 1
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The kit's hold buffers (HB1xp67 to HB4xp67) give about three times the
# delay of BUFx2 for a little more area, and the platform's *xp* pattern bars
# them. They are freed here, where the repair picks its hold buffer by delay
# over area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper
detailed_placement

if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  error "cts_post: $violations placement violations"
}
source $::env(FLOW_DIR)/hooks/constraint_checks.tcl

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
