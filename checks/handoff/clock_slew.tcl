# =============================================================================
# clock_slew.tcl
# Worst slew on the clock tree, by kind of pin
# =============================================================================

if {![info exists ::env(HANDOFF_RESULT)] || $::env(HANDOFF_RESULT) eq ""} {
  error "clock_slew: HANDOFF_RESULT is not set"
}
source [file join [file dirname [info script]] read_block.tcl]

# -----------------------------------------------------------------------------
# Clock network pins
# -----------------------------------------------------------------------------

# Balance and split buffers are named by clock_balance.tcl and eco.tcl.
proc kind {pin cell master} {
  if {[string match fakeram* $master]} {
    return "SRAM clock pin"
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match clkbal* $cell] || [string match clksplit* $cell]} {
    return "balance buffer"
  }
  if {[get_property $pin is_register_clock]} {
    return "register clock pin"
  }
  return "tree buffer"
}

set worst [dict create]
set count [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  set cell [get_cells -of_objects $pin]
  set kind [kind $pin [get_full_name $cell] [get_property $cell ref_name]]
  dict incr count $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
}
if {![dict size $count]} {
  error "clock_slew: no pin of the clock network was found"
}

set result [open $::env(HANDOFF_RESULT) w]
puts $result "kind\tpins\tworst_slew\tpin"
foreach kind {"tree buffer" "balance buffer" "clock gate" "register clock pin" "SRAM clock pin"} {
  if {![dict exists $count $kind]} {
    error "clock_slew: no $kind on the clock network"
  }
  lassign [dict get $worst $kind] slew pin
  puts $result [format "%s\t%d\t%.1f\t%s" $kind [dict get $count $kind] $slew $pin]
}
close $result
puts "clock_slew: [tcl::mathfunc::max {*}[lmap {kind value} $worst {lindex $value 0}]] ps worst in $::env(HANDOFF_RESULT)"
