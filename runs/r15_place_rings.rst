====================================
r15 Ring queues, the final placement
====================================

1. Change
=========

Commits c82311a and ca25cce turn the finder's stream queues into rings with
one-hot read and write places, so a pop moves the place registers instead of
shifting every entry, keep the two oldest center entries in registers, and
register whether each side has passed the current center row. The testbench
figures did not change (load 1,024 and slice 5,117 cycles). The run took
commit e503f36, whose RTL is that of ca25cce, in a worktree of its own.

2. Result
=========

The figures are compared with run r14 below.

================================  =============  =============
Figure                            r14            r15
================================  =============  =============
Logic cells (synthesis)           42,209         42,020
Flip-flops                        6,780          6,910
Die (um)                          2,320 x 1,160  2,320 x 1,160
Utilization, floorplan            51.6%          51.9%
Utilization, global placement     54.1%          54.1%
Utilization, placed               54.4%          54.3%
clk WNS, global placement (ns)    +0.007         -0.116
clk WNS, placed (ns)              +0.006         -0.132
clk TNS, placed (ns)              0.000          -0.784
link_clk WNS, placed (ns)         +3.019         +3.025
sc_clk WNS, placed (ns)           +4.844         +5.663
Hold WNS, ideal clocks (ns)       -0.360         -0.266
================================  =============  =============

The failing endpoints by unit:

.. code-block:: text

   start unit -> end unit                 endpoints   worst_ns
   u_hit_loader -> top:row_count                 5     -0.132
   u_neighbor_finder -> u_neighbor_finder        2     -0.131
   u_hit_loader -> top:hb_wdata                  4     -0.028
   top:hit_valid -> top:row_count                2     -0.008

3. Reading
==========

The worst slack of -0.132 ns lies within the placement target of -0.37 ns,
5% of the clock period. The finder's own groups are down to two endpoints,
and the loader's row table, fed by ``hit_valid`` 3.3 ns into the cycle, is
again the worst group. The difference from r14 is of the size that placement
moves between netlists, so the loader's row-table update is the next RTL
change if routing takes the margin.

Clock trees, routing, extraction and hold with real clocks were not run.
