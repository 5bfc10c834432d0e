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
