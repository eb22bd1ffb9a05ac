# =============================================================================
# plain_slack.tcl
# Worst slacks of the hand-off views in plain OpenSTA
# =============================================================================

if {![info exists ::env(HANDOFF_RESULT)] || $::env(HANDOFF_RESULT) eq ""} {
  error "plain_slack: HANDOFF_RESULT is not set"
}
source [file join [file dirname [info script]] read_block.tcl]

# -----------------------------------------------------------------------------
# Worst slacks
# -----------------------------------------------------------------------------

report_parasitic_annotation
set result [open $::env(HANDOFF_RESULT) w]
foreach {side check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $result [format "%s\t%.4f" $check $slack]
  puts [format "plain_slack: worst %s %.4f" $check $slack]
  report_checks -path_delay $side -format full_clock_expanded -digits 4
}
close $result
