Repair after the tree with scan_en free
=======================================

This run repeated run c2's tree with the repair hook in place. The flow's constraints at the time
left scan_en free, so that the shift paths would get hold repair, and bounded scan_en's own paths
by a 9 ns maximum delay. The hold repair then found 16,755 endpoints and chased the scan enable
tree's SE pins::

    [INFO RSZ-0046] Found 16755 endpoints with hold violations.
      5460 |  0 |  8769 |  0 |  +2.9% | -8530.798 | -2822444.500 | u_clock.reg_reset_q$_DFF_P_/SE

After 8,769 inserted buffers and 2.9% more area the worst hold slack had not moved, so we stopped
the run. The maximum delay had taken the setup check off those paths but left a hold requirement
that no buffer count could meet.

Fix. The flow's constraints now hold scan_en at 0 as the func mode does. The scan flops' SI pins
keep their hold checks with scan_en at 0 (the func mode's hold report lists SI endpoints), so the
shift paths still get hold repair, and the shift mode times the scan enable tree at its own 10 ns
period at sign-off. The first attempt of this kind, with scan_en free and no bound, had driven
setup repair on the same tree at 943 ps (run p2's record).
