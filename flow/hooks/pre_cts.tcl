source $::env(KUDUS_RULES)/padding.tcl

# The tree runs on M5 to M7, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5

# The tree builder finds no timing path through a generated clock on a gate's output, so it
# balanced the register clock's gate with a 25-buffer delay chain (run c1). Without the generated
# clock, core_clk runs through that gate like any other clock gate. The post-tree hook reads the
# SDC again, which defines reg_clk anew.
delete_generated_clock [get_clocks reg_clk]

# CLOCK GATES AND MACROS
source $::env(KUDUS_FLOW)/clock/split_gates.tcl
source $::env(KUDUS_FLOW)/clock/detach_macro_clocks.tcl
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
