=========================
Seeder integration notes
=========================

1 Design
========

The seeder is one flat hardened block on IHP SG13G2 with top module
``seeder``. In run r38 it holds 61,976 placed standard cells, fill aside,
and nine of the kit's SRAM macros. It routes on Metal1 to TopMetal1 and
leaves TopMetal2 to the chip. Its function, ports and registers are defined
in the Seeder specification and the Seeder interface. These notes give what
the chip needs to place, supply, clock and time the block, and how each
hand-off view is made and read.

Every figure names the run that made it. The views and the figures of
these notes come from run r38, the build of release 1.1, and from run r38b,
which ran the sign-off, the own checks and the views again on the same
build with an empty pending list. The sign-off command ends in
``SIGNOFF PASS`` there, and every own check of the project passes. The
block is not signed off, because the finder's rate miss on slices whose
neighbor rows hold their hits at unlike pads stands in the pending list
(Seeder specification, section 4.2). Setup at the slow corner, with the long-life derate, is met by
+0.108 ns.

The tables of sections 2, 3 and 4 are generated from the final database by
``make integration-tables RUN=rNN``, and each says so in its first line.

Since run r59 every release carries 732 antenna diodes at the SRAM pins
(Seeder specification, section 12.2), so that release 1.1 holds 62,698
placed standard cells, fill aside, release 1.2 62,847 and release 1.3
56,066 (runs r59 and r59c). The diodes join no port net. The tables of
these notes were not generated again from those runs' databases.

Release 1.2 adds the drop flag as a functional ECO that keeps release 1.1's
pins, outline, placement, clock trees and trunks (Seeder specification,
section 15). Its views are written from its own final database into
``build/seeder-eco1/final/views``, with the same file names, pins and
supplies. The tables of these notes are those of release 1.1, and the
Seeder release 1.2 note gives release 1.2's figures where they differ.

Release 1.3 recovers area and power from release 1.2 by an ECO that shares
tie cells, resizes clock-tree leaf and SRAM clock buffers and the tree
builder's dummy loads, removes data
buffers and hold delay cells and downsizes cells where the margins allow,
and sizes up a few cells on its last setup misses (Seeder specification,
section 16). Its views are written from its own final database into
``build/seeder-eco2/final/views`` with the same file names. The following
change against release 1.2: the timing models and SDC of each corner, the
clock arrivals in them and so each clock's insertion delay and port skew,
the power, the SPEF, the netlists (the cell list, the masters of the
resized tree cells and the nets of the changed cells) and the GDS inside
the outline, where the joined trunks carry short Metal5 extensions and
jogs to the moved pins and the leaf nets of the resized dummy loads are
routed again. The following do not change: the ports, pins and
pin order, the outline, the abstract's pin shapes, obstructions and
antenna gate areas, because every port buffer keeps its cell and place,
the supply pins and straps, the clock-tree topology, the places of every
tree cell and the trunk layers and rule, the scan chains and the
``scan_en`` and ``test_mode`` buffer trees. The Seeder release 1.3 note
gives the figures of release 1.3, with each clock's insertion delay and
port skew before and after.


2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the lower left corner of the
die, and its pins lie on the west, east and south edges.

.. include:: generated/outline.rst

2.2 Pins
--------

Every signal pin is a rectangle that touches the die edge, so the chip
reaches it from outside the outline. The pins on the west and east edges
are on Metal3, those on the south edge on Metal2, and the three clock ports
on Metal4, so that each clock root climbs no lower layer to its first
buffer.

.. include:: generated/pins.rst


3 Supplies
==========

3.1 Supply pins
---------------

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow
corner, 1.32 V at the fast one), with ground ``VSS``. Its supply pins are
its TopMetal1 straps, which run north-south over the core with ``VDD`` and
``VSS`` alternating 37.8 um apart.

.. include:: generated/supplies.rst

3.2 Chip grid
-------------

The block's static drop was judged with the chip's TopMetal2 grid that is
assumed below. A chip strap drops onto every block strap of its own net that
it crosses, through a TopVia2 array over the whole 4.0 x 10.0 um crossing.

=================================  ========================================
Chip TopMetal2 grid                Value
=================================  ========================================
Direction                          east-west, over the whole block
Strap width                        10.0 um
Straps                             ``VDD`` and ``VSS`` alternating
Center to center                   75.6 um (each net every 151.2 um)
First ``VDD`` center               37.8 um above the block's south die edge
Feed points (run r38)              240 on ``VDD``, 217 on ``VSS``
=================================  ========================================

The feed points are listed in ``signoff/seeder.power.toml``, which
``make power-sources`` generates with ``scripts/power_sources.tcl`` from the
TopMetal1 straps of the floorplan. A point stands wherever the whole width of
a chip strap lies on a block strap of its net. A chip with another grid must
generate the feed points again and judge the drop again.

3.3 TopMetal2 rule over the block
---------------------------------

