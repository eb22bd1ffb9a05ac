# =============================================================================
# eco1.tcl
# ECO 1: fault-offset register on the release database
# =============================================================================

# Reads a copy of the release database, adds the cells of the fault-offset
# register and the ID revision by query on its nets, places each new cell in
# the filler nearest to the cells it connects, repairs only the new and
# changed nets, and writes 5_1_grt of the eco1 variant with the changed nets'
# wires removed. The plan is in the specification, section 13.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_in.odb 5_eco1_in.sdc
source $::env(FLOW_DIR)/scripts/eco_common.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_timing_derate -late -cell_delay [expr {300.0 / 218.0}] [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set cells_before [eco_cells $block]
set pins_before  [eco_pins $block]

global_route -start_incremental
estimate_parasitics -global_routing
puts "eco1: release database, global-route estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Queries on the release netlist
# -----------------------------------------------------------------------------

proc eco_fail {text} {
  error "eco1: $text"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name" }
  return $inst
}

proc pin_net {name pin} {
  set net [[find_inst $name] findITerm $pin]
  if {$net eq "NULL"} { eco_fail "$name has no pin $pin" }
  set net [$net getNet]
  if {$net eq "NULL"} { eco_fail "$name/$pin is not connected" }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  eco_fail "net [$net getName] has no driving cell"
}

proc driver_master {net} {
  return [[[net_driver $net] getInst] getMaster]
}

# An input port as the logic reads it, behind its input and hold buffers
proc port_signal {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { eco_fail "no port $port" }
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# The output of an existing gate of the given master whose inputs are
# exactly the given nets
proc find_gate {pattern inputs} {
  set wanted [lsort [lmap net $inputs {$net getName}]]
  foreach iterm [[lindex $inputs 0] getITerms] {
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set nets {}
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      } elseif {[$pin isInputSignal]} {
        lappend nets [[$pin getNet] getName]
      }
    }
    if {[lsort $nets] eq $wanted && $output ne "NULL"} { return $output }
  }
  eco_fail "no $pattern gate on $wanted"
}

proc reg {module name {index ""}} {
  if {$index eq ""} { return "$module/${name}_reg" }
  return [format {%s/%s\[%d\]_reg} $module $name $index]
}

# -----------------------------------------------------------------------------
# Cell creation
# -----------------------------------------------------------------------------

set eco_new     {}
set eco_anchors [dict create]

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { eco_fail "net $name exists" }
  return $net
}

# A new cell, its pins on the given nets, and an output net of its own
proc eco_cell {master name connections {output ""} {anchors {}}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { eco_fail "no cell $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { eco_fail "instance $name exists" }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "$master has no pin $pin" }
    $iterm connect $net
  }
  lappend ::eco_new $inst
  dict set ::eco_anchors $name $anchors
  if {$output eq ""} { return $inst }
  set net [eco_net "${name}_net"]
  [$inst findITerm $output] connect $net
  return $net
}

# A gate between a register's D pin and the net that fed it, which becomes
# input "pin" of the gate
proc eco_insert_at_d {register master name pin others} {
  set d [[find_inst $register] findITerm D]
  set old [$d getNet]
  $d disconnect
  set out [eco_cell $master $name [concat [list $pin $old] $others] Y]
  $d connect $out
  return $out
}

# -----------------------------------------------------------------------------
# Fabric side: address decode and the transfer state
# -----------------------------------------------------------------------------

# A word at 0x028 in an address phase that the slave takes: haddr[11:2] is
# 0x00A, and ready, hsel, hready and htrans[1] are high.
for {set bit 2} {$bit < 12} {incr bit} {
  set haddr($bit) [port_signal "ahb_haddr\[$bit\]"]
}
set ready_n  [pin_net [reg u_ahb_regs ready] QN]
set ready    [find_gate INVx* [list $ready_n]]
set taken    [find_gate AND4* [list $ready [port_signal {ahb_htrans[1]}] [port_signal ahb_hsel] [port_signal ahb_hready]]]
set high     [find_gate OR5* [list $haddr(7) $haddr(8) $haddr(9) $haddr(10) $haddr(11)]]

