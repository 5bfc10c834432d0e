source $::env(KUDUS_RULES)/padding.tcl
set_wire_rc -clock -layer M5
delete_generated_clock [get_clocks reg_clk]

# LEAF LEVEL AND TRUNK
set trial_dir $::env(KUDUS_FLOW)/trials/clock_tree
source $trial_dir/leaf_level.tcl
if {[info exists ::env(KUDUS_TRUNK_DEPTH)]} { source $trial_dir/trunk_tree.tcl }
global_connect

# SCAN ENABLE
source $::env(KUDUS_FLOW)/scan/port_buffers.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
