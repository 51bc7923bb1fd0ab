==================================================
r21 First global route, overflow at the link column
==================================================

1. Run
======

``make gds`` at commit 4bed07c took the placement of that commit (tie cells
one per load, ``scan_en`` buffered, clock ports on Metal4) through the
clock trees and repair into global routing. Setup and hold were as the
trial of run r17 had shown:

================================  ==========  ==========  ==========
Figure (slow corner, derated)     placed      tree        repaired
================================  ==========  ==========  ==========
clk WNS (ns)                      -0.300      -0.521      -0.101
clk TNS (ns)                      -3.905      -14.836     -0.195
Hold WNS, both corners (ns)       -0.341      -0.657      +0.044
Cell area (um2)                   872,129     940,238     949,639
Utilization                       56.7%       59.3%       59.7%
================================  ==========  ==========  ==========

Setup repair again left 396 buffers in runs of four or more, which were
removed before the second pass (``buffer chains: 396 buffers``).

2. Global route
===============

The global router did not converge. After 50 congestion iterations it
disabled the trunk rule of one clock net and started again, twice:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1__leaf_clk
   [INFO GRT-0102] Start extra iteration 1/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk_regs

The run was stopped after 30 minutes. Probes of three congestion
iterations each on the same database located the overflow:

=====================================  =========  =========  =========
Probe (adjustments M2 / M3 / upper)    M4         M5         Total
=====================================  =========  =========  =========
0.65 / 0.5 / 0.15, clocks on M4-M5     625        219        1,042
0.65 / 0.5 / 0.15, clocks free         409        194        819
0.65 / 0.3 / 0.10, clocks on M4-M5     383        108        723
=====================================  =========  =========  =========

Nearly all of it lies between y = 400 and 720 um and x = 1,400 and
2,100 um, around ``u_link_bank[1]``, the 60 um gap and ``u_link_bank[2]``,
and most at the column's west face and east end. The nets named in the
report are the evolution unit's and the link read registers'
(``lb_rd_data``, ``u_link_evolution``); the pass-through bus is not among
them. The evolution unit reads the banks of channel A and of channel B in
the same cycle, so its wiring runs round both ends of the back-to-back pair,
where Metal2 to Metal4 are free only beside the macros. The clock layer rule
adds to the overflow but does not cause it.

3. Fix
======

The next run (r22) places with the routability mode of the global placer,
which inflates cells in congested bins, crosses the SRAMs with Metal5
straps at 36 um instead of 12 um (each supply band still has a strap of its
net) so that signals can cross the banks on Metal5, and lowers the global
route adjustments to 0.4 on Metal3 and 0.10 above.

The trunk rule is set again on every trunk net after global routing, since
the router drops it where it disables it.
