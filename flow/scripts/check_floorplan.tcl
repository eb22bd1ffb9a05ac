# =============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# =============================================================================

set aspect_target      1.6
set notch_width_share  0.45
set notch_height_share 0.40
set start_utilization  0.48
set start_tolerance    0.02
# Taps, repair and the clock tree add utilization after this point. Past this
# ceiling the placed L leaves them too little room.
set placed_ceiling     0.58
set final_ceiling      0.70
set top_layer          M7
set scan_ports         16

set ::failures 0
proc fail {text} {
  incr ::failures
  puts "check_floorplan: FAIL $text"
}
proc pass {text} {
  puts "check_floorplan: pass $text"
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

foreach name {CHECK_PLACED_DB CHECK_START_DB NOTCH_AREA RUN_PIN_ORDER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    error "check_floorplan: $name is not set"
  }
}
foreach name {CHECK_PLACED_DB CHECK_START_DB RUN_PIN_ORDER} {
  if {![file exists $::env($name)]} {
    error "check_floorplan: $::env($name) does not exist"
  }
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START_DB)
set start [[$start_db getChip] getBlock]
read_db $::env(CHECK_PLACED_DB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.002}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

if {abs($width / $height - $aspect_target) > 0.005} {
  fail [format "aspect %.3f where %.1f is the target" [expr {$width / $height}] $aspect_target]
}
if {![near $notch_x1 $width] || ![near $notch_y0 0]
    || abs(($notch_x1 - $notch_x0) - $notch_width_share * $width) > 0.01
    || abs(($notch_y1 - $notch_y0) - $notch_height_share * $height) > 0.01} {
  fail "notch $::env(NOTCH_AREA) is not the lower-right 0.45 W by 0.4 H"
}

# The die is the L's bounding rectangle. A hard placement blockage and an
# obstruction on every routing layer cover the notch, each to within its
# layer's spacing of the notch's edges.
set notch_left [expr {round($notch_x0 * $::dbu)}]
set notch_top  [expr {round($notch_y1 * $::dbu)}]
set die_right  [$die xMax]
set reach      50

set placement_cover 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_left && [$box yMin] <= 0
      && [$box xMax] >= $die_right && [$box yMax] >= $notch_top} {
    set placement_cover 1
  }
}
set uncovered {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_left + $reach && [$box yMin] <= 0
        && [$box xMax] >= $die_right && [$box yMax] >= $notch_top - $reach} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered [$layer getName]
  }
}
if {[[$block getDieAreaPolygon] isRect] && $placement_cover && ![llength $uncovered]} {
  pass [format "die %.2f x %.2f um with the notch of %.2f x %.2f um kept out on every layer" \
    $width $height [expr {$notch_x1 - $notch_x0}] [expr {$notch_y1 - $notch_y0}]]
} else {
  if {![[$block getDieAreaPolygon] isRect]} {
    fail "die is not the L's bounding rectangle"
  }
  if {!$placement_cover} {
    fail "no hard placement blockage covers the notch"
  }
  if {[llength $uncovered]} {
    fail "no obstruction covers the notch on [join $uncovered {, }]"
  }
}
set l_area [expr {$width * $height - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]

# -----------------------------------------------------------------------------
# Utilization over the L
# -----------------------------------------------------------------------------

# Cells and macros, without taps and filler
proc fill_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set start_share  [expr {[fill_area $start] / $l_area}]
set placed_share [expr {[fill_area $block] / $l_area}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage eq "final"} {
  set placed_ceiling $final_ceiling
}
set summary [format "utilization over the L (%.0f um2): %.1f%% at the floorplan, %.1f%% %s" \
  $l_area [expr {100 * $start_share}] [expr {100 * $placed_share}] $stage]
if {abs($start_share - $start_utilization) > $start_tolerance} {
  fail "$summary; the floorplan must be within [expr {100 * $start_tolerance}] points of [expr {100 * $start_utilization}]%"
} elseif {$placed_share > $placed_ceiling} {
  fail "$summary; $stage is above [expr {100 * $placed_ceiling}]%"
} else {
  pass $summary
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

proc in_notch {box} {
  return [expr {[$box xMax] > $::notch_left && [$box yMin] < $::notch_top}]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    incr intruders
    fail "instance [$inst getName] lies in the notch"
  }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr intruders
    fail "row [$row getName] reaches into the notch"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[in_notch $box]} {
        incr intruders
        fail "a [$net getName] shape lies in the notch"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $notch_left && [$box yMax] > 0 && [$box yMin] < $notch_top && [$box xMin] >= $notch_left} {
        incr intruders
        fail "pin [$bterm getName] lies in the notch"
      }
    }
  }
}
if {!$intruders} {
  pass "nothing of the block in the notch"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

# Edge of a pin from the centre of its shape
proc pin_place {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    return [list none 0 0]
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set reach 0.1
  if {abs($y - $::height) < $reach} { return [list top $x $y] }
  if {$x < $reach} { return [list left $x $y] }
  if {abs($x - $::notch_x0) < $reach && $y <= $::notch_y1} { return [list notch_side $x $y] }
  if {abs($y - $::notch_y1) < $reach && $x >= $::notch_x0} { return [list notch_top $x $y] }
  return [list inside $x $y]
}

proc wanted_edges {name} {
  switch -glob $name {
    req_*     { return top }
    ahb_*     { return top }
    clk_*     { return top }
    rst_*     { return top }
    test_mode { return top }
    scan_*    { return top }
    hrd_*     { return left }
    run_*     { return {notch_side notch_top} }
  }
  return {}
}

set misplaced 0
set ahb_right -1.0
set request_left 1e9
set run_side {}
set run_top {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_place $bterm] edge x y
  if {$edge ni [wanted_edges $name]} {
    incr misplaced
    fail "pin $name is on edge '$edge', not [join [wanted_edges $name] { or }]"
    continue
  }
  if {[string match hrd_rsp_* $name] && $y > $notch_y1} {
    incr misplaced
    fail "pin $name is above the lower leg"
  }
  if {[string match ahb_* $name]} { set ahb_right [expr {max($ahb_right, $x)}] }
  if {[string match req_* $name]} { set request_left [expr {min($request_left, $x)}] }
  if {$edge eq "notch_side"} { lappend run_side [list $y $name] }
  if {$edge eq "notch_top"}  { lappend run_top [list $x $name] }
}
if {$ahb_right >= $request_left} {
  incr misplaced
  fail "AHB pins reach past the first request pin"
}

