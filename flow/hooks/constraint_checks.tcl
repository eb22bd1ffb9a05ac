# =============================================================================
# constraint_checks.tcl
# Fails the flow on unconstrained timing endpoints
# =============================================================================

# check_setup covers clocks, input delays, loops and generated clocks
if {![check_setup -verbose]} {
  error "constraints: check_setup found problems"
}

# check_setup does not flag an output without an output delay, so every
# endpoint that a path reaches is also held to a finite setup slack: flop and
# latch data pins, SRAM inputs and block outputs. Pins held constant (tie
# cells, case analysis) have no arrival and are left out.
proc reached {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival ne "-INF" && $arrival > -1e29}]
}

proc constrained {object} {
  set slack [get_property $object slack_max]
  return [expr {$slack ne "INF" && $slack < 1e29}]
}

set pins [get_pins -quiet [all_registers -data_pins]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 0"]
  }
}
foreach port [all_outputs] {
  lappend pins [sta::get_port_pin $port]
}

set unconstrained {}
foreach pin $pins {
  if {[reached $pin] && ![constrained $pin]} {
    lappend unconstrained [get_full_name $pin]
  }
}

if {[llength $unconstrained]} {
  foreach name [lrange $unconstrained 0 19] {
    puts "constraints: unconstrained endpoint $name"
  }
  error "constraints: [llength $unconstrained] unconstrained endpoints"
}
puts "constraints: [llength $pins] endpoints, every one that a path reaches is constrained"
