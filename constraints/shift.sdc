# =============================================================================
# shift.sdc
# Scan shift mode constraints of warmouth_mtt
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clock ports carry the one 100 MHz tester clock, so the two clocks are
# timed as synchronous. Every chain stays within one of them.
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are characterised at typical only, so their arcs carry 10%
# each way in place of the 5% of the kit cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift: the resets come straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# -----------------------------------------------------------------------------
# clk_core ports
# -----------------------------------------------------------------------------

# Every port except the clocks and the clk_fabric group below, as the tester
# drives and strobes them: 2 ns of the 10 ns shift cycle outside
set core_inputs  [get_ports {req_* run_ready hrd_req_ready hrd_rsp_* rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} -filter "direction == input"]
set core_outputs [get_ports {req_* run_* hrd_req_* hrd_rsp_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} -filter "direction == output"]

set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# -----------------------------------------------------------------------------
# clk_fabric ports
# -----------------------------------------------------------------------------

# scan chain 15 holds the clk_fabric flops
set fabric_inputs  [get_ports {ahb_* rst_fabric_n scan_in[15]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[15]} -filter "direction == output"]

set_input_delay  {*}$fabric -max 2000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# With test_mode high the reset pins reach every register past the
# synchronizers. The tester holds both inactive for the whole shift sequence,
# so shift is timed with them at 1.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# -----------------------------------------------------------------------------
# Paths between clk_core and clk_fabric
# -----------------------------------------------------------------------------

# While shifting, every flop takes its scan input and each chain stays within
# one clock, so no path between the two clocks is captured. These paths keep
# the functional bound of one core period and lose the hold check, which
# would otherwise measure the difference between the two trees at a data pin
# that is not selected.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# No hold check from clk_core to clk_fabric while shifting
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The same bound from clk_fabric to clk_core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# and no hold check on that side either while shifting
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
