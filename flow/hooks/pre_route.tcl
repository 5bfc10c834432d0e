source $::env(KUDUS_RULES)/padding.tcl
source $::env(KUDUS_RULES)/clock_routing.tcl

# Timing exception for the flow's own repair only, never read by sign-off. The flow times both
# corners in one session, where reg_clk takes the SS delay up to its divider at FF as well, so a
# path from core_clk into reg_clk shows a hold miss at FF that is not there. Hold repair after
# global routing chased such misses that no buffer could mend (run c8, stopped at -29.7 ps after
# 3,700 buffers), while sign-off, one corner a session, times them as they are. Paths within
# reg_clk and from the register ports see the same error at both ends and stay in the repair.
if {[llength [get_clocks -quiet reg_clk]]} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}
