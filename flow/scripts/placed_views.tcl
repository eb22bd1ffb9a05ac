# =============================================================================
# placed_views.tcl
# Netlist and DEF of the placed design
# =============================================================================

read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)
write_def $::env(PLACED_DEF)