set other    [eco_cell OR4x1_ASAP7_75t_R   u_ahb_regs/eco1_offset_other [list A $haddr(2) B $haddr(4) C $haddr(6) D $high] Y]
set address  [eco_cell NAND3x1_ASAP7_75t_R u_ahb_regs/eco1_offset_set   [list A $taken B $haddr(3) C $haddr(5)] Y]
set offset_phase [eco_cell NOR2x1_ASAP7_75t_R u_ahb_regs/eco1_offset_phase [list A $address B $other] Y]

# The core-side target and index of FAULT_INFO, and a wait state as for
# every core-side word. The reset keeps ready high.
eco_insert_at_d [reg u_ahb_regs data_target 3] OR2x2_ASAP7_75t_R u_ahb_regs/eco1_target_core A [list B $offset_phase]
eco_insert_at_d [reg u_ahb_regs data_target 0] OR2x2_ASAP7_75t_R u_ahb_regs/eco1_target_index A [list B $offset_phase]
set rst_fabric [$block findNet rst_fabric]
if {$rst_fabric eq "NULL"} { eco_fail "no net rst_fabric" }
eco_insert_at_d [reg u_ahb_regs ready] OA31x2_ASAP7_75t_R u_ahb_regs/eco1_ready B1 \
  [list A1 $address A2 $other A3 $rst_fabric]

# data_word equal to 0x00A, from the registers' inverted outputs
for {set bit 0} {$bit < 10} {incr bit} {
  set word_n($bit) [pin_net [reg u_ahb_regs data_word $bit] QN]
}
set word_high [eco_cell AND5x1_ASAP7_75t_R u_ahb_regs/eco1_word_high \
  [list A $word_n(9) B $word_n(8) C $word_n(7) D $word_n(6) E $word_n(5)] Y]
set word_low  [eco_cell AND3x1_ASAP7_75t_R u_ahb_regs/eco1_word_low [list A $word_n(4) B $word_n(2) C $word_n(0)] Y]
set word_ones [eco_cell NOR2x1_ASAP7_75t_R u_ahb_regs/eco1_word_ones [list A $word_n(3) B $word_n(1)] Y]
set access_offset [eco_cell AND3x1_ASAP7_75t_R u_ahb_regs/eco1_word_offset [list A $word_high B $word_low C $word_ones] Y]

# -----------------------------------------------------------------------------
# ID revision 0x02
# -----------------------------------------------------------------------------

