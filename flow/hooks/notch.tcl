# =============================================================================
# notch.tcl
# Keep-out over the DMA engine's notch
# =============================================================================

# The die is the L's bounding rectangle. Rows are cut back from the notch by
# the core margin, a hard placement blockage covers the notch and that margin,
# and every routing layer is obstructed over the notch itself. Each obstruction
# stands off the notch's edges by its layer's spacing, so that the run pins on
# those edges keep a legal gap to it and no wire fits between.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch_left [expr {round($notch_x0 * $dbu)}]
set notch_top  [expr {round($notch_y1 * $dbu)}]
set margin     [expr {[$core xMin] - [$die xMin]}]
set cell_right [expr {$notch_left - $margin}]
set cell_floor [expr {$notch_top + $margin}]

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cell_floor || [$box xMax] <= $cell_right} continue
  set site  [$row getSite]
  set name  [$row getName]
  set x     [lindex [$row getOrigin] 0]
  set y     [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set step  [$row getSpacing]
  set sites [expr {($cell_right - $x) / $step}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $step
  }
  incr trimmed
}

# -----------------------------------------------------------------------------
# Placement and routing keep-outs
# -----------------------------------------------------------------------------

odb::dbBlockage_create $block $cell_right [$die yMin] [$die xMax] $cell_floor

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set gap [$layer getSpacing]
  odb::dbObstruction_create $block $layer [expr {$notch_left + $gap}] [$die yMin] \
    [$die xMax] [expr {$notch_top - $gap}]
  lappend layers [$layer getName]
}
puts "notch: $trimmed rows cut back, placement blockage and obstructions on [join $layers {, }]"
