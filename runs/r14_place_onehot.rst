=====================================
r14 One-hot fill levels in the finder
=====================================

1. Cause and fix
================

After run r13, 242 endpoints inside the neighbor finder still failed, the
worst from the ``target`` register into ``left_zero`` (-0.538 ns), and a
second group from the queue fill counters into the queue sources. Both
started with a counter compared against constants or against a row number,
followed by wide fanout. Commit 9a05e4c keeps the queue fill levels and the
target row as one-hot registers, forms ``left_zero`` from per-row zero and
one tests, and registers the loader's armed-and-ready state used on the
first accepted hit. The testbench figures did not change (load 1,024 and
slice 5,117 cycles).

2. Result
=========

``make place`` at commit 9a05e4c, in a worktree of its own, compared with
r13:

================================  =============  =============
Figure                            r13            r14
================================  =============  =============
Logic cells (synthesis)           41,658         42,209
Flip-flops                        6,711          6,780
Die (um)                          2,320 x 1,160  2,320 x 1,160
Utilization, floorplan            51.3%          51.6%
Utilization, global placement     53.9%          54.1%
Utilization, placed               54.2%          54.4%
clk WNS, global placement (ns)    -0.515         +0.007
clk WNS, placed (ns)              -0.538         +0.006
clk TNS, placed (ns)              -21.046        0.000
link_clk WNS, placed (ns)         +3.008         +3.019
sc_clk WNS, placed (ns)           +5.810         +4.844
Hold WNS, ideal clocks (ns)       -0.449         -0.360
================================  =============  =============

No setup endpoint fails after detailed placement at the slow corner with
the long-life derate, scan flops, clock gates and uncertainty in, against
the placement target of -0.37 ns. The margin is small: global routing
usually reads about 0.6 ns worse on this kit and extraction better again,
so the clock tree and routing stages will decide.

3. Not run
==========

Hold with real clocks, the clock trees, routing and extraction were not
run. Hold at the fast corner is repaired after the clock tree.
