# =============================================================================
# port_timing.tcl
# Slack and arrival at every port, in plain OpenSTA
# =============================================================================

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_timing: $name is not set"
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# A block's model comes as a late and an early library of one cell.
set model_late  [env_list HANDOFF_MODEL_LATE]
set model_early [env_list HANDOFF_MODEL_EARLY]
if {($model_late eq "") != ($model_early eq "")} {
  error "port_timing: a model needs both its late and its early library"
}
if {$model_late ne ""} {
  read_liberty -max $model_late
  read_liberty -min $model_early
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {[env_list HANDOFF_SPEF] ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}
read_sdc $::env(HANDOFF_SDC)

# The block's derates are inside its model, so its own arcs are not derated
# again. The ports' driving cells keep the SDC's derates, as in the layout.
foreach instance [env_list HANDOFF_UNDERATED] {
  set cells [get_cells $instance]
  if {![llength $cells]} {
    error "port_timing: no instance $instance to exempt from the derates"
  }
  set_timing_derate -cell_delay -early 1.0 $cells
  set_timing_derate -cell_delay -late 1.0 $cells
}

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

proc arrival {pin edge side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock *" [$path tag]]} continue
      lappend found [$path arrival]
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

proc number {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return ""
  }
  return [format %.4f $value]
}

# Worst slack from one port edge to one capturing clock
proc clock_slack {port edge clock side} {
  set delay [expr {$side eq "max" ? "max" : "min"}]
  set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay]
  set found {}
  foreach path $paths {
    lappend found [get_property $path slack]
  }
  if {![llength $found]} {
    return ""
  }
  return [number [tcl::mathfunc::min {*}$found]]
}

# Inputs that reach both clocks are timed once for each, since their
# model carries a setup arc to each clock.
set split_ports [env_list HANDOFF_SPLIT_PORTS]
set clocks [lmap clock [all_clocks] {get_name $clock}]

proc write_ports {path} {
  global split_ports clocks
  sta::worst_slack_cmd max
  set result [open $path w]
  puts $result [join {port direction clock edge setup_slack hold_slack late_arrival early_arrival} \t]
  set iterator [[sta::top_instance] pin_iterator]
  set count 0
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set direction [sta::pin_direction $pin]
    if {$direction ni {input output}} continue
    if {[sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set port [get_ports $name]
    foreach edge {rise fall} {
      set late [arrival $pin $edge max]
      set early [arrival $pin $edge min]
      if {$name in $split_ports} {
        foreach clock $clocks {
          puts $result [join [list $name $direction $clock $edge \
            [clock_slack $port $edge $clock max] [clock_slack $port $edge $clock min] [number $late] [number $early]] \t]
        }
        continue
      }
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]

      # An input with no check beyond it (a constant or an unused bit) gets a
      # required time of zero, so its slack is minus its arrival. Slacks come
      # in single precision, and a real check can come within a few fs of
      # zero, so the test allows for the precision alone.
      if {$direction eq "input" && [number $setup] ne "" && $late ne ""
          && abs($setup + $late) < 1e-5 + 5e-7 * abs($late)} {
        set setup ""
      }
      if {$direction eq "input" && [number $hold] ne "" && $early ne ""
          && abs($hold - $early) < 1e-5 + 5e-7 * abs($early)} {
        set hold ""
      }
      puts $result [join [list $name $direction * $edge [number $setup] [number $hold] [number $late] [number $early]] \t]
    }
    incr count
  }
  $iterator finish
  close $result
  puts "port_timing: $count ports in $path"
}

# -----------------------------------------------------------------------------
# Points
# -----------------------------------------------------------------------------

# A points file times the same session under several port conditions, each
# applied on top of the last. A driving cell can't be taken off a port
# again, so the file must set them in that order. Delays and arrivals are
# found again from scratch at every point. A new set_load after a timing
# update drops the parasitics of the output's net, so a point must not
# change the loads of a session that holds a SPEF.
proc point {path commands} {
  uplevel #0 $commands
  sta::delays_invalid
  sta::arrivals_invalid
  write_ports $path
  incr ::points
}

set points 0
if {[env_list HANDOFF_POINTS] ne ""} {
  source $::env(HANDOFF_POINTS)
} elseif {[env_list HANDOFF_RESULT] ne ""} {
  point $::env(HANDOFF_RESULT) {}
}
if {!$points} {
  error "port_timing: neither HANDOFF_RESULT nor a point in HANDOFF_POINTS"
}
