# =============================================================================
# eco_common.tcl
# Snapshots and legalization shared by the ECO steps
# =============================================================================

# Timing names escape a slash inside a name, but no brackets
proc sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terminals]
  }
  return $pins
}

# Unchanged cells are locked while the new, moved and resized ones are
# legalized, so that few routed nets need new wires.
proc legalize_new {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or which reach a cell that was added, moved or
# resized
proc touched_nets {block cells_before pins_before} {
  set cells_after [eco_cells $block]
  set pins_after  [eco_pins $block]
  set touched [dict create]
  dict for {name terminals} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terminals} {
      dict set touched $name 1
    }
  }
  dict for {name placement} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $placement} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}
