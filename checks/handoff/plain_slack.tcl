# =============================================================================
# plain_slack.tcl
# Worst slacks of the hand-off views in plain OpenSTA
# =============================================================================

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "plain_slack: $name is not set"
  }
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design warmouth_mtt
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Recovery, removal and clock gating checks count, as at sign-off.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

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
