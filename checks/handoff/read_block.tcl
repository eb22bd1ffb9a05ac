# =============================================================================
# read_block.tcl
# The routed block in plain OpenSTA
# =============================================================================

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "[file tail [info script]]: $name is not set"
  }
}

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
