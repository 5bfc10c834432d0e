# The flow skips its own repair after the tree (SKIP_CTS_REPAIR_TIMING), because the SDC
# must be read again with propagated clocks for the port budgets to count from the tree.
set ::clock_tree_built 1
read_sdc $::env(KUDUS_SDC)
source $::env(KUDUS_RULES)/clock_routing.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
