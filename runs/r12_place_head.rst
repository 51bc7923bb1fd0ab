=====================================
r10 and r12 Placement of the full RTL
=====================================

1. Runs
=======

Both runs are ``make place NUM_THREADS=8`` (r12 with 6 threads) at
``SLOTS=3``, from synthesis to detailed placement. Timing is the slow corner
with the long-life derate, ideal clocks and placement parasitics, in mode
``func``.

- r10 took the RTL after commit 8a4abd4, in which the finder's deeper stream
  queues brought the workload load to 1,024 cycles.
- r12 took commit 1e9e5f9, after the fitter's seed output stage (f52e59b)
  and the two fixes of run r11, which correct how Yosys read the evolution
  unit.

The r10 netlist carried the fault found in run r11: its evolution unit never
advanced a bank read pointer, so synthesis removed part of its logic. The
r10 timing is therefore optimistic, and r12 is the placement of record.

2. Result
=========

The figures of both runs are compared below.

==============================  =============  =============
Figure                          r10            r12
==============================  =============  =============
Logic cells (synthesis)         39,929         40,058
Flip-flops                      6,632          6,632
Die (um)                        2,300 x 1,150  2,300 x 1,150
Core area (um2)                 2,567,743      2,567,743
Utilization, floorplan          not kept       51.7%
Utilization, global placement   not kept       54.3%
Utilization, placed             54.5%          54.6%
clk WNS, global placement (ns)  not kept       -0.599
clk WNS, placed (ns)            -0.293         -0.808
clk TNS, placed (ns)            -5.006         -145.571
link_clk WNS, placed (ns)       not kept       +3.012
sc_clk WNS, placed (ns)         +5.991         +5.787
Hold WNS, ideal clocks (ns)     -0.269         -0.280
==============================  =============  =============

The failing endpoints of r12, grouped by unit
(``5_3_detail_place.units.txt``):

.. code-block:: text

   start unit -> end unit                 endpoints   worst_ns
   u_neighbor_finder -> u_neighbor_finder       785     -0.808
   top:hit_valid -> top:row_count                22     -0.173
   u_link_evolution -> u_link_evolution           1     -0.012

3. Diagnosis
============

The worst path starts at the finder's ``cur_high`` register, runs through
a compare of about 14 gate levels and then through buffer trees of high
fanout into the write enables of the 14-entry stream queues
(``u_neighbor_finder.queue[37][8]``). The queues are what keep the finder at
one center hit a cycle, so the fix belongs in how their write enables are
formed, not in their depth. The ``hit_valid`` paths remain from run r09:
the input arrives 3.3 ns into the cycle and still decides the loader's row
table update.

r12 misses the placement target of -0.37 ns on ``clk``. ``link_clk`` and
``sc_clk`` have wide margins. Hold is judged only after the clock tree.

4. Not run
==========

Scan stitching, clock tree synthesis, routing, extraction and the sign-off
timing were not run. The figures above rest on ideal clocks and placement
parasitics.
