# =============================================================================
# report_place.tcl
# Placed timing by clock and corner, with the worst paths
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_paths.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Top-level unit of an instance, from its hierarchical name
proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^(u_[^/]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

# Setup paths of a group at a corner: worst slack, total negative slack, count
proc group_summary {group corner} {
  set ends [find_timing_paths -path_group [list $group] -corner $corner -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_group [list $group] -corner $corner -path_delay max]
  if {![llength $worst]} {
    return [list "" 0.0 0]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $ends]]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

say [format "%-12s %-6s %10s %12s %8s" group corner "WNS (ps)" "TNS (ps)" failing]
foreach group {clk_core clk_fabric {path delay}} {
  foreach corner {slow fast} {
    lassign [group_summary $group $corner] worst total count
    if {$worst eq ""} continue
    say [format "%-12s %-6s %10.1f %12.1f %8d" $group $corner $worst $total $count]
  }
}
set hold [find_timing_paths -path_delay min -corner fast]
if {[llength $hold]} {
  say [format "worst hold at fast, ideal clocks: %.1f ps" [get_property [lindex $hold 0] slack]]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

foreach group {clk_core clk_fabric} {
  say ""
  say "Worst $group paths at the slow corner"
  say [format "%8s %6s  %-40s %-40s %s" "slack" "depth" start end units]
  set ends [find_timing_paths -path_group $group -corner slow -path_delay max \
    -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    # SI takes the flop's D until the chains are stitched, so SI paths repeat the D paths
    if {[string match */SI [get_full_name [get_property $end endpoint]]]} continue
    set depth 0
    set units {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
      set unit [unit_of $pin]
      if {[lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    # the launching flop's own output is no logic level
    if {![get_property [get_property $end startpoint] is_port]} {
      incr depth -1
    }
    say [format "%8.1f %6d  %-40s %-40s %s" [get_property $end slack] $depth \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [join $units " > "]]
  }
}

set worst [find_timing_paths -path_group clk_core -corner slow -path_delay max]
if {[llength $worst]} {
  say ""
  close $report
  report_checks -path_group clk_core -corner slow -path_delay max -fields {fanout cap slew} \
    -digits 1 >> $::env(REPORTS_DIR)/3_place_paths.rpt
  report_checks -path_group clk_core -corner slow -path_delay max -fields {fanout cap slew} -digits 1
} else {
  close $report
}
