======================================================
r22 Routability placement and a coarser SRAM grid
======================================================

1. Runs
=======

Run r22 placed the netlist of run r21 with the global placer's routability
mode, Metal5 straps at 36 um over the SRAMs and global route adjustments of
0.65, 0.4 and 0.10 (commit 5b11925). A second run at commit 92742a3 (input
register in the loader, row counts copied into the evolution unit) used the
same settings.

=====================================  ============  ============  ============
Figure (slow corner, derated)          r21           r22           r22 settings,
                                                                   RTL 92742a3
=====================================  ============  ============  ============
clk WNS, placed (ns)                   -0.300        -1.184        -2.623
clk TNS, placed (ns)                   -3.905        -25.336       -147.400
clk WNS after the tree (ns)            -0.521        -1.261        -3.101
clk WNS after repair (ns)              -0.101        -0.540        not run
Global route overflow, 3 iterations    723           142           not run
=====================================  ============  ============  ============

The overflow figures come from probes of three congestion iterations with
adjustments of 0.65, 0.3 and 0.10 and clocks on Metal4 and Metal5. In r22
the rest lay over ``u_link_bank[1]`` next to its pin field
(x = 1,600 to 1,800 um, y = 600 to 800 um), 38 edges on Metal2 and 97 on
Metal4. With 50 iterations the router still did not reach zero and was
stopped after 18.

2. Reading
==========

Routability mode inflates cells in the bins that it finds congested and
pushes the timing-driven placement aside: the neighbor finder's own paths
went from -0.2 ns to -2.6 ns. The overflow fell fivefold, but it is not
known how much of that came from the coarser Metal5 grid, which frees
Metal5 over the link column, and how much from the placer.

3. Fix
======

The next run places without routability mode and keeps the Metal5 grid at
36 um. Global routing stops after 20 congestion iterations with the
overflow left (``-allow_congestion``), and the detailed router resolves the
pin-field overflow. The global route's final congestion report is kept
with the run.
