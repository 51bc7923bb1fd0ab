========================================
r13 Finder compare flags one cycle early
========================================

1. Cause and fix
================

Run r12 missed the placement target on ``clk`` by 0.44 ns, with 785 failing
endpoints inside the neighbor finder. The worst path began at the center
register ``cur_high``, ran through about 14 levels of pad compare and then
through buffer trees of high fanout into the write enables of the stream
queues and side windows. Commits 60fcbc3 and c003d5f keep four compare
flags of every window entry and side-queue head in registers, computed a
cycle ahead against both the current center and the next one, and keep the
center's pad bounds in registers, so the late control signals only select.
The testbench figures did not change (load 1,024 and slice 5,117 cycles).

2. Result
=========

``make place`` at commit c003d5f, the stages from synthesis on, compared
with r12:

================================  =============  =============
Figure                            r12            r13
================================  =============  =============
Logic cells (synthesis)           40,058         41,658
Die (um)                          2,300 x 1,150  2,320 x 1,160
Core area (um2)                   2,567,743      2,616,530
Utilization, global placement     54.3%          53.9%
clk WNS, global placement (ns)    -0.599         -0.515
clk WNS, placed (ns)              -0.808         -0.538
clk TNS, placed (ns)              -145.571       -21.046
Failing endpoints, placed         808            248
link_clk WNS, placed (ns)         +3.012         +3.008
Hold WNS, ideal clocks (ns)       -0.280         -0.449
================================  =============  =============

The failing endpoints by unit:

.. code-block:: text

   start unit -> end unit                 endpoints   worst_ns
   u_neighbor_finder -> u_neighbor_finder       242     -0.538
   top:hit_valid -> top:row_count                 6     -0.048

The worst path now starts at the finder's ``target`` register and ends on
``left_zero``, about 30 levels with three buffer stages. The target of
-0.37 ns is still missed. Hold is judged only after the clock tree.
