# The flow skips its own repair after the tree (SKIP_CTS_REPAIR_TIMING), because the SDC
# must be read again once the tree is built, so that the port budgets count from the
# propagated clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(KUDUS_SDC)
source $::env(KUDUS_RULES)/clock_routing.tcl
source $::env(KUDUS_RULES)/padding.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
