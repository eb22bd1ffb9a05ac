# =============================================================================
# break_chain.tcl
# Placed database with one scan chain cut short
# =============================================================================

# The SI of the tenth flop on chain 5 is moved to scan_in[0], so chain 5 now
# starts at the wrong port and its first nine flops are on no chain.
read_db $::env(CHECK_PLACED_DB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[5\]"] getNet]
for {set flops 0} {$flops < 10} {} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
$scan_input disconnect
$scan_input connect [[$block findBTerm "scan_in\[0\]"] getNet]
puts "break_chain: SI of [$inst getName] moved to scan_in\[0\]"
write_db $::env(ODB_OUT)
