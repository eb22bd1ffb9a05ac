# =============================================================================
# synth_post.tcl
# SDC name matching and constraint coverage on the netlist
# =============================================================================

# The SDC is read again with every object query made strict: a query that
# matches nothing stops the flow, where OpenSTA would only warn and drop it.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sta::QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "SDC: QUERY $args matches nothing"
    }
    return $found
  }]
}

set failed [catch {read_sdc $::env(SDC_FILE)} message]

foreach query $queries {
  rename ::$query ""
  namespace eval :: [list namespace import -force ::sta::$query]
}
if {$failed} {
  error $message
}
puts "synth_post: every SDC query matched"

source $::env(FLOW_DIR)/hooks/constraint_checks.tcl
