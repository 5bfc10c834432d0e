First pass to GDS
=================

This run took the placement of run c6 (commit 466572f, unchanged RTL and flow up to placement)
through the tree of run c7 with the channel fix, global routing, detailed routing, fill and GDS,
and then ran the whole sign-off and the project's own checks on the result.

Clock tree
----------

The two tree buffers that c7 had left in the task-macro channels now sit at the channel mouths
(flow/clock/channel_buffers.tcl). The balance passes inserted 4,177 BUFx2 cells, and the tree
stayed within 35 ps at SS before routing. After global routing no leaf was late any more: hold
before repair started at -30.3 ps (TNS -6,064 ps) where c7 started at -121.3 ps.

Repair after global routing
---------------------------

The flow's own repair after global routing stalled twice. First it chased hold misses into the
reg_clk registers, which only the flow sees, because it times both corners in one session and
gives reg_clk the SS latency up to its divider at FF as well. It added 3,700 buffers without
moving them. Hold into reg_clk is now left out of the flow's repair (flow/hooks/pre_route.tcl,
with the reason), and sign-off times it one corner at a time. Then it stalled again at -14.0 ps
on one scan input, adding a buffer a pass with TNS fixed at -120.6 ps. The repair after global
routing is now our own hook (flow/hooks/post_global_route.tcl), with the number of buffers it may
add bounded. A bound of 3% of the instances was reached after 2,930 hold buffers with TNS still at
-120.6 ps, and the flow's RSZ-0060 error then stopped the step. The hook now catches that error
and the bound is 1.5%, which took TNS below -500 ps on the earlier try.
