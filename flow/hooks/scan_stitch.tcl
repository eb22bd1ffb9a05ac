# =============================================================================
# scan_stitch.tcl
# Sixteen scan chains stitched by location
# =============================================================================

# Runs after the first global placement, so that the chains follow the
# cells' rough positions and the rest of placement sees the chain wires.
# Chains 0 to 14 take the clk_core flops and chain 15 the clk_fabric flops.
# The reset synchronizers stay out of every chain, and no chain ends on a
# synchronizer stage, whose output would then reach a port.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set band_um     5.4

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

# Returns the clock port and the first clock gate on the way to it
proc scan_clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 6} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master"
    }
  }
  error "scan_stitch: no clock port within $depth cells of [$net getName]"
}

set flops [dict create clk_core {} clk_fabric {}]
set left_out {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match {u_*reset*/*} $name]} {
    lappend left_out $name
    continue
  }
  lassign [scan_clock_source [[$inst findITerm CLK] getNet]] port gate
  if {![dict exists $flops $port]} {
    error "scan_stitch: $name is clocked from port $port"
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int($y / $band_um)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $port [list $band $along $name $gate $x $y]
}

# -----------------------------------------------------------------------------
# Serpentine order by clock branch, cut into chains
# -----------------------------------------------------------------------------

# The registers behind one clock gate share a subtree, whose arrivals lie
# within a few ps of each other, while two gates' subtrees can differ by
# 100 ps. Each branch is therefore stitched whole, in a serpentine of its
# own, and the branches follow one another in the serpentine order of their
# centres. Only the joins between branches then need hold buffers.

proc scan_serpentine {entries} {
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

proc scan_by_branch {entries band_um} {
  set branches [dict create]
  foreach entry $entries {
    dict lappend branches [lindex $entry 3] $entry
  }
  set centres {}
  dict for {gate members} $branches {
    set x 0.0
    set y 0.0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 4]}]
      set y [expr {$y + [lindex $entry 5]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set band [expr {int($y / (4 * $band_um))}]
    lappend centres [list $band [expr {$band % 2 ? -$x : $x}] $gate]
  }
  set names {}
  foreach gate [scan_serpentine $centres] {
    lappend names {*}[scan_serpentine [dict get $branches $gate]]
  }
  return $names
}

proc scan_synchronizer {name} {
  return [expr {[string match {*_sync/*} $name] || [string match {*/stage1_reg} $name]}]
}

set chains {}
set core_order [scan_by_branch [dict get $flops clk_core] $band_um]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list clk_core [lrange $core_order $first $last]]
}
lappend chains [list clk_fabric [scan_by_branch [dict get $flops clk_fabric] $band_um]]

# A chain that would end on a synchronizer ends on the nearest flop before it
set ordered {}
foreach chain $chains {
  lassign $chain clock cells
  set end [expr {[llength $cells] - 1}]
  while {$end > 0 && [scan_synchronizer [lindex $cells $end]]} {
    incr end -1
  }
  if {$end == 0 && [scan_synchronizer [lindex $cells 0]]} {
    error "scan_stitch: every flop of a $clock chain is a synchronizer stage"
  }
  set tail [lindex $cells $end]
  set cells [concat [lreplace $cells $end $end] [list $tail]]
  lappend ordered [list $clock $cells]
}
set chains $ordered

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set index 0
set record {}
foreach chain $chains {
  lassign $chain clock cells
  set previous [scan_port_net $block "scan_in\[$index\]"]
  set position 0
  foreach name $cells {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous

    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $previous
    }
    incr position
  }

  # scan_out held a tie cell of its own until now
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied  [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }

  puts [format "scan_stitch: chain %2d  %-10s %5d flops" $index $clock [llength $cells]]
  lappend record [list $index $clock $cells]
  incr index
}
puts "scan_stitch: [llength $left_out] scan flops kept out of the chains: [lsort $left_out]"

# -----------------------------------------------------------------------------
# Chain list for the shift simulation
# -----------------------------------------------------------------------------

set chain_file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $chain_file "{\"chains\": \["
set separator ""
foreach entry $record {
  lassign $entry index clock cells
  set quoted {}
  foreach name $cells {
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
  }
  puts -nonewline $chain_file "$separator  {\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"cells\": \[[join $quoted {, }]\]}"
  set separator ",\n"
}
puts $chain_file "\n\]}"
close $chain_file
