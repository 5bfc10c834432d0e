Repair after the tree with scan_en at 0
=======================================

With scan_en held at 0 in the flow's constraints, run c2's tree was built again and repaired. Setup
repair closed the func mode at the slow corner with placement parasitics::

       final |  5 |  264 |  13 |  1 |  19 |  +0.0% |  0.066 | -1841.6 |  0.0 |  0 | u_place.u_planner.iterator_remain

Hold repair then found 16,435 endpoints below zero and stopped at the buffer limit::

    [INFO RSZ-0046] Found 16435 endpoints with hold violations.
            0 |  0 |      0 |  0 |  +0.0% | -262.160 | -270277.219 | u_csr.csr_rdata[19]$_SDFFE_PP0P_/SI
        final |  0 |  16288 |  0 |  +5.3% | -250.311 | -110613.266 | u_csr.csr_rdata[19]$_SDFFE_PP0P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Cause. The worst endpoints are the scan inputs of CSR registers fed by core registers of the same
chain. The chains are stitched by location across both clocks, and reg_clk reaches its registers up
to 189 ps after core_clk reaches the neighbouring core registers (run c2), so every crossing in a
chain starts with a hold miss of that size. The rest of the 16,000 endpoints are the spread of about
200 ps inside core_clk between the memories and the gated registers.

Next. Both causes lie in the tree and the chain order, not in the RTL: a tree that balances the
register clock's gate and the other clock gates against the plain registers, and chains stitched
within one clock each, or with a lockup latch where a chain crosses from core_clk to reg_clk.

Not run: routing. The stage's database was not written, because the step failed.
