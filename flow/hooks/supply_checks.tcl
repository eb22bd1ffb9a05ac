# =============================================================================
# supply_checks.tcl
# Fails the flow on an unconnected supply
# =============================================================================

# ::supply_grid_options is -floorplanning right after the grid is built, when
# only the macros, taps and endcaps are in their final places.
if {![info exists ::supply_grid_options]} {
  set ::supply_grid_options {}
}

set block [ord::get_db_block]

# Every supply pin of every instance sits on a supply net of its kind
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        puts "supply_checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open} {
  error "supply_checks: $open supply pins unconnected"
}

# Each supply net has block pins and reaches every instance through the grid
foreach net {VDD VSS} {
  if {![llength [[$block findNet $net] getBTerms]]} {
    error "supply_checks: $net has no block pin"
  }
  check_power_grid -net $net {*}$::supply_grid_options
}
puts "supply_checks: VDD and VSS connected"
