# =============================================================================
# func.sdc
# Functional mode constraints of warmouth_mtt
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core   -period 1176 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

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

# Functional mode uses the reset synchronizers, which test_mode bypasses only
# for scan.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# -----------------------------------------------------------------------------
# clk_core interfaces
# -----------------------------------------------------------------------------

# request
set_input_delay  {*}$core -max 590 [get_ports {req_valid req_key[*] req_va[*] req_len[*] req_pd[*] req_access[*] req_tag[*]}]
set_input_delay  {*}$core -min 0   [get_ports {req_valid req_key[*] req_va[*] req_len[*] req_pd[*] req_access[*] req_tag[*]}]
set_output_delay {*}$core -max 590 [get_ports req_ready]
set_output_delay {*}$core -min 0   [get_ports req_ready]

# runs
set_input_delay  {*}$core -max 530 [get_ports run_ready]
set_input_delay  {*}$core -min 0   [get_ports run_ready]
set_output_delay {*}$core -max 530 [get_ports {run_valid run_addr[*] run_len[*] run_offset[*] run_tag[*] run_access[*] run_fault[*] run_pages[*] run_first run_last}]
set_output_delay {*}$core -min 0   [get_ports {run_valid run_addr[*] run_len[*] run_offset[*] run_tag[*] run_access[*] run_fault[*] run_pages[*] run_first run_last}]

# host-read request
set_input_delay  {*}$core -max 470 [get_ports hrd_req_ready]
set_input_delay  {*}$core -min 0   [get_ports hrd_req_ready]
set_output_delay {*}$core -max 470 [get_ports {hrd_req_valid hrd_req_addr[*] hrd_req_tag[*]}]
set_output_delay {*}$core -min 0   [get_ports {hrd_req_valid hrd_req_addr[*] hrd_req_tag[*]}]

# host-read return
set_input_delay  {*}$core -max 640 [get_ports {hrd_rsp_valid hrd_rsp_tag[*] hrd_rsp_data[*] hrd_rsp_err}]
set_input_delay  {*}$core -min 0   [get_ports {hrd_rsp_valid hrd_rsp_tag[*] hrd_rsp_data[*] hrd_rsp_err}]
set_output_delay {*}$core -max 640 [get_ports hrd_rsp_ready]
set_output_delay {*}$core -min 0   [get_ports hrd_rsp_ready]

# scan chains 0 to 14
set_input_delay  {*}$core -max 588 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 588 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# -----------------------------------------------------------------------------
# clk_fabric interfaces
# -----------------------------------------------------------------------------

# AHB-Lite
set_input_delay  {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# scan chain 15 holds the clk_fabric flops
set_input_delay  {*}$fabric -max 1250 [get_ports scan_in[15]]
set_input_delay  {*}$fabric -min 0    [get_ports scan_in[15]]
set_output_delay {*}$fabric -max 1250 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0    [get_ports scan_out[15]]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# These inputs change with no relation to either clock. A delay of zero from
# the edge tells check_setup that they are constrained, and the bounds below
# hold their paths.
set_input_delay {*}$core 0 [get_ports {rst_core_n rst_fabric_n test_mode scan_en}]

# The resets are asserted asynchronously and released through two-stage
# synchronizers, so a path from them is bounded to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# The synchronizers take a reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# scan_en is static in functional mode and settles for many cycles before a
# capture, so its paths to the scan muxes and clock gates get one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_en]
# Being static, scan_en needs no hold check.
set_false_path -hold -from [get_ports scan_en]

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# -----------------------------------------------------------------------------

# The clocks are asynchronous. A crossing ends in a two-stage synchronizer or
# in a register that a synchronized handshake enables, so it is bounded to one
# core period, in either direction.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The synchronizer takes the crossing at any time, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The same bound from clk_fabric to clk_core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# and no hold check on that side either.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
