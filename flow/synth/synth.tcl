# =============================================================================
# synth.tcl
# Yosys synthesis of warmouth_mtt
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top     $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# -----------------------------------------------------------------------------
# Elaborated design
# -----------------------------------------------------------------------------

read_checkpoint $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Each wrapper instance becomes one kit ICG under the wrapper's own name, so
# the gate is never rebuilt from its behavioural latch and AND. The frontend
# gives every instance its own module (mtt_clock_gate$PATH), hence chtype.
set wrappers [llength [tee -q -s result.string select -list t:mtt_clock_gate*]]
chtype -set mtt_clock_gate t:mtt_clock_gate*
techmap -map $::env(CLOCK_GATE_MAP) t:mtt_clock_gate
hierarchy -top $top
if {[llength [tee -q -s result.string select -list t:mtt_clock_gate*]] != 0} {
  error "clock gate wrappers left after mapping"
}
puts "Clock gate wrappers mapped to ICG: $wrappers"

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Every module keeps its level, so cells carry their unit's path and the
# macros keep the names u_*/NAME/macro.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy $top

# Two SRAMs with the same inputs must never be merged into one
setattr -set keep 1 t:fakeram_*

synth -top $top -hieropt -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $results/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $results/mem.json

chformal -remove
delete t:\$print

# -----------------------------------------------------------------------------
# Register names
# -----------------------------------------------------------------------------

splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)

# Flops come from the primary flavour's sequential library alone.
set primary [lindex [regsub -all {VT} $::env(ASAP7_USE_VT) ""] 0]
set sequential [lsearch -inline -glob $::env(LIB_FILES) "*SEQ_${primary}VT_SS*"]
if {$sequential eq ""} {
  error "no SS sequential library for $primary in LIB_FILES"
}
dfflibmap -liberty $sequential {*}$lib_dont_use_args
opt

setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $results/1_2_yosys.v
