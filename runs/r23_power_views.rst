===============================================
r23 Feed points, static drop and hand-off views
===============================================

1. Feed points
==============

The block's supply pins are its TopMetal1 straps, 4.0 um wide, VDD and
VSS alternating 37.8 um apart. The chip's TopMetal2 grid is taken to run
east-west with straps 10.0 um wide, VDD and VSS alternating 75.6 um apart,
so that each net repeats every 151.2 um, with the first VDD strap centered
37.8 um above the block's south edge. The 65.6 um between neighbors clears
the kit's 5.0 um spacing for TopMetal2 wider than 5 um over a parallel run
of 50 um. ``scripts/power_sources.tcl`` puts a feed point wherever a chip
strap lies whole on a block strap of its own net and writes them to
``signoff/seeder.power.toml``:

.. code-block:: text

   ODB=build/seeder/4_pdn.odb openroad -exit scripts/power_sources.tcl
   power_sources: VDD 240 feed points
   power_sources: VSS 217 feed points

The script stops without writing when the assumed grid breaks a TopMetal2
rule or a block strap crosses no chip strap of its net. It was seen to stop
on a width of 1.5 um, a step of 14 um at 10 um width (4 um gap) and an offset
that puts every VSS strap off the block. ``signoff validate`` reads a copy
of ``signoff/seeder.toml`` that includes the limits and the feed points.

2. Static drop
==============

The drop was estimated on two placements, each read from a copy of
``build/seeder/5_3_detail_place.odb``: the one written at 00:41 UTC by the
flow of the scan-stitching work (commit 0193a7d, SRAM straps at a 12 um
pitch), and the one written at 02:07 UTC by the flow of commit 5b11925
(SRAM straps at 36 um).
The power comes from the typical Liberty (1.2 V, 25 C) of the cells and
SRAMs, placement parasitics, the clocks of ``func.sdc`` and OpenSTA's
default activity (0.1 at the inputs, propagated through the logic). Tie
outputs are held at zero activity, because by default the one tie cell on
the reset pins of the flops without a reset switched its whole net, which
alone gave 39.5 mV at that cell on the placement of run r13.
``analyze_power_grid`` fed each net at exactly the points of the TOML
file, with a 4 um source square at each (``-vsrc``), and the layer
resistances of the technology LEF. The session ran these commands:

.. code-block:: text

   read_sdc constraints/func.sdc
   set_wire_rc -signal ... ; estimate_parasitics -placement
   set_power_activity -pins <tie cell outputs> -activity 0
   set_pdnsim_net_voltage -net VDD -voltage 1.2
   analyze_power_grid -net VDD -vsrc VDD.vsrc -voltage_file VDD.voltage.csv

The power of the placement of 00:41 at the typical corner is given below.
That of 02:07 is 86.1 mW.

.. code-block:: text

   Group            Internal  Switching  Leakage   Total (W)
   Sequential       7.43e-02  4.47e-03   4.95e-06  7.88e-02
   Combinational    9.20e-03  2.27e-02   5.32e-06  3.19e-02
   Clock            3.83e-05  1.07e-03   2.48e-09  1.11e-03
   Macro            8.71e-03  0.00e+00   1.08e-06  8.71e-03
   Total                                           1.21e-01

The worst drop of each net is given below for the grid of ``flow/pdn.tcl``
and for the grid change of section 3, with the place of each worst drop in
um.

==========  =====  ==========================  ==========================
Placement   Net    Grid of flow/pdn.tcl        Halo-edge stacks kept
==========  =====  ==========================  ==========================
00:41       VDD    54.2 mV (4.51%) 1710, 393   21.0 mV (1.75%) 2134, 560
00:41       VSS    63.2 mV (5.27%) 1705, 768   19.8 mV (1.65%) 1373, 1002
02:07       VDD    23.8 mV (1.98%) 1835, 393   8.6 mV (0.71%) 1108, 620
02:07       VSS    42.6 mV (3.55%) 1844, 768   8.5 mV (0.71%) 1383, 699
==========  =====  ==========================  ==========================

Every worst place of the present grid lies on one of two Metal1 rails: the
rail at y = 393.12 um below ``u_link_bank[2]`` and the rail at y = 767.34
um above ``u_link_bank[1]``. These rails run the full core width, 0.14 um
outside the 20 um halo of the link banks, and pdngen reads the halo as an
obstruction, so the via stacks of the ten TopMetal1 straps over the link
column are dropped there (``pdngen -failed_via_report`` lists 20
``Obstructed`` stacks, 10 a net). The rail is then fed only from x = 1350
and x = 2181 um, about 830 um apart, under the evolution unit's read
registers. A ``-halo 0`` on the SRAM grid alone changed nothing. The grid
database of 02:31 UTC (``4_pdn.odb``) has the same 20 crossings without a
stack, on the rails at y = 771.12 and 396.90 um.