# Each read-data bit is AO32: A terms the core-side word, B1 the fabric-side
# read of words 0 to 7, B2 the word's bit by haddr[2:0]. Word 0 is the only
# one with data_word[2:0] zero there, so B2 of bit 0 loses it and B2 of bit 1
# gains it.
foreach bit {0 1} {
  set output [net_driver [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]]
  set buffer [$output getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { eco_fail "ahb_hrdata\[$bit\] has no output buffer" }
  set gate [[net_driver [[$buffer findITerm A] getNet]] getInst]
  if {![string match AO32* [[$gate getMaster] getName]]} { eco_fail "ahb_hrdata\[$bit\] is not read through AO32" }
  set read_gate($bit) $gate
}
if {[[$read_gate(0) findITerm B1] getNet] ne [[$read_gate(1) findITerm B1] getNet]} {
  eco_fail "ahb_hrdata\[0\] and \[1\] have different fabric-side read terms"
}
set word_zero_n [eco_cell NAND3x1_ASAP7_75t_R u_ahb_regs/eco1_id_word_n [list A $word_n(0) B $word_n(1) C $word_n(2)] Y]
set word_zero   [eco_cell AND3x1_ASAP7_75t_R  u_ahb_regs/eco1_id_word   [list A $word_n(0) B $word_n(1) C $word_n(2)] Y]
foreach {bit master extra} [list 0 AND2x2_ASAP7_75t_R $word_zero_n 1 OR2x2_ASAP7_75t_R $word_zero] {
  set b2 [$read_gate($bit) findITerm B2]
  set old [$b2 getNet]
  $b2 disconnect
  $b2 connect [eco_cell $master "u_ahb_regs/eco1_id_bit$bit" [list A $old B $extra] Y]
}

# -----------------------------------------------------------------------------
# Crossing: the offset flag beside the access index
# -----------------------------------------------------------------------------

set hold_index0 [reg u_cdc access_hold_index 0]
set count_index0 [reg u_cdc counter_index 0]
set flop_master [[[find_inst $hold_index0] getMaster] getName]

set hold_offset [eco_cell $flop_master [reg u_cdc access_hold_offset] [list D $access_offset] "" \
  [list [reg u_cdc access_hold_index 0] [reg u_cdc access_hold_index 1] [reg u_cdc access_hold_index 2]]]
set hold_offset_n [eco_net u_cdc/eco1_access_hold_offset_n]
[$hold_offset findITerm QN] connect $hold_offset_n
set hold_offset_q [eco_cell INVx1_ASAP7_75t_R u_cdc/eco1_access_hold_offset [list A $hold_offset_n] Y]
set counter_offset [eco_cell $flop_master [reg u_cdc counter_offset] [list D $hold_offset_q] "" \
  [list [reg u_cdc counter_index 0] [reg u_cdc counter_index 1] [reg u_cdc counter_index 2]]]
set counter_offset_n [eco_net u_cdc/eco1_counter_offset_n]
[$counter_offset findITerm QN] connect $counter_offset_n

# -----------------------------------------------------------------------------
# Counters: the offset beside the fault's code and tag
# -----------------------------------------------------------------------------

# run_offset as the port's buffer reads it. The splitter lies about 150 um
# from the counters, so each bit gets a buffer of its own beside its
# inverter, and the port's net keeps its short wire.
for {set bit 0} {$bit < 20} {incr bit} {
  set port_net [[$block findBTerm "run_offset\[$bit\]"] getNet]
  set buffer [[net_driver $port_net] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { eco_fail "run_offset\[$bit\] has no output buffer" }
  set run_offset($bit) [[$buffer findITerm A] getNet]
  set source [[net_driver $run_offset($bit)] getInst]
  if {![string match INV* [[$source getMaster] getName]]
      || [[$source findITerm A] getNet] ne [pin_net [reg u_splitter run_offset $bit] QN]} {
    eco_fail "run_offset\[$bit\] is not the inverted output of its register"
  }
  set offset_source($bit) [$source getName]
}

# The tag's reset term gives the reset for the new info bits
set tag_d [pin_net [reg u_counters info_tag 0] D]
set tag_gate [[net_driver $tag_d] getInst]
if {![string match NOR2* [[$tag_gate getMaster] getName]]} { eco_fail "info_tag\[0\] is not loaded through NOR2" }
set tag_seen_n [pin_net [reg u_counters fault_tag_seen 0] QN]
set rst_core NULL
foreach pin {A B} {
  set net [[$tag_gate findITerm $pin] getNet]
  if {$net ne $tag_seen_n} { set rst_core $net }
}
if {$rst_core eq "NULL"} { eco_fail "no reset term at info_tag\[0\]" }

set seen_anchor {}
set info_anchor {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend seen_anchor [reg u_counters fault_tag_seen $bit]
  lappend info_anchor [reg u_counters info_tag $bit]
}
for {set bit 0} {$bit < 20} {incr bit} {
  set offset_wire [eco_cell BUFx4f_ASAP7_75t_R "u_counters/eco1_offset_wire$bit" [list A $run_offset($bit)] Y \
    [list $offset_source($bit)]]
  set seen($bit) [eco_cell $flop_master [reg u_counters fault_offset_seen $bit] [list D $offset_wire] "" $seen_anchor]
  set seen_n($bit) [eco_net u_counters/eco1_offset_seen_n$bit]
  [$seen($bit) findITerm QN] connect $seen_n($bit)
}
set info_reset [eco_cell BUFx4f_ASAP7_75t_R u_counters/eco1_info_reset [list A $rst_core] Y $info_anchor]
for {set bit 0} {$bit < 20} {incr bit} {
  set info_d [eco_cell NOR2x1_ASAP7_75t_R "u_counters/eco1_info_offset_d$bit" [list A $info_reset B $seen_n($bit)] Y]
  set info($bit) [eco_cell $flop_master [reg u_counters info_offset $bit] [list D $info_d] "" $info_anchor]
  set info_n($bit) [eco_net u_counters/eco1_info_offset_n$bit]
  [$info($bit) findITerm QN] connect $info_n($bit)
}

# Read data: the offset in bits 19:0 and zero above while counter_offset is
# set. The flag's inverted output selects, through a buffer for each third
# of the word.
for {set third 0} {$third < 3} {incr third} {
  set anchors {}
  for {set bit [expr {$third * 11}]} {$bit < min(32, ($third + 1) * 11)} {incr bit} {
    lappend anchors [reg u_counters counter_rdata $bit]
  }
  set select($third) [eco_cell BUFx4f_ASAP7_75t_R "u_counters/eco1_rdata_select$third" [list A $counter_offset_n] Y $anchors]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [reg u_counters counter_rdata $bit]
  set select_n $select([expr {$bit / 11}])
  if {$bit < 20} {
    set pick [eco_cell NOR2x1_ASAP7_75t_R "u_counters/eco1_rdata_offset$bit" [list A $select_n B $info_n($bit)] Y]
    eco_insert_at_d $register AO21x1_ASAP7_75t_R "u_counters/eco1_rdata$bit" A2 [list A1 $select_n B $pick]
  } else {
    eco_insert_at_d $register AND2x2_ASAP7_75t_R "u_counters/eco1_rdata$bit" A [list B $select_n]
  }
}

set new_logic [llength $eco_new]
puts "eco1: $new_logic cells added by the plan"

# -----------------------------------------------------------------------------
# Placement in the fillers
# -----------------------------------------------------------------------------

# The fillers cover exactly the free sites, so a new cell goes where fillers
# span its width and one site on either side, nearest to the cells it
# connects. Only the fillers under it are removed, and no other cell moves.
# The free site beside it keeps its pins off its neighbours' pins, whose
# wires stay as they are.
set row_height 0
set free [dict create]
set row_of [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict set row_of $y [list [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
  set row_height [expr {[$box yMax] - $y}]
}
set filler_spans [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend filler_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Wires of the release on M1, and its vias from M1, may cross the fillers,
# since the fillers were placed after routing. A new cell there would short
# its pins to them, so their spans, with a margin, are taken out of the free
# sites. The decoder gives no patch's extent, so a patch counts as its point
# with the wider margin.
set m1_margin    60
set patch_margin 150
set blocked [dict create]
set row_ys [lsort -integer [dict keys $row_of]]
set row_base [lindex $row_ys 0]
proc rows_of {y0 y1} {
  set first [expr {max(0, int(floor(($y0 - $::row_base) / double($::row_height))))}]
  set last  [expr {min([llength $::row_ys] - 1, int(floor(($y1 - $::row_base) / double($::row_height))))}]
  return [lrange $::row_ys $first $last]
}
proc block_span {x0 y0 x1 y1 margin} {
  foreach y [rows_of [expr {min($y0, $y1) - $margin}] [expr {max($y0, $y1) + $margin}]] {
    dict lappend ::blocked $y [list [expr {min($x0, $x1) - $margin}] [expr {max($x0, $x1) + $margin}]]
  }
}
set m2_margin    40
set m2_boxes [dict create]
proc keep_m2 {x0 y0 x1 y1} {
  foreach y [rows_of [expr {$y0 - $::m2_margin}] [expr {$y1 + $::m2_margin}]] {
    dict lappend ::m2_boxes $y [list [expr {$x0 - $::m2_margin}] [expr {$y0 - $::m2_margin}] \
      [expr {$x1 + $::m2_margin}] [expr {$y1 + $::m2_margin}]]
  }
}
set decoder [odb::dbWireDecoder]
set m1_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      4 - 5 {
        set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$layer eq "M2"} {
          set from [expr {[llength $last] ? $last : $point}]
          keep_m2 [expr {min([lindex $from 0], [lindex $point 0]) - 9}] [expr {min([lindex $from 1], [lindex $point 1]) - 9}] \
            [expr {max([lindex $from 0], [lindex $point 0]) + 9}] [expr {max([lindex $from 1], [lindex $point 1]) + 9}]
        }
        if {$layer eq "M1"} {
          if {[llength $last]} {
            block_span {*}$last {*}$point $m1_margin
          } else {
            block_span {*}$point {*}$point $m1_margin
          }
          incr m1_shapes
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {[llength $last] && ($bottom eq "M1" || $bottom eq "M2")} {
          lassign $last x y
          keep_m2 [expr {$x - 30}] [expr {$y - 30}] [expr {$x + 30}] [expr {$y + 30}]
        }
        if {$bottom eq "M1" && [llength $last]} {
          block_span {*}$last {*}$last $m1_margin
          incr m1_shapes
        }
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      8 {
        if {$layer eq "M2" && [llength $last]} {
          lassign $last x y
          keep_m2 [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]
        }
        if {$layer eq "M1" && [llength $last]} {
          block_span {*}$last {*}$last $patch_margin
          incr m1_shapes
        }
      }
    }
  }
}
puts "eco1: $m1_shapes M1 wires, patches and vias of the release kept clear"

# The scan flops carry M2 inside, which must keep clear of the release's M2
# wires and via landings as well
proc master_m2 {master} {
  set boxes {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M2"} {
      lappend boxes [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc m2_clear {master x y orient} {
  set height [$master getHeight]
  if {![dict exists $::m2_boxes $y]} { return 1 }
  foreach box [master_m2 $master] {
    lassign $box bx0 by0 bx1 by1
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
    }
    set bx0 [expr {$x + $bx0}]
    set bx1 [expr {$x + $bx1}]
    set by0 [expr {$y + $by0}]
    set by1 [expr {$y + $by1}]
    foreach wire [dict get $::m2_boxes $y] {
      lassign $wire wx0 wy0 wx1 wy1
      if {$bx0 < $wx1 && $bx1 > $wx0 && $by0 < $wy1 && $by1 > $wy0} { return 0 }
    }
  }
  return 1
}

dict for {y spans} $filler_spans {
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  if {[dict exists $blocked $y]} {
    foreach cut [lsort -integer -index 0 [dict get $blocked $y]] {
      lassign $cut c0 c1
      set kept {}
      foreach run $runs {
        lassign $run x0 x1
        if {$x1 <= $c0 || $x0 >= $c1} {
          lappend kept $run
          continue
        }
        if {$x0 < $c0} { lappend kept [list $x0 $c0] }
        if {$x1 > $c1} { lappend kept [list $c1 $x1] }
      }
      set runs $kept
    }
  }
  dict set free $y $runs
  dict set filler_spans $y [lsort -integer -index 0 $spans]
}
puts "eco1: [dict size $free] rows with free sites"

set fillers_removed {}

proc eco_place {inst tx ty} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set has_m2 [llength [master_m2 $master]]
  set candidates {}
  set reach [expr {40 * $::row_height}]
  dict for {y runs} $::free {
    set dy [expr {abs($y + $::row_height / 2.0 - $ty)}]
    if {$dy > $reach} continue
    lassign [dict get $::row_of $y] origin site
    foreach run $runs {
      lassign $run x0 x1
      set x0 [expr {$x0 + $site}]
      set x1 [expr {$x1 - $site}]
      if {$x1 - $x0 < $width} continue
      set first [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
      set x [expr {min(max($tx - $width / 2.0, $x0), $x1 - $width)}]
      set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
      if {$x + $width > $x1} { set x [expr {$x - $site}] }
      if {$x < $x0} continue
      set positions [list $x]
      if {$has_m2} {
        for {set other $first} {$other + $width <= $x1} {incr other $site} { lappend positions $other }
      }
      foreach x $positions {
        lappend candidates [list [expr {abs($x + $width / 2.0 - $tx) + $dy}] $y $x]
      }
    }
  }
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost y x
    if {!$has_m2 || [m2_clear $master $x $y [lindex [dict get $::row_of $y] 2]]} {
      set best [list $y $x]
      set best_cost $cost
      break
    }
  }
  if {![llength $best]} { eco_fail "no free sites near [$inst getName]" }
  lassign $best y x

  # Free runs and fillers under the cell
  set runs {}
  foreach run [dict get $::free $y] {
    lassign $run x0 x1
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend runs $run
      continue
    }
    if {$x0 < $x} { lappend runs [list $x0 $x] }
    if {$x1 > $x + $width} { lappend runs [list [expr {$x + $width}] $x1] }
  }
  dict set ::free $y $runs
  set kept {}
  foreach span [dict get $::filler_spans $y] {
    lassign $span x0 x1 filler
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend kept $span
      continue
    }
    lappend ::fillers_removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  dict set ::filler_spans $y $kept

  $inst setOrient [lindex [dict get $::row_of $y] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Target: the centre of the anchors given, or else of the placed cells on the
# cell's nets, leaving out clock, scan enable, reset and other wide nets
set placed [dict create]
proc eco_target {inst} {
  set anchors [dict get $::eco_anchors [$inst getName]]
  set points {}
  if {[llength $anchors]} {
    foreach name $anchors { lappend points [inst_centre [find_inst $name]] }
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $::cells_before [$cell getName]] || [dict exists $::placed [$cell getName]]} {
          lappend points [inst_centre $cell]
        }
      }
    }
  }
  if {![llength $points]} { return {} }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set waiting $eco_new
set distance 0.0
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set target [eco_target $inst]
    if {![llength $target]} {
      lappend later $inst
      continue
    }
    set distance [expr {max($distance, [eco_place $inst {*}$target] / $dbu)}]
    dict set placed [$inst getName] 1
  }
  if {[llength $later] == [llength $waiting]} { eco_fail "[llength $later] cells have no placed neighbour" }
  set waiting $later
}
puts [format "eco1: %d cells placed in fillers, farthest %.1f um from its target, %d fillers removed" \
  [llength $eco_new] $distance [llength $fillers_removed]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Each new register hangs on a leaf of the clock gate that serves its
# neighbours in function, so clock gating covers it as it does them. The
# nearest leaf takes it while it has fewer sinks than the branch's average.
proc eco_clock {insts anchors} {
  set leaves [dict create]
  foreach name $anchors {
    set net [pin_net $name CLK]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    dict set leaves $net $sinks
  }
  set total [llength $insts]
  dict for {net sinks} $leaves { incr total $sinks }
  set share [expr {int(ceil($total / double([dict size $leaves])))}]
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set best NULL
    set best_distance 1e18
    dict for {net sinks} $leaves {
      if {$sinks >= $share} continue
      lassign [[net_driver $net] getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    [$inst findITerm CLK] connect $best
    dict incr leaves $best
  }
  dict for {net sinks} $leaves {
    puts "eco1: clock leaf [$net getName] has $sinks sinks"
  }
}

set hold_anchor  [list [reg u_cdc access_hold_index 0] [reg u_cdc access_hold_index 1] [reg u_cdc access_hold_index 2]]
set count_anchor [list [reg u_cdc counter_index 0] [reg u_cdc counter_index 1] [reg u_cdc counter_index 2]]
set seen_insts {}
set info_insts {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend seen_insts $seen($bit)
  lappend info_insts $info($bit)
}
eco_clock [list $hold_offset] $hold_anchor
eco_clock [list $counter_offset] $count_anchor
eco_clock $seen_insts $seen_anchor
eco_clock $info_insts $info_anchor

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The new registers of a clock branch follow the last register of that
# branch in its chain, so that shift hold stays within the branch. Where the
# link to the next register passes hold buffers, they stay on it, after the
# new registers.
set chain_inserts {}
proc chain_next {register} {
  set net [[$register findITerm QN] getNet]
  set first NULL
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$first eq "NULL"} { set first $iterm }
        return [list $iterm $first]
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} { set buffer $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {$first eq "NULL"} { set first $bterm }
      return [list $bterm $first]
    }
    if {$buffer eq "NULL"} break
    if {$first eq "NULL"} { set first $buffer }
    set net [[[$buffer getInst] findITerm Y] getNet]
  }
  eco_fail "no chain link after [$register getName]"
}

