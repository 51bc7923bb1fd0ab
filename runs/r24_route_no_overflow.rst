=================================================
r24 Global route without overflow, evolution chain
=================================================

1. Run
======

``make gds`` at commit 6cf398d: timing-driven placement without the
routability mode, Metal5 straps at 36 um over the SRAMs, macro halos lifted
while the grid is built, adjustments of 0.65, 0.4 and 0.10, and the RTL of
commit 92742a3 (input register in the loader, row counts copied into the
evolution unit).

================================  ===========  ===========  ===========  ===========
Figure (slow corner, derated)     placed       tree         repaired     global route
================================  ===========  ===========  ===========  ===========
clk WNS (ns)                      -1.361       -1.511       -0.939       -2.896
clk TNS (ns)                      -39.302      -51.270      -19.606      -308.423
Hold WNS, both corners (ns)       -0.429       -0.771       +0.033       -0.196
Cell area (um2)                   900,632      973,429      984,154      984,845
Utilization                       56.9%        59.6%        60.0%        60.1%
================================  ===========  ===========  ===========  ===========

2. Global route
===============

The router reached zero overflow on every layer and kept the trunk rule on
every trunk net:

.. code-block:: text

   Metal2          179267        100057           55.81%             0 /  0 /  0
   Metal4          474455        131212           27.66%             0 /  0 /  0
   Total          1803038        585560           32.48%             0 /  0 /  0
   trunk rule set again on 0 nets

With run r22 (routability mode, 142 edges over after three iterations)
this shows that the coarser Metal5 grid over the link column removed the
overflow, and the routability mode is not needed.

3. Evolution chain
==================

The worst placed path ran from the new copy of the row counts to
``next_row_onehot`` through 31 stages of two-input gates (8.1 ns with
ideal clocks). Synthesis had mapped the five-level prefix OR that finds the
lowest occupied row as a chain. Commit f64a528 writes the lowest set bit
as ``x & (~x + 1)``, which the flow's adder map builds as a prefix tree.
The bench passed 17 of 17 items, the coverage and mutant checks passed (28
of 30, 18 of 20) and the evolution unit's assertions held with Verilator's
``--assert`` in ten bench runs. Run r25 carries that RTL.

The detailed route of this run was left running to measure its time and
violations; the figures are in run r25.
