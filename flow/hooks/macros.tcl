# =============================================================================
# macros.tcl
# SRAM placement along the data flow
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# Each pair faces its pins into a shared channel. The descriptor channel also
# holds the key compare, and the bank channels the hold buffers on the SRAM
# inputs (about five for each input at the fast corner). Left of the banks
# stay about 20 um of rows for the 512 capture flops of the host-read return,
# which could not be legalised after hold repair in a strip of 9.6 um.
set descriptor_channel 20.0
set bank_channel       10.0
set pair_gap            4.32
set tag_gap             8.64
set splitter_room      18.0

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# place_macro moves a macro onto the M4 track pitch in y, so that its pins
# meet the tracks. Positions are taken to that pitch first, downwards for a
# macro on the top edge and upwards for one on the bottom edge.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set ::sram_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]

proc track_below {y} {
  return [expr {floor($y / $::sram_pitch + 1e-6) * $::sram_pitch}]
}

proc track_above {y} {
  return [expr {ceil($y / $::sram_pitch - 1e-6) * $::sram_pitch}]
}

# The kit SRAM has every pin on its left edge: R0 faces the pins left, MY right.
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %-32s %-3s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Descriptor pair: upper band, top-right corner, under the request pins
# -----------------------------------------------------------------------------

set desc_lo [find_macro fakeram_256x128 u_desc_cache/desc_lo/*]
set desc_hi [find_macro fakeram_256x128 u_desc_cache/desc_hi/*]

set top [track_below [expr {$core_y1 - [macro_height $desc_hi]}]]
set hi_x [expr {$core_x1 - [macro_width $desc_hi]}]
set lo_x [expr {$hi_x - $descriptor_channel - [macro_width $desc_lo]}]
place_sram $desc_lo $lo_x $top MY
place_sram $desc_hi $hi_x $top R0

# -----------------------------------------------------------------------------
# Line banks: two pairs standing on the bottom edge of the lower leg
# -----------------------------------------------------------------------------

# From the notch leftwards: room for the splitter at the notch corner, then
# bank3 and bank2 facing each other, then bank1 and bank0.
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro fakeram_256x128 u_line_store/line_bank$index/*]
}
set bank_width [macro_width [lindex $banks 0]]
set bottom [track_above $core_y0]

# The die starts at the origin, so the core's notch edge lies one margin
# (core_x0) inside the notch.
set notch_edge [expr {$notch_x0 - $core_x0}]
set x [expr {$notch_edge - $splitter_room - $bank_width}]
place_sram [lindex $banks 3] $x $bottom R0
set x [expr {$x - $bank_channel - $bank_width}]
place_sram [lindex $banks 2] $x $bottom MY
set x [expr {$x - $pair_gap - $bank_width}]
place_sram [lindex $banks 1] $x $bottom R0
set x [expr {$x - $bank_channel - $bank_width}]
place_sram [lindex $banks 0] $x $bottom MY

if {$x < $core_x0 + 10.0} {
  error "macros: the line banks leave no room at the left edge"
}

# -----------------------------------------------------------------------------
# Tag RAM: above the first bank pair, pins towards the slot table
# -----------------------------------------------------------------------------

set line_tag [find_macro fakeram_256x64 u_line_lookup/line_tag/*]
set tag_y [track_above [expr {$bottom + [macro_height [lindex $banks 0]] + $tag_gap}]]
place_sram $line_tag $x $tag_y R0