# Run pins follow the order file, from the notch corner outwards
set order_file [open $::env(RUN_PIN_ORDER)]
set wanted [dict create side {} top {}]
set edge ""
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^edge\s+(side|top)$} $line -> edge]} continue
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $line} {
      set bits [list [list 0 $port]]
      break
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $line} {
      lappend bits [list $index $port]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    dict lappend wanted $edge [lindex $bit 1]
  }
}
close $order_file
set side_order [lmap pin [lsort -real -decreasing -index 0 $run_side] {lindex $pin 1}]
set top_order  [lmap pin [lsort -real -index 0 $run_top] {lindex $pin 1}]
if {$side_order ne [dict get $wanted side] || $top_order ne [dict get $wanted top]} {
  incr misplaced
  fail "run pins do not follow [file tail $::env(RUN_PIN_ORDER)]"
}
if {!$misplaced} {
  pass "pins on their edges, AHB left of the requests, runs in the DMA engine's order"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master match $pattern"
    return ""
  }
  return [lindex $found 0]
}

set core [$block getCoreArea]
set macro_faults 0
proc macro_fail {text} {
  incr ::macro_faults
  fail $text
}

# A pair faces its pins into the channel between: MY on the left, R0 on the right
proc check_pair {left right} {
  if {$left eq "" || $right eq ""} return
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    macro_fail "[$left getName] ([$left getOrient]) and [$right getName] ([$right getOrient]) do not face each other"
  }
  if {[[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
    macro_fail "[$left getName] is not left of [$right getName]"
  }
}

set desc_lo [find_macro fakeram_256x128 u_desc_cache/desc_lo/*]
set desc_hi [find_macro fakeram_256x128 u_desc_cache/desc_hi/*]
check_pair $desc_lo $desc_hi
foreach inst [list $desc_lo $desc_hi] {
  if {$inst eq ""} continue
  set box [$inst getBBox]
  if {[$box yMin] < $notch_top || [$box xMin] < $notch_left} {
    macro_fail "[$inst getName] is not in the upper band above the notch"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.05} {
    macro_fail "[$inst getName] is not flush with the top edge of the core"
  }
}

set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro fakeram_256x128 u_line_store/line_bank$index/*]
}
check_pair [lindex $banks 0] [lindex $banks 1]
check_pair [lindex $banks 2] [lindex $banks 3]
set bank_top 0
foreach inst $banks {
  if {$inst eq ""} continue
  set box [$inst getBBox]
  set bank_top [expr {max($bank_top, [$box yMax])}]
  if {[um [expr {[$box yMin] - [$core yMin]}]] > 0.05} {
    macro_fail "[$inst getName] does not stand on the bottom edge of the core"
  }
  if {[$box xMax] > $notch_left} {
    macro_fail "[$inst getName] is not in the lower leg"
  }
}

set line_tag [find_macro fakeram_256x64 u_line_lookup/line_tag/*]
if {$line_tag ne ""} {
  set box [$line_tag getBBox]
  if {[$box yMin] < $bank_top || [$box xMax] > $notch_left} {
    macro_fail "[$line_tag getName] is not above the line banks"
  }
  if {[$line_tag getOrient] ni {R0 MY}} {
    macro_fail "[$line_tag getName] has orientation [$line_tag getOrient]"
  }
}
if {!$macro_faults} {
  pass "seven SRAMs in place: descriptor pair at the top, bank pairs on the bottom, tag RAM above them"
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
    if {![string match *reset_sync/* [$inst getName]]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
foreach name [lrange $plain 0 9] {
  fail "functional flop $name is not a scan flop"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is traced backwards from its scan_out port, SI to the driving QN,
# through any buffer or delay cell that repair put on the way, to its scan_in
# port. Chains 0 to 14 are clk_core's and chain 15 is clk_fabric's.

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

proc chain_from {block index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "scan_out\[$index\] is not connected"]
  }
  set net [$bterm getNet]
  set cells {}
  for {set steps 0} {$steps < 20000} {incr steps} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$index\]"} {
        return [list error "chain $index starts at port $driver"]
      }
      return [list ok [lreverse $cells]]
    }
    if {$kind eq "none"} {
      return [list error "chain $index breaks at net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        return [list error "chain $index passes [$inst getName] through [[$driver getMTerm] getName]"]
      }
      lappend cells $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} {
        return [list error "chain $index passes through [$inst getName] ($master)"]
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      return [list error "chain $index has an unconnected input at [$inst getName]"]
    }
  }
  return [list error "chain $index does not reach a port"]
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr ports
  }
}
if {$ports != $scan_ports} {
  fail "$ports scan inputs where $scan_ports chains are planned"
}

set on_chain [dict create]
set lengths {}
set chain_faults 0
for {set index 0} {$index < $scan_ports} {incr index} {
  lassign [chain_from $block $index] status cells
  if {$status ne "ok"} {
    fail $cells
    incr chain_faults
    continue
  }
  set wanted [expr {$index == $scan_ports - 1 ? "clk_fabric" : "clk_core"}]
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fail "$name is on chains [dict get $on_chain $name] and $index"
      incr chain_faults
    }
    dict set on_chain $name $index
    if {[string match {u_*reset*/*} $name]} {
      fail "reset synchronizer flop $name is on chain $index"
      incr chain_faults
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $wanted} {
      fail "$name on chain $index is clocked from '$clock', not $wanted"
      incr chain_faults
    }
  }
  set last [[lindex $cells end] getName]
  if {[string match {*_sync/*} $last] || [string match {*/stage1_reg} $last]} {
    fail "chain $index ends on synchronizer stage $last"
    incr chain_faults
  }
  lappend lengths [llength $cells]
}

