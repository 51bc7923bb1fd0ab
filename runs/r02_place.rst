=============================================
r02 Placement of the seeder at commit 1b01931
=============================================

1. Run
======

``make place`` took the RTL of commit 1b01931 at ``SLOTS=4`` through
synthesis, floorplan, scan replacement, power grid, global placement,
repair and detailed placement in 7.7 minutes on 8 threads. Timing is the
slow corner (``slow_1p08V_125C``) with the long-life derate (late cells
x1.113, nets x1.05), ideal clocks and placement parasitics, in mode
``func``.

2. Floorplan
============

The die was sized from the synthesized cells, with each flip-flop counted
at its scan twin, and the macros at 52% utilization.

========================  =================
Item                      Value
========================  =================
Logic cells (synthesis)   34,409
Cell area, floorplan      622,918 um2
Macro area                611,148 um2
Die                       2,220 x 1,110 um
Core area                 2,394,834 um2
Utilization, start        51.5%
Utilization, global       53.7%
Utilization, placed       53.9%
========================  =================

Timing-driven global placement added 7.7% of cell area in buffers and
sizing, which is most of the rise from 51.5% to 53.7%.

3. Timing
=========

The stage reports (``build/seeder/reports/5_*.metrics``) give the figures
below.

==================  ========  ========  =========  ==========
Stage               clk WNS   TNS       link_clk   sc_clk
==================  ========  ========  =========  ==========
Global placement    -0.622    -9.738    +3.152     +5.292
Repair              -0.622    -17.012   +2.935     +5.292
Detailed placement  -0.686    -21.915   +2.861     +5.288
==================  ========  ========  =========  ==========

The failing paths after detailed placement, grouped by the units at their
ends (``5_3_detail_place.units.txt``), are listed below. Names starting
with ``top:`` are registers named after the parent's net, because they
drive a unit's output.

=====================================  =========  ========
Start unit to end unit                 Endpoints  Worst ns
=====================================  =========  ========
u_chain_fitter to u_chain_fitter       5          -0.686
row_count (hit loader) to evolution    12         -0.443
u_neighbor_finder to itself            86         -0.376
hit_valid port to row_count            27         -0.236
u_neighbor_finder to find_wr_data      3          -0.098
u_hit_loader to row_count              16         -0.076
seed_ready port to u_chain_fitter      5          -0.059
=====================================  =========  ========

The worst path ends on ``u_chain_fitter.product[36]`` from
``u_shared_multiplier``. The evolution path runs from the loader's row table
through a chain of about 40 gates to ``u_link_evolution.rows_later[31]``,
a ripple over the 32 rows. ``hit_valid`` has 3.3 ns outside the block and
then decides the row table update combinationally, and ``seed_ready`` does
the same in the fitter. These are for the RTL owners: a registered input
stage, a parallel prefix over the rows and a shorter multiplier stage would
each remove one group. No RTL was changed here.

4. Legalization
===============

Detailed placement moved the 129 ``raw_out`` port buffers up to 119.5 um,
out of the east pass-through region, because legalization keeps cells that
are not members out of a region.

.. code-block:: text

   (119.52, 'output15402', 'sg13g2_buf_1', [2219640, 539700], [2100960, 540540])

Run r03 adds the port buffers to their stage's region.

5. Not checked
==============

Hold (-0.323 ns) is with ideal clocks and mostly at the SRAM inputs, and is
left to the clock tree stage. No global route was run, so there is no
overflow or DRC figure.
