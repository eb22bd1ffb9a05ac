# =============================================================================
# pins.tcl
# Block pins placed by edge and interface
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set die     [$block getDieArea]
set width   [expr {[$die xMax] / double($dbu)}]
set height  [expr {[$die yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

# Pins reach 84 nm into the block, the shape that the pin placer draws
set ::pin_depth 0.084
set inner [expr {$::pin_depth / 2}]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Ports of a bus or a single port, least significant bit first
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "pins: no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc group_bits {block names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[bus_bits $block $name]
  }
  return $ports
}

# Spreads ports evenly from one end of an edge to the other, each on a track
# of the edge's pin layer, with the pin centres on the line at fixed
proc place_edge {ports vertical fixed from to} {
  set layer [expr {$vertical ? $::env(SIDE_PIN_LAYER) : $::env(TOP_PIN_LAYER)}]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set used [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {round((($from + $i * $step) * $dbu - $origin) / double($pitch))}]
    while {[dict exists $used $index]} {
      incr index [expr {$step < 0 ? -1 : 1}]
    }
    dict set used $index 1
    set best [expr {$origin + $index * $pitch}]
    set along [expr {$best / double($dbu)}]
    if {$vertical} {
      set location [list $fixed $along]
      set size [list $::pin_depth 0.024]
    } else {
      set location [list $along $fixed]
      set size [list 0.024 $::pin_depth]
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
  }
}

# -----------------------------------------------------------------------------
# Top edge: AHB at the left, then clocks, resets and test, then requests
# -----------------------------------------------------------------------------

set ahb [group_bits $block {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp}]
place_edge $ahb 0 [expr {$height - $inner}] 2.0 [expr {0.25 * $width}]

set control [group_bits $block {rst_fabric_n clk_fabric scan_in scan_en test_mode scan_out clk_core rst_core_n}]
place_edge $control 0 [expr {$height - $inner}] [expr {0.28 * $width}] [expr {$notch_x0 - 4.0}]

set request [group_bits $block {req_valid req_ready req_key req_va req_len req_pd req_access req_tag}]
place_edge $request 0 [expr {$height - $inner}] [expr {$notch_x0 + 2.0}] [expr {$width - 2.0}]

# -----------------------------------------------------------------------------
# Left edge: host-read return across the lower leg, request above it
# -----------------------------------------------------------------------------

set response [group_bits $block {hrd_rsp_valid hrd_rsp_ready hrd_rsp_err hrd_rsp_tag hrd_rsp_data}]
place_edge $response 1 $inner 1.0 [expr {$notch_y1 - 1.0}]

set host_request [group_bits $block {hrd_req_valid hrd_req_ready hrd_req_tag hrd_req_addr}]
place_edge $host_request 1 $inner [expr {$notch_y1 + 2.0}] [expr {$height - 4.0}]

# -----------------------------------------------------------------------------
# Notch edges: runs in the DMA engine's order
# -----------------------------------------------------------------------------

set order_file [open $::env(RUN_PIN_ORDER)]
set run_edges [dict create side {} top {}]
set edge ""
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^edge\s+(side|top)$} $line -> edge]} continue
  if {$edge eq ""} {
    error "pins: $::env(RUN_PIN_ORDER) names a pin before its edge"
  }
  dict lappend run_edges $edge {*}[bus_bits $block $line]
}
close $order_file

place_edge [dict get $run_edges side] 1 [expr {$notch_x0 - $inner}] [expr {$notch_y1 - 2.0}] [expr {$notch_y0 + 1.0}]
place_edge [dict get $run_edges top]  0 [expr {$notch_y1 + $inner}] [expr {$notch_x0 + 2.0}] [expr {$notch_x1 - 2.0}]

# -----------------------------------------------------------------------------
# Every port placed exactly once
# -----------------------------------------------------------------------------

set placed [concat $ahb $control $request $response $host_request [dict get $run_edges side] [dict get $run_edges top]]
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "pins: a port is listed in two groups"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] has no edge"
  }
}
puts "pins: [llength $placed] ports placed"