proc eco_scan {anchors insts} {
  set group [dict create]
  foreach name $anchors { dict set group $name 1 }
  set last [find_inst [lindex $anchors 0]]
  while {1} {
    lassign [chain_next $last] next link
    if {[$next getObjectType] ne "dbITerm" || ![dict exists $group [[$next getInst] getName]]} break
    set last [$next getInst]
  }
  set enable [[$last findITerm SE] getNet]
  set previous [[$last findITerm QN] getNet]
  set names {}
  foreach inst $insts {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }
  $link disconnect
  $link connect $previous
  lappend ::chain_inserts [list [$last getName] $names]
  puts "eco1: [llength $names] registers after [$last getName] in its chain"
}

eco_scan $hold_anchor  [list $hold_offset]
eco_scan $count_anchor [list $counter_offset]
eco_scan $seen_anchor  $seen_insts
eco_scan $info_anchor  $info_insts

# Chain list of the ECO's database
set chain_file [open $::env(RESULTS_DIR)/../base/scan_chains.json r]
set chains [read $chain_file]
close $chain_file
foreach insert $chain_inserts {
  lassign $insert after names
  set quoted [lmap name [concat [list $after] $names] {string cat {"} [string map {\\ \\\\} $name] {"}}]
  set key [lindex $quoted 0]
  set first [string first $key $chains]
  if {$first < 0 || [string first $key $chains [expr {$first + 1}]] >= 0} { eco_fail "$after is not once in the chain list" }
  set chains [string map [list $key [join $quoted {, }]] $chains]
}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts -nonewline $chain_file $chains
close $chain_file

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