set left_out {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $on_chain [$inst getName]] || [string match {u_*reset*/*} [$inst getName]]} continue
  lappend left_out [$inst getName]
}
foreach name [lrange $left_out 0 9] {
  fail "scan flop $name is on no chain"
}
if {[llength $left_out]} {
  incr chain_faults
}

if {!$chain_faults && ![llength $plain] && [llength $lengths] == $scan_ports} {
  set core_lengths [lrange $lengths 0 end-1]
  pass [format "%d chains traced from scan_out to scan_in: %d flops, clk_core chains %d to %d long, clk_fabric chain %d" \
    $scan_ports [dict size $on_chain] [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] \
    [lindex $lengths end]]
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > $top_level || ([$layer getType] eq "CUT" && [$layer getNumber] > [[[ord::get_db_tech] findLayer $top_layer] getNumber])} {
    lappend above [$layer getName]
  }
}
if {[llength $above]} {
  fail "technology has layers above $top_layer: $above"
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
set supply_pins 0
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no $net net"
    continue
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "$net pin on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
  }
}
if {![llength $above] && $::env(MAX_ROUTING_LAYER) eq $top_layer && $supply_pins} {
  pass "nothing above $top_layer in technology and settings; $supply_pins supply pins on $top_layer"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$::failures} {
  puts "check_floorplan: FAILED ($::failures)"
  exit 1
}
puts "check_floorplan: PASSED"
