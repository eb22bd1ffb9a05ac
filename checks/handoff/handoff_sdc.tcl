# =============================================================================
# handoff_sdc.tcl
# Hand-off SDC with port budgets resolved to numbers
# =============================================================================

# Runs in openroad, once for each mode and corner, with that corner's Liberty
# alone, as the sign-off timing sessions do.

foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDC HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)

# -----------------------------------------------------------------------------
# Routed block
# -----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Source SDC, with each port delay call recorded
# -----------------------------------------------------------------------------

# The SDC asks for its reference registers after the tree is built, and the
# port delays name them by -reference_pin.
set ::clock_tree_built 1
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [format {
    lappend ::port_delays [list %1$s $args]
    ::handoff_%1$s {*}$args
  } $command]
}
source $source_sdc
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# -----------------------------------------------------------------------------
# Reference register latencies
# -----------------------------------------------------------------------------

# OpenSTA seeds a -reference_pin input delay at the reference pin's clock
# arrival on the same side (late for -max, early for -min) and takes an output
# delay's target edge from there as well, with no pessimism removal. The
# numbers below are those two latencies from the ideal rising edge.
sta::worst_slack_cmd max
set references {}
foreach call $port_delays {
  lassign $call command arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} continue
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set pins [get_pins [lindex $arguments [expr {$at + 1}]]]
  if {[llength $pins] != 1} {
    error "handoff_sdc: $command names [llength $pins] reference pins"
  }
  set pin [lindex $pins 0]
  set name [get_full_name $pin]
  if {[dict exists $references $clock] && [dict get $references $clock pin] ne $name} {
    error "handoff_sdc: $clock has two reference pins, [dict get $references $clock pin] and $name"
  }
  if {[dict exists $references $clock]} continue
  set vertex [lindex [$pin vertices] 0]
  set latency {}
  foreach side {max min} {
    set found [::clock_arrival::edges $vertex rise $side]
    set times [dict values [dict filter $found key [list $clock * rise]]]
    if {![llength $times]} {
      error "handoff_sdc: no rising $clock edge reaches $name on the $side side"
    }
    dict set latency $side [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
  }
  dict set references $clock [dict create pin $name max [dict get $latency max] min [dict get $latency min]]
  puts [format "handoff_sdc: %s %s %s at %s, late %.4f early %.4f" $mode $corner $clock $name \
    [dict get $latency max] [dict get $latency min]]
}

# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------

proc resolved {command clock value side} {
  global references
  set latency [dict get $references $clock $side]
  set shift [expr {$command eq "set_input_delay" ? $latency : -$latency}]
  return [format "%.4f" [expr {$value + $shift}]]
}

set reader [open $source_sdc]
set lines [split [read $reader] \n]
close $reader
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set clocks_of {}
set out {}
set skip_block 0
set rules 0
foreach line $lines {
  if {[regexp {^# =+$} $line] && [incr rules] == 2} {
    lappend out $line "" "# Written by checks/handoff/handoff_sdc.tcl from [file tail [file dirname $source_sdc]]/[file tail $source_sdc]. Edit that file."
    continue
  }
  if {$skip_block} {
    if {[string trim $line] eq "\}"} {
      set skip_block 0
    }
    continue
  }

  # banner
  if {[regexp {^# (\S+\.sdc)$} $line -> file_name]} {
    lappend out "# [file rootname [file tail $::env(HANDOFF_OUT)]].sdc"
    continue
  }
  if {[regexp {^# (.*) constraints of warmouth_mtt$} $line -> what]} {
    lappend out "# $what constraints of warmouth_mtt at $corner, standalone"
    continue
  }

  # propagated clocks
  if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
    lappend out "set_propagated_clock \[all_clocks\]"
    set skip_block 1
    continue
  }

  # helper and reference registers
  if {[regexp {^source\s+\S*sdc\.tcl\s*$} $line]} continue
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set clocks_of $variable $clock
    if {![dict exists $references $clock]} {
      error "handoff_sdc: $clock has no reference register at $corner"
    }
    set reference [dict get $references $clock]
    lappend out [format "# %s latency at %s: late %.4f, early %.4f" $clock \
      [dict get $reference pin] [dict get $reference max] [dict get $reference min]]
    continue
  }

  # port delays
  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(.*)$} \
        $line -> command variable side value objects]} {
    if {![dict exists $clocks_of $variable]} {
      error "handoff_sdc: \$$variable is no reference of at_mean_arrival: $line"
    }
    set clock [dict get $clocks_of $variable]
    set sides [expr {$side eq "" ? {-max -min} : [list $side]}]
    foreach one $sides {
      lappend out [format "%-16s -clock %-10s %s %9s %s" $command $clock $one \
        [resolved $command $clock $value [string range $one 1 end]] $objects]
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|clock_tree_built|\{\*\}\$|^\s*source\s} $line]} {
    error "handoff_sdc: no rule to resolve: $line"
  }
  lappend out $line
}

# The analysis type is the timer's default, and is stated for other readers.
set at [lsearch -regexp $out {^set_propagated_clock}]
if {$at < 0} {
  error "handoff_sdc: $source_sdc never sets the clocks propagated"
}
set out [linsert $out [expr {$at + 1}] "set_operating_conditions -analysis_type on_chip_variation"]

set writer [open $::env(HANDOFF_OUT) w]
puts $writer [join $out \n]
close $writer
puts "handoff_sdc: $::env(HANDOFF_OUT)"
