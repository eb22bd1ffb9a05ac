# =============================================================================
# eco_vt_hold.tcl
# Hold at the fast corner alone, mended by threshold swaps on the routed
# database
# =============================================================================

# The hold pass of eco_hold.tcl times both corners in one session. Sign-off
# times each corner in a session of its own, where the port budgets count
# from that corner's own mean clock arrival. In run clean10 sign-off read
# -4.5 ps at FF on req_valid to u_intake/ready_q_reg, a path that the
# two-corner session had held by more than its 10 ps margin. This step runs
# with the fast corner loaded alone (CORNERS=fast), on the extraction of
# the routed database, and slows the data cells of each path under the
# margin by one threshold flavour (SLVT to LVT to RVT) at a time. A flavour
# has the same footprint and pins, so no wire changes. It reads the copy
# 5_route_before_vt.odb that the flow keeps and writes the swaps to
# vt_swaps.txt; eco_vt_apply.tcl applies them in a session without
# parasitics and writes 5_route.odb, the input of ORFS's fill and final
# steps, which then run again. The database written from this session,
# after extract_parasitics, streamed to a GDS that lacked 9 of its M2
# wires and vias (sign-off's gds/wires item, run clean10).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_vt.odb 5_route.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Flat timing at the top level takes 4 to 6 ps of a block's hold slack
set vt_hold_margin 8.0
# A swap may leave this much setup slack at the fast corner on the cell's
# own pins, about twice what the slowest flavour adds at SS
set vt_setup_floor 200.0
set vt_rounds      20

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set vt_spef $::env(RESULTS_DIR)/5_route_vt.spef
write_spef $vt_spef
read_spef $vt_spef

puts "eco_vt_hold: fast corner alone, before"
report_worst_slack -min -digits 1

# The next slower flavour of a master, or "" for none
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match "*$from" $name]} {
      set candidate "[string range $name 0 end-[string length $from]]$to"
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        return $candidate
      }
      return ""
    }
  }
  return ""
}

set swaps 0
set swap_list {}
set stuck {}
for {set round 0} {$round < $vt_rounds} {incr round} {
  # Paths are read out before any swap, since a swap invalidates them
  set plans {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $vt_hold_margin] {
    set names {}
    foreach pin [lreverse [[$path path] pins]] {
      lappend names [get_full_name $pin]
    }
    lappend plans [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] $names]
  }
  if {[llength $plans] == 0} break
  set changed 0
  set touched {}
  foreach plan $plans {
    lassign $plan endpoint slack names
    if {[lsearch -exact $stuck $endpoint] >= 0} continue
    # The data cells of the path, from the end back, with setup room
    set done 0
    foreach name $names {
      if {[string first "/" $name] < 0} continue
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      if {[lsearch -exact $touched $inst_name] >= 0} { set done 1; break }
      set master [get_property $inst ref_name]
      if {[string match "*DFF*" $master] || [string match "*SDF*" $master] || [string match "ICG*" $master]} continue
      set slower [slower_master $master]
      if {$slower eq ""} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $vt_setup_floor} continue
      replace_cell $inst $slower
      lappend touched $inst_name
      lappend swap_list $inst_name $slower
      puts [format "eco_vt_hold: %-40s %s to %s, hold %.1f ps at %s" $inst_name $master $slower $slack $endpoint]
      incr swaps
      incr changed
      set done 1
      break
    }
    if {!$done} { lappend stuck $endpoint }
  }
  if {!$changed} break
}

puts "eco_vt_hold: $swaps cells swapped, [llength $stuck] endpoints without a swap left"
foreach endpoint $stuck {
  puts "eco_vt_hold: no swap for $endpoint"
}
puts "eco_vt_hold: fast corner alone, after"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set out [open $::env(RESULTS_DIR)/vt_swaps.txt w]
foreach {name master} $swap_list {
  puts $out "$name $master"
}
close $out
file delete $vt_spef