The block draws nothing on TopMetal2, so every TopMetal2 shape over the
outline is the chip's. The kit's rule TM2.bR applies to the chip's straps
there: two TopMetal2 lines must stand at least 5.0 um apart where one of them
is wider than 5.0 um and they run side by side for more than 50 um. The
straps of section 3.2 are 10.0 um wide and run side by side over the whole
block, so the rule binds them, and their gap of 65.6 um meets it. The
technology LEF's minimum width and spacing of TopMetal2 are 2.0 um each.

3.4 Power and static drop
-------------------------

The figures below come from the sign-off of run r38b, on the testbench's
workload run at the typical corner in the functional mode. The activity
comes from a simulation without cell delays, so glitch power is left out.

========================  ==========
Power, run r38b           mW
========================  ==========
Total                     48.62
Internal                  40.37
Switching                 8.23
Leakage                   0.015
Clock network             17.46
SRAMs                     12.51
========================  ==========

The static drop of run r38b is given below, with ideal supplies at the feed
points of section 3.2. The specification's limit is 3% on each rail. The
chip's own drop down to its TopMetal2 straps adds to these figures.

=======  ======  =====  ===============================
Rail     Drop    mV     Worst instance
=======  ======  =====  ===============================
``VDD``  0.093%  1.112  ``wire30363``
``VSS``  0.052%  0.620  ``clkload264``
=======  ======  =====  ===============================


4 Clocks
========

The block has three clocks, asynchronous to each other, each with its own
tree from its port. Their periods and uncertainties are given in the Seeder
specification, section 13. The arrival at a register is taken midway between
its early and late arrival, and the port registers are those that capture
from an input port or launch to an output port of the clock's interface
(``hit_*`` and ``seed_*`` on ``clk``, ``raw_*`` on ``link_clk``, ``sc_*``
on ``sc_clk``). The mean over the port registers is the insertion delay that
the port budgets of section 6 count from, and the skew is the spread of
their arrivals. The tables below give both at the slow and fast corners.

.. include:: generated/clocks_slow.rst

.. include:: generated/clocks_fast.rst

A chip that balances its tree to the block should aim at the mean of the
port registers. The minimum and maximum clock tree paths of the timing
models are OpenSTA's, derated as in section 8.2, and need not equal the sink
range above.


5 Resets, scan and test mode
============================

Each domain's reset (``rst_n``, ``link_rst_n``, ``sc_rst_n``) is asserted
asynchronously and released through a two-flop synchronizer in its own
clock. A reset must be held low for at least 100 ns for ``rst_n`` and
``sc_rst_n`` and for four ``link_clk`` cycles for ``link_rst_n``. The
reasons and the behavior of each reset are given in the Seeder interface,
section 7.

In operation ``scan_en`` and ``test_mode`` must be held low. For test,
``test_mode`` bypasses the reset synchronizers and opens the clock gates,
and ``scan_en`` shifts every flop at up to 20 MHz on all three clocks (Seeder
interface, section 9). The block has ten chains, each from ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes clocks. Their lengths in run r38 are
given below, from the flow's chain file.

=========  ============  ========
Chains     Clock         Flops
=========  ============  ========
0 to 7     ``clk``       862 or 863 each, 6,900 in all
8          ``link_clk``  260
9          ``sc_clk``    84
=========  ============  ========

In release 1.2 the three flag flops join chains 0, 2 and 3, which then hold
863 flops, and chain 1 keeps 862, 6,903 in all (run r39).


6 Port budgets
==============

The port budgets are the specification's limits, given in the Seeder
specification, section 14.5. Every input is assumed driven by
``sg13g2_buf_4`` and every output loaded with 20 fF. A budget counts from
the mean clock arrival at the port registers (section 4), not from the clock
port, so the chip must add that insertion delay to its own clock arrival at
the block's clock port. For example, the chip has 4.0 ns for a
``seed_data`` output, counted back from the next ``clk`` edge as it arrives
at the block's port registers, which is 1.872 ns after the edge at the
block's ``clk`` port at the slow corner (run r38).

The SDC views write each budget as a plain ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin`` on the clock pin of the port
register that lies nearest the mean at that corner, which is how sign-off
reads the budgets.


7 Keep-outs
===========

The abstract obstructs Metal1 to TopMetal1 over the whole outline, apart
from the pin shapes themselves. The chip must not route or place anything on
those layers within the outline. TopMetal2 is the chip's over the whole
block, for its supply grid and its own wires, under the rule of section 3.3.
The pins stand on the die edge, with the block's own wires inside the
outline, so the chip joins each pin from outside.


8 Views
=======

8.1 Files
---------

``make views`` writes the hand-off views of the final database into the
views folder of the build (``final/views``) and checks them, and
``make signoff`` runs it after the project's own checks. Each view is made
in an OpenROAD session of its own. The views are given below.

====================================  ==================================================  ========================================
File                                  Made                                                Left out
====================================  ==================================================  ========================================
``seeder.gds``                        the final layout with the kit's cells and the SRAM  nothing
                                      layouts merged (``make gds``), copied
``seeder.lef``                        OpenROAD's ``write_abstract_lef``, with the         the block's own wire on each pin's net,
                                      obstructions and antenna figures written by         obstructions on cut layers
                                      ``scripts/abstract_lef.py``
