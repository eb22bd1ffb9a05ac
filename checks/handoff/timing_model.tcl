# =============================================================================
# timing_model.tcl
# Skeleton timing model of one mode and corner
# =============================================================================

foreach name {HANDOFF_OUT HANDOFF_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_model: $name is not set"
  }
}

# The SDC comes without set_driving_cell, which write_timing_model would
# count into every arc through the clock port.
source [file join [file dirname [info script]] read_block.tcl]

# write_timing_model sets the SDC's derates aside and writes one late
# clock-to-output table for each output. model_shape.py and
# model_liberty.py fit both.
write_timing_model -library_name $::env(HANDOFF_NAME) -cell_name warmouth_mtt $::env(HANDOFF_OUT)
puts "timing_model: $::env(HANDOFF_OUT)"
