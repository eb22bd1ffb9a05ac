# =============================================================================
# scan_swap.tcl
# Plain flops swapped for the kit's scan flops
# =============================================================================

# scan_replace fails on this kit, so each DFFHQNxN is rebuilt as SDFHxN of the
# same flavour under the same name. SDFH has only QN, as DFFHQN. SE goes to
# scan_en now, and SI takes the flop's own D until the chains are stitched, so
# both positions of the scan mux give the functional value and no tie cell is
# added. The reset synchronizer flops (DFFASRHQN) are not touched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives no net"
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFL* $master]} {
    error "scan_swap: [$inst getName] is a falling-edge flop ($master)"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name     [$inst getName]
  set data     [[$inst findITerm D] getNet]
  set clock    [[$inst findITerm CLK] getNet]
  set output   [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setLocation {*}$location
  $scan setPlacementStatus $status

  [$scan findITerm D]   connect $data
  [$scan findITerm SI]  connect $data
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  puts [format "scan_swap: %6d %s" $count $master]
}
puts "scan_swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped"