``seeder.v``, ``seeder_pg.v``         ``write_verilog``, without and with supply pins     nothing
``seeder_CORNER.spef``                one extraction with the kit flow's rules, with the  separate RC corners, since the rules
                                      corner's wire capacitance scale (1.12 slow, 1.0     hold one model
                                      typical, 0.88 fast) in its ``*C_UNIT``
``seeder_CORNER.lib``                 OpenSTA's ``write_timing_model`` of the functional  clock uncertainty, port drivers,
                                      mode, moved to the derated arcs (section 8.2)       internal register paths, the shift mode
``seeder_MODE_CORNER.sdc``            OpenSTA's ``write_sdc`` after reading               nothing
                                      ``constraints/MODE.sdc`` with the corner's SPEF
``reports/timing_*.txt``              ``make timing-report``, the worst paths of each     the typical corner
                                      clock and interface with the derates printed
``reports/seeder_clock_trunks.txt``   ``make check-trunks``, every trunk net with its     nothing
                                      segments, layers and widths
====================================  ==================================================  ========================================

The abstract from OpenROAD stopped each obstruction at the last shape of its
layer, 12.7 um short of the north edge, laid it over the pins and gave the
pins no antenna figures. ``scripts/abstract_lef.py`` therefore writes each
layer's obstruction as the outline less the pin shapes on that layer, and
gives each pin the gate area of the cell inputs and the diffusion area of
the drivers and antenna diodes on its net, from the kit's LEFs. In run r38,
223 input pins carry a gate area and 293 pins a diffusion area. The block's
own wire between a pin and its cells is not counted. The script fails where
a supply pin lies off TopMetal1, a signal pin misses the die edge, any layer
is left uncovered or any shape is on TopMetal2.

8.2 Timing models
-----------------

Each model is written at one corner, in a session with only that corner's
Liberty and SPEF, because with several corners loaded the fast model gets
the slow corner's delays. The constraints are those of ``constraints/func.sdc``
with the drivers, port delays and clock uncertainty taken out, since the
drive of the clock port would count into every arc and the chip applies its
own uncertainty.

OpenSTA's ``write_timing_model`` ignores ``set_timing_derate``. The block was
closed with late cell delays derated by 1.113 at the slow corner and 1.05
elsewhere, net delays by 1.05 and early delays by 0.95 (Seeder specification,
section 13), so every arc of the written model is timed again from zero port
delays against its clock, with and without the corner's derates, and the
model's value is moved by the difference. A setup or hold constraint moves
by the slack lost, a clock-to-output table by the arrival gained, and the
load slope of an output table takes the cell derate. The slow and typical
models give the late arrival at each output. The fast model gives the early
arrival, so that hold at the chip sees the block's outputs as early as they
can come. The minimum and maximum clock tree paths move by the change of
the earliest and latest register arrival. In run r38 the slow model's setup
of a falling ``hit_valid`` rose from 0.654 ns to 0.941 ns, and the rising
clock-to-output of ``hit_ready`` at the smallest load from 2.842 ns to
3.152 ns. The models' supplies are ``pg_pin`` entries on the corner's
voltage.

The chip must not derate the block's arcs again. With OpenSTA this is
``set_timing_derate -cell_delay 1.0`` on the block's instance, early and
late, after the chip's own derates.

8.3 Reading the views
---------------------

The commands below load each view as the load-back check of ``make views``
(``scripts/check_views.sh``) does. A view fails the check where a command
stops, where a warning or error is printed, or where a driver with a load
is left without parasitics.

==================================  ================================================================
View                                Commands
==================================  ================================================================
Abstract                            ``read_lef`` of the technology LEF, then of ``seeder.lef``
Timing model                        ``read_liberty seeder_CORNER.lib`` (library ``seeder_CORNER``,
                                    cell ``seeder``)
Netlist                             the kit's cell and SRAM LEF and Liberty of one corner,
                                    ``read_verilog seeder.v``, ``link_design seeder``
Netlist with supplies               the kit's cell and SRAM LEFs alone, ``read_verilog seeder_pg.v``,
                                    ``link_design seeder``, because the kit's Liberty gives fill and
                                    antenna cells no supply pins
Parasitics                          ``read_spef seeder_CORNER.spef`` on the linked netlist
Constraints                         ``read_sdc seeder_MODE_CORNER.sdc`` after the SPEF of its corner
Layout                              KLayout, top cell ``seeder``, with the SRAM cells inside
==================================  ================================================================

The views of runs r38 and r38b loaded back without a warning or error, and the SPEF
left no driver with a load unannotated. The 536 drivers without a load
(unread inputs, unused SRAM outputs and the tree builder's dummy loads) have
no wire. The worst slacks of the netlist, SPEF and SDC views, clock
uncertainty included, are given below. They equal the figures of the
sign-off of run r38b to the picosecond.

=======  ========  =============  ============
Mode     Corner    Setup (ns)     Hold (ns)
=======  ========  =============  ============
func     slow      +0.108         +0.119
func     typical   +1.545         +0.109
func     fast      +2.093         +0.047
shift    slow      +35.016        +0.102
shift    typical   +37.023        +0.098
shift    fast      +37.908        +0.040
=======  ========  =============  ============
