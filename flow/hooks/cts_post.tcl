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
