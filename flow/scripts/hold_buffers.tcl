# =============================================================================
# hold_buffers.tcl
# Hold buffers of a database counted by class
# =============================================================================

# Reads HOLD_DB and writes HOLD_OUT (class, count). A hold buffer is an
# instance that repair_timing named hold*. Its chain is followed through
# other buffers to the loads and back to the source: a chain that reaches
# an SRAM pin is an SRAM input, one that ends on a scan input is a scan
# link, one that starts at an input port is an input port, and the rest run
# from flop to flop.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Pins at the end of a buffer chain
proc chain_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      lappend loads {*}[chain_loads $load]
    } elseif {[[$load getMaster] isBlock]} {
      lappend loads sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads scan
    } else {
      lappend loads cell
    }
  }
  return $loads
}

# Source of a buffer chain: port, or the first cell that is no buffer
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {![is_buffer $driver]} {
      return cell
    }
    set inst $driver
  }
}

set counts [dict create sram_input 0 scan_link 0 input_port 0 flop_to_flop 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] && ![string match */hold* [$inst getName]]} continue
  if {![is_buffer $inst]} {
    error "hold_buffers: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  incr total
  set loads [chain_loads $inst]
  if {"sram" in $loads} {
    dict incr counts sram_input
  } elseif {[llength $loads] && [llength [lsearch -all -inline -not -exact $loads scan]] == 0} {
    dict incr counts scan_link
  } elseif {[chain_source $inst] eq "port"} {
    dict incr counts input_port
  } else {
    dict incr counts flop_to_flop
  }
}
if {!$total} {
  error "hold_buffers: no hold buffer in $::env(HOLD_DB)"
}

set out [open $::env(HOLD_OUT) w]
puts $out "class,count"
dict for {class count} $counts {
  puts $out "$class,$count"
}
puts $out "total,$total"
close $out
puts "hold_buffers: $total hold buffers, [join [dict values $counts] /] (SRAM input, scan link, input port, flop to flop)"