Neither the chip grid nor the activity moves the figure much. On the
placement of run r13 (23:04 UTC, 89 mW) the same rails gave 10.6 mV (VDD)
and 8.3 mV (VSS), and there a chip grid shifted by half a step gave
10.5 and 8.3 mV, an input activity of 0.2 (101 mW) 11.0 and 8.9 mV, and
the kit flow's ``setRC.tcl`` layer values 10.6 and 8.3 mV.

3. Proposed grid change
=======================

``flow/pdn.tcl`` should lift the macros' halos before its grids are defined
and restore them after ``pdngen``, so that no rail loses its stacks to a
halo edge. On copies of both placements with the grid rebuilt so, pdngen
reported no failed via, both nets stayed connected, and the drop fell to
the right-hand column above, under the specification's limit of 3% by at
least 1.25 points. pdngen then placed exactly 10 more via stacks on each
net, the SRAM grid's shapes were unchanged, and the halos were back at
20 um in the written database. The new worst places are clock gates such
as ``u_evolve_gate.u_cell``, whose unbuffered gated clock counts whole into
its own cell before the clock tree (0.25 mW in one cell), and rail stubs
west of the link column that a single strap feeds.

4. Views
========

``flow/views.tcl`` writes the views of a database in ten OpenROAD
sessions: one for the abstract LEF and the two netlists, and three for
each corner, which extract and write the SPEF and the functional SDC, write
the shift SDC, and write the timing model. Each timing model is thus
written with its corner's Liberty alone.

The rule was run on the placement above and on a rough routing of it, made
for this test alone: ``global_route`` and one detailed-routing pass on 2
threads (63 minutes), with no clock tree and router violations left. The
views and their sessions are listed below, with the wall time of each
session on the routed database at 2 threads. The whole rule took 7.4
minutes there and 1.2 minutes on the placement.

=========================  ==============================  ===========  ===========  ==============
View                       File                            Session      Time         From placement
=========================  ==============================  ===========  ===========  ==============
Abstract LEF               ``seeder.lef``                  netlist      12 s         written
Netlist                    ``seeder.v``                    netlist                   written
Netlist with supply pins   ``seeder_pg.v``                 netlist                   written
SPEF                       ``seeder_CORNER.spef``          func         55 to 64 s   not possible
SDC, functional mode       ``seeder_func_CORNER.sdc``      func                      ideal clocks
SDC, shift mode            ``seeder_shift_CORNER.sdc``     shift        30 to 38 s   ideal clocks
Timing model               ``seeder_CORNER.lib``           model        38 to 55 s   estimated
=========================  ==============================  ===========  ===========  ==============

A placed database has no wires, so it gives no SPEF, and the rule fails on
the three missing files as it must. Its SDC files carry no reference pins
for the port budgets, since the clocks are ideal before the tree, and its
timing models come from placement estimates. Only the netlists and the
abstract's pins are final there.

The three SPEF files agree but for their date line, because the kit flow's
rules file holds one RC model. The timing models differ by corner as they
must (clock to ``seed_valid`` 44.0, 31.6 and 25.1 ns at the slow, typical
and fast corners on the routed test database, whose clock port drives
about 7,000 pins without a tree). ``set_input_transition 0`` does not
remove a driving cell: with ``sg13g2_buf_1`` on ``clk`` the typical arc
was 42.2 ns with and without it, and 33.7 ns with the SDC's
``sg13g2_buf_4``. The model session therefore voids
``set_driving_cell`` while it reads the SDC, which gives 31.6 ns.

5. Not checked
==============

- ``build/seeder/final/seeder.odb`` did not exist by 02:30 UTC, so the
  views of a routed block with its clock tree were not made.
- No top read the abstract or the timing models, and no model was compared
  with flat timing of the block.
- The abstract's obstructions end at y = 1149.75 um, the top of the
  TopMetal1 straps, so the 10.25 um margin along the north die edge is open
  to the top's routing on every layer.
- The power is a pre-tree estimate with default activity, not a VCD of the
  workload. The clock tree adds power that this estimate does not hold.
- The feed points are ideal sources. The TopVia2 arrays of the chip and its
  TopMetal2 straps are not in the drop.
- The grid change was tried on a copy of the placement with its grid
  rebuilt, not by the flow's own stage 4_pdn followed by placement.
- One ``sg13g2_tiehi`` drives 4,006 pins across the die and one
  ``sg13g2_tielo`` 1,245 (nets ``_46551_`` and ``_46552_`` of the placement
  above), mostly the reset pins of flops without a reset.
