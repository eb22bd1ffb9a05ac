# =============================================================================
# timing_model.tcl
# Skeleton timing model of one mode and corner
# =============================================================================

foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT HANDOFF_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_model: $name is not set"
  }
}

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design warmouth_mtt
read_spef $::env(HANDOFF_SPEF)

# The SDC comes without set_driving_cell, which write_timing_model would
# count into every arc through the clock port.
read_sdc $::env(HANDOFF_SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# write_timing_model sets the SDC's derates aside and writes one late
# clock-to-output table for each output. model_liberty.py fits both.
write_timing_model -library_name $::env(HANDOFF_NAME) -cell_name warmouth_mtt $::env(HANDOFF_OUT)
puts "timing_model: $::env(HANDOFF_OUT)"
