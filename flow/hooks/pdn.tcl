# =============================================================================
# pdn.tcl
# Power grid on M1 to M7
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set notch_y1 [lindex $::env(NOTCH_AREA) 3]

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072  -pitch 5.4  -offset 0.3

# The M7 straps are the block's supply pins. The top level feeds each rail at
# one point in every 40 um tile, so VDD is centred on x = 10 + 40k and VSS on
# 30 + 40k, each 10 um inside its tile whether the tiles start at 0 or 20 um.
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {20.0 - $m7_width}] \
  -pitch 40.0 -offset [expr {10.0 - $core_x0}] -starts_with POWER

# The last VDD strap falls at x = 210 and the next one outside the die, so
# the partial column of tiles at the right edge gets a VDD strap of its own.
# Without it the descriptor SRAMs there read the largest drop at SS.
set core_x1 [expr {[$core xMax] / double($dbu)}]
set edge_vdd_x [expr {$core_x1 - 3.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 40.0 -nets VDD \
  -offset [expr {$edge_vdd_x - $core_x0}] -number_of_straps 1

# M6 straps every 10.8 um over the whole core, and a second set between them
# over the upper band only. The lower leg keeps half the M6 straps, which
# leaves tracks for the host-read return bus.

set m6_pitch  10.8
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

set upper_offset [expr {$m6_offset + $m6_pitch / 2}]
while {$core_y0 + $upper_offset < $notch_y1} {
  set upper_offset [expr {$upper_offset + $m6_pitch}]
}
set upper_straps [expr {int(($core_y1 - $core_y0 - $upper_offset) / $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $upper_offset -number_of_straps $upper_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart by default and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# The SRAM supply pins run across each macro on M4. The core's M5 straps pass
# over the macros and drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
