source $::env(KUDUS_FLOW)/clock/attach_macro_clocks.tcl
source $::env(KUDUS_FLOW)/clock/channel_buffers.tcl
source $::env(KUDUS_RULES)/clock_routing.tcl
source $::env(KUDUS_RULES)/padding.tcl
# insert_buffer refuses parasitics older than the edits above (EST-0104)
estimate_parasitics -placement
set ::leaf_prefix leaf_far
source $::env(KUDUS_FLOW)/clock/leaf_buffers.tcl
detailed_placement
global_connect

# BALANCE
# reg_clk is still undefined here, so its registers are timed as core_clk through the divider gate
set_propagated_clock [all_clocks]
source $::env(KUDUS_FLOW)/clock/prepare_balance.tcl
source $::env(KUDUS_FLOW)/clock/balance_groups.tcl
detailed_placement
source $::env(KUDUS_FLOW)/clock/balance_groups.tcl
detailed_placement
global_connect

# SCAN ORDER BY CLOCK LEAF
source $::env(KUDUS_FLOW)/scan/reorder_scan.tcl

# The flow skips its own repair after the tree (SKIP_CTS_REPAIR_TIMING), because the SDC
# must be read again once the tree is built, so that the port budgets count from the
# propagated clock arrivals. OpenSTA cannot replace those delays, so the SDC is read once.
set ::clock_tree_built 1
read_sdc $::env(KUDUS_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
