# =============================================================================
# port_timing.tcl
# Slack and arrival at every port, in plain OpenSTA
# =============================================================================

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SDC HANDOFF_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_timing: $name is not set"
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
# The model's wrapper has no parasitics.
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}
read_sdc $::env(HANDOFF_SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

proc arrival {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock *" [$path tag]]} continue
        lappend found [$path arrival]
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [format %.4f [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]]
}

proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return [format %.4f $value]
}

sta::worst_slack_cmd max
set result [open $::env(HANDOFF_RESULT) w]
puts $result "port\tdirection\tsetup_slack\thold_slack\tlate_arrival\tearly_arrival"
set pins [sta::top_instance]
set iterator [$pins pin_iterator]
set count 0
while {[$iterator has_next]} {
  set pin [$iterator next]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output}} continue
  if {[sta::is_clock $pin]} continue
  set port [get_ports [get_full_name $pin]]
  set late [arrival $pin max]
  set early [arrival $pin min]
  set setup [slack $port max]
  set hold [slack $port min]
  # An input with no check beyond it (a constant or an unused bit) gets a
  # required time of zero, so its slack is minus its arrival.
  if {$direction eq "input" && $setup ne "" && $late ne "" && abs($setup + $late) < 1e-3} {
    set setup ""
  }
  if {$direction eq "input" && $hold ne "" && $early ne "" && abs($hold - $early) < 1e-3} {
    set hold ""
  }
  puts $result [join [list [get_full_name $pin] $direction $setup $hold $late $early] \t]
  incr count
}
$iterator finish
close $result
puts "port_timing: $count ports in $::env(HANDOFF_RESULT)"
