# =============================================================================
# cts_post.tcl
# Port budgets on the built tree, then timing repair
# =============================================================================

# The SDC is read again on the built tree, so that each port delay counts from
# the mean clock arrival of its domain's registers. SDC_FILE is no longer set
# at this stage, hence FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement

if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  error "cts_post: $violations placement violations"
}
source $::env(FLOW_DIR)/hooks/constraint_checks.tcl