global_connect
foreach inst $eco_new {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      eco_fail "[$inst getName]/$pin is not on $pin"
    }
  }
}

# -----------------------------------------------------------------------------
# Timing of the new and changed nets
# -----------------------------------------------------------------------------

# Repair may buffer and size only what the ECO added or rewired: every other
# cell and net is held.
set changed [dict create]
foreach name [touched_nets $block $cells_before $pins_before] { dict set changed $name 1 }
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [dict exists $pins_before [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco1: [dict size $changed] new or changed nets; $held_cells cells and $held_nets nets held"

# Edits outside a repair command leave the estimator's list of stale nets
# filled, and repair then stops with EST-0104. A placement estimate empties
# it before the new nets' global routes are estimated.
global_route -end_incremental
estimate_parasitics -placement
global_route -start_incremental
estimate_parasitics -global_routing
puts "eco1: after the edits, global-route estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins u_counters/eco1_rdata*/Y] -digits 1 -format end -group_path_count 5
report_checks -path_delay min -to [get_pins -hierarchical *offset*/D] -digits 1 -format end -group_path_count 5

# The planned cells are sized and buffered for their loads, and the new
# paths have 400 ps of setup slack, so only hold is repaired. repair_design
# would buffer changed nets across their held loads, which stops it
# (RSZ-3006). The release's own hold checks stand at 14.5 ps or more in this
# estimate, so a margin of 10 ps leaves them alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Repair cells go to the fillers nearest to where the resizer put them
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] || [dict exists $placed $name]} continue
  lappend repaired $inst
}
foreach inst $repaired {
  lassign [inst_centre $inst] x y
  eco_place $inst $x $y
  lappend eco_new $inst
}
puts "eco1: [llength $repaired] cells added by repair"

check_placement -verbose

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# The wires of every new or rewired net, and of every net on a new cell, go,
# and the rest stay for the detailed router.
set touched [touched_nets $block $cells_before $pins_before]
global_route -end_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

estimate_parasitics -global_routing
puts "eco1: after repair, global-route estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set record [open $::env(RESULTS_DIR)/eco1_record.tsv w]
puts $record "kind\tname\tmaster\tx_um\ty_um"
foreach inst $eco_new {
  lassign [$inst getLocation] x y
  puts $record [format "cell\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name $fillers_removed { puts $record "filler_removed\t$name\t\t\t" }
foreach name $touched { puts $record "net\t$name\t\t\t" }
foreach insert $chain_inserts { puts $record "chain\t[lindex $insert 0]\t[join [lindex $insert 1] { }]\t\t" }
close $record
puts "eco1: $new_logic planned cells, [llength $repaired] repair cells, [llength $fillers_removed] fillers removed, $rerouted nets to route"

orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
