source $::env(KUDUS_RULES)/padding.tcl

# The tree runs on M5 to M7, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5

# Without the generated clock, core_clk runs through the divider gate like any other clock gate,
# so that the sizing below sees one clock. The post-tree hook reads the SDC again, which defines
# reg_clk anew.
delete_generated_clock [get_clocks reg_clk]

# LEAF LEVEL AND TRUNK
# The tree is built here, by structure (specification, Clock tree for release 1.1): a leaf driver
# for every group of registers and every macro clock pin, then a binary trunk of equal depth above
# them. Every leaf and trunk net is left out of the tree builder, which therefore builds nothing
# and warns CTS-0083.
source $::env(KUDUS_FLOW)/clock/leaf_level.tcl
source $::env(KUDUS_FLOW)/clock/trunk_tree.tcl
global_connect

# SCAN ENABLE
# The flow's constraints hold scan_en at 0, so placement repair left its net unbuffered (run c8:
# 378 fF on the port, 5.5 ns slew at the clock gates' SE pins). The hold is lifted for one
# round of slew and load repair only, because setup and hold repair on that tree chased an
# input budget that only the shift mode sets (runs c1 and c3).
source $::env(KUDUS_FLOW)/scan/port_buffers.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect
source $::env(KUDUS_FLOW)/clock/channel_buffers.tcl
source $::env(KUDUS_RULES)/clock_routing.tcl
source $::env(KUDUS_RULES)/padding.tcl
estimate_parasitics -placement
detailed_placement
global_connect
set_propagated_clock [all_clocks]
