# =============================================================================
# views.tcl
# Abstract and pin list of the routed block
# =============================================================================

# The abstract and the pin list. The timing views come from plain OpenSTA
# sessions (checks/handoff/handoff.mk, handoff-models), one for each mode and
# corner.

source $::env(SCRIPTS_DIR)/load.tcl

set out_dir $::env(VIEWS_DIR)
set design  $::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Notch corners in database units
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch_left  [expr {round($notch_x0 * $dbu)}]
set notch_floor [expr {round($notch_y0 * $dbu)}]
set notch_right [expr {round($notch_x1 * $dbu)}]
set notch_top   [expr {round($notch_y1 * $dbu)}]
if {$notch_right != [$die xMax] || $notch_floor != [$die yMin]} {
  error "views: notch $::env(NOTCH_AREA) is not at the die's lower-right corner"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The tool covers the whole die on every used layer. Each of those
# rectangles is replaced by two that cover the L only, the band above the
# notch and the leg left of it, so that the neighbour in the notch sees no
# obstruction. SIZE stays the bounding rectangle, since the kit's technology
# LEF has no OVERLAP layer to carry an L outline.
set lef_path $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_path

set lef_file [open $lef_path]
set lines [split [read $lef_file] "\n"]
close $lef_file

set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set band [list [$die xMin] $notch_top [$die xMax] [$die yMax]]
set leg  [list [$die xMin] [$die yMin] $notch_left $notch_top]
set in_obs 0
set replaced 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach value [list $x0 $y0 $x1 $y1] expected $die_box {
      if {abs($value - $expected) > 0.5 / $dbu} {
        error "views: obstruction '[string trim $line]' is not the die, so the abstract is not the expected cover"
      }
    }
    foreach box [list $band $leg] {
      lappend kept [format "%sRECT  %s ;" $indent [join [lmap value $box {expr {$value / double($dbu)}}]]]
    }
    incr replaced
    continue
  }
  lappend kept $line
}
if {!$replaced} {
  error "views: $lef_path has no obstruction to cut back to the L"
}
set lef_file [open $lef_path w]
puts -nonewline $lef_file [join $kept "\n"]
close $lef_file
puts "views: $lef_path, obstructions over the L on $replaced layers"

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

# Name, direction, layer, centre in um and the edge of the L that the pin
# is nearest to. Edges go round from the left, and pins along each edge
# from its lower or left end, except on the notch edges, where they are
# listed from the notch corner outwards as the DMA engine's order runs.
set edges [list \
  [list left       1 [$die xMin] [$die yMin] [$die yMax]] \
  [list bottom     0 [$die yMin] [$die xMin] $notch_left] \
  [list notch_left 1 $notch_left [$die yMin] $notch_top] \
  [list notch_top  0 $notch_top $notch_left [$die xMax]] \
  [list right      1 [$die xMax] $notch_top [$die yMax]] \
  [list top        0 [$die yMax] [$die xMin] [$die xMax]]]
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set distances {}
      foreach edge $edges {
        lassign $edge side vertical fixed from to
        if {$vertical} {
          set across [expr {max(0, [$box xMin] - $fixed, $fixed - [$box xMax])}]
          set along  [expr {max(0, $from - [$box yMax], [$box yMin] - $to)}]
        } else {
          set across [expr {max(0, [$box yMin] - $fixed, $fixed - [$box yMax])}]
          set along  [expr {max(0, $from - [$box xMax], [$box xMin] - $to)}]
        }
        lappend distances [list [llength $distances] [expr {$across + $along}]]
      }
      set edge_index [lindex [lsort -integer -index 1 $distances] 0 0]
      set side [lindex $edges $edge_index 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      switch $side {
        notch_left      {set position [expr {-$y}]}
        left - right    {set position $y}
        default         {set position $x}
      }
      lappend rows [list $edge_index $position [format "%s,%s,%s,%.3f,%.3f,%s" \
        [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y $side]]
    }
  }
}
if {![llength $rows]} {
  error "views: the block has no signal pin shapes"
}
set pins [open $out_dir/${design}_pins.csv w]
puts $pins "pin,direction,layer,x_um,y_um,side"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $pins [lindex $row 2]
}
close $pins
puts "views: $out_dir/${design}_pins.csv, [llength $rows] pin shapes"
