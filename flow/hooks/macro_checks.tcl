# =============================================================================
# macro_checks.tcl
# Fails the flow on an illegal SRAM placement
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core  [$block getCoreArea]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch_left [expr {round($notch_x0 * $dbu)}]
set notch_top  [expr {round($notch_y1 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name has orientation [$inst getOrient]; its pins must face left or right"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMax] > $notch_left && [$box yMin] < $notch_top} {
    lappend problems "$name reaches into the notch"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}

if {[llength $macros] != 7} {
  lappend problems "[llength $macros] SRAMs found, 7 expected"
}
foreach problem $problems {
  puts "macro_checks: $problem"
}
if {[llength $problems]} {
  error "macro_checks: [llength $problems] problems"
}
puts "macro_checks: [llength $macros] SRAMs legal"
