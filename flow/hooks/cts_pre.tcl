# =============================================================================
# cts_pre.tcl
# Clock wires on M5 and SRAM clock pins held off the tree
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 (M5 is 19). The tree builder sizes its buffers on this.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of the registers that feed them and cost thousands of hold
# buffers. Their clock pins leave the net here and join a register leaf of
# the same root in cts_post.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
