===================
Seeder release 1.3
===================

1 Release
=========

Release 1.3 of the seeder block is release 1.2 with tie cells shared,
clock-tree leaf and SRAM clock buffers and the tree builder's dummy loads
resized in place, data buffers and hold delay cells removed and cells
downsized, made as an ECO on release 1.2's final database (Seeder
specification, section 16). Its function, bench and design file are
release 1.2's. Every release carries an antenna diode at each SRAM input
that a cell drives and at each cell input that an SRAM output drives
(Seeder specification, section 12.2). Release 1.3 is the commit that
carries this note. Releases 1.1 and 1.2 come from run r59, ``make
signoff`` at 12 threads at commit cb0d55b, and release 1.3 from run r59c,
which built release 1.3's undo and sizing-up stage again on run r59's
route at commit 2a1c90a and ran its sign-off, own checks and views. The
release commit changes only records and documents since then. The
sign-off command ends in the lines below.

.. code-block:: text

   SIGNOFF PASS seeder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seeder-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN seeder-eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Release 1.3 is not signed off. It places 56,066 standard cells against its
target of 56,000, since the 732 diodes at the SRAM pins are among them,
and the finder misses its rate on slices whose neighbor rows hold their
hits at unlike pads, in every release. Both stand in the pending list
(section 5). Every other target of release 1.3 is met, with 46.99 mW of
power against 47.3 mW, and every own check of the project and ``make
views`` pass on each release's database. Release 1.3 is the release
handed to chip integration, with these misses. No view is listed for the
rebuilt check, and the block has no hardened sub-block or planted fault.

2 Build
=======

Run r59 ran at twelve threads. Its global route, with the diodes, came
from an earlier make of the same sources in the same build folder, and
release 1.3's steps ran beside a build of the earlier commit at three
threads until 07:28. The steps are given below with their wall times.

==============================================  ==============
Steps of runs r59 and r59c                      Wall time
==============================================  ==============
release 1.1, trunk route to GDS                 03:04 to 04:38
release 1.2, ECO and GDS                        04:38 to 05:08
step 1, ties, and its timing in both modes      05:08 to 05:14
step 1b, tree, both sessions, timing            05:14 to 05:32
step 2, buffers, checks and timing              05:32 to 05:46
step 3, downsizing, checks and timing           05:46 to 06:02
first route, fill, extraction                   06:02 to 06:45
undo rounds, sizing up, GDS (run r59c)          14:57 to 15:54
sign-off beside own checks and views (r59c)     15:54 to 16:37
==============================================  ==============

The sign-offs, own checks and views of releases 1.1 and 1.2 ran in the
background beside the next release's steps and ended at 06:31 (run record
r59, "Antenna diodes at the SRAM pins"). The census of release 1.2's clock
tree is run r49 (run record r49, "Clock-tree census of release 1.2"), and
the tree step is described in run records r50 to r53.

3 The change
============

The counts of the recovery are given below against run r57, which had no
diodes at the SRAM pins.

=============================================  ==========  ==========
Figure                                         Run r59c    Run r57
=============================================  ==========  ==========
tie cells removed                              3,956       3,956
clock-tree leaves resized                      143         139
SRAM clock buffers resized                     3           8
dummy loads resized                            123         120
data buffers and hold delay cells removed      2,930       2,918
other cells resized                            1,228       1,239
changes put back after routing, round 1        362         392
changes put back after routing, round 2        42          28
changes put back after routing, round 3        0           0
tree cells put back                            0           0
cells sized up on the last setup misses        3           2
start cells moved                              0           0
antenna diodes added                           105         107
nets routed again for the changes              6,967       6,951
=============================================  ==========  ==========

Of the 143 leaves, 114 took ``sg13g2_buf_8``, 13 ``sg13g2_buf_4`` and 16
``sg13g2_buf_2``, and the three SRAM clock buffers ``sg13g2_buf_8``. Of
the dummy loads, 69 went from ``sg13g2_buf_16`` to ``sg13g2_buf_2``, 8 to
``sg13g2_buf_4`` and 9 to ``sg13g2_buf_8``, and 36 from ``sg13g2_buf_8``
to ``sg13g2_buf_2`` and 1 to ``sg13g2_buf_4``. The ``scan_en`` and
``test_mode`` trees keep their cells, the port buffers their cells and
places, every tree cell its place, input net and sinks, and every SRAM
diode its place. The trunks keep their layers and rule, with short Metal5
extensions and jogs to the moved pins of the resized cells on trunks.

4 Figures
=========

The figures of release 1.3 are given below against the targets of the
recovery and the specification's limits, from run r59c and from run r57,
which had no diodes at the SRAM pins. Release 1.2's figures are those of
run r59.

======================================================  ==========================  ==========================  ==========================  ===============
Figure                                                  Target or limit             Release 1.3, run r59c       Release 1.3, run r57        Release 1.2
======================================================  ==========================  ==========================  ==========================  ===============
Power on the workload, typical corner                   at most 47.3 mW             46.99 mW                    46.99 mW                    48.79 mW
Standard-cell area                                      at most 960,000 um2         938,397 um2                 934,207 um2                 1,011,829 um2
Synthesized cells, buffers and ties aside               at most 48,000              42,892                      42,892                      42,892
Placed standard cells, fill aside                       at most 56,000              56,066 (open)               55,360                      62,847
``clk`` setup, slow corner, derated                     at least +0.100 ns          +0.105 ns                   +0.123 ns                   +0.126 ns
Hold and removal, every corner and mode                 at least +0.030 ns          +0.033 ns (shift, fast)     +0.044 ns (shift, fast)     +0.027 ns
Testbench on RTL and netlists                           all pass                    17 of 17, 24 of 24          the same                    the same
Coverage of lines / branches                            90% / 90%                   97.98% / 98.16%             the same                    the same
Mutants caught, all / control                           85% / 70%                   29 of 30 / 19 of 20         the same                    the same
Equivalence with release 1.2's netlist, RTL, structure  pass                        pass                        pass                        pass
Held to release 1.2 (frozen)                            pass                        pass, 8 of 8                pass, 8 of 8                pass
Data transition, SRAM input closest to its limit        0.595 ns, slow corner       0.564 ns                    not recorded                0.528 ns
Capacitance, fanout                                     no violation                pass                        pass                        pass
Clock port skew, slow corner                            at most 0.5 ns              0.301 ns                    0.279 ns                    0.321 ns
Register clock transition, typical corner               at most 150 ps              85.5 ps                     99.3 ps                     34.2 ps
Clock transitions, trunks                               as release 1.2              pass                        pass                        pass
Routing                                                 clean                       pass                        pass                        pass
LVS, parasitics                                         clean                       pass                        pass                        pass
Antennas, sign-off check                                none                        0                           0                           0
Antennas, own check on the GDS                          at most 200, 220 stands     201.7, stands               not run                     201.7, stands
Static IR drop                                          at most 3% per rail         0.072%                      0.088%                      0.077%
DRC (main rules)                                        clean                       pass                        pass                        pass
Own checks                                              pass                        pass                        pass                        pass
Hand-off views                                          every view loads back       21 of 21                    21 of 21                    21 of 21
======================================================  ==========================  ==========================  ==========================  ===============

Each clock's insertion delay, the rise arrival at its register clock
pins on late paths at the slow corner, and the sign-off's port skew at
the slow corner are given below for release 1.2 (runs r49 and r48) and
release 1.3 (run r53), both without the diodes at the SRAM pins.

============  ======================  ======================  ==============  ==============
Clock         Insertion, 1.2          Insertion, 1.3          Port skew, 1.2  Port skew, 1.3
============  ======================  ======================  ==============  ==============
``clk``       1.906 to 2.233 ns       1.900 to 2.253 ns       0.113 ns        0.091 ns
``link_clk``  1.400 to 1.710 ns       1.376 to 1.706 ns       0.265 ns        0.279 ns
``sc_clk``    0.526 to 0.549 ns       0.513 to 0.533 ns       0.011 ns        0.010 ns
============  ======================  ======================  ==============  ==============

The clock group draws 16.17 mW against 17.63 mW in release 1.2 (run r53,
and 16.15 mW in run r59c). The
saving by step and by tree level is given below, from the sign-off's
power table with the tree census of each release (runs r49 and r53).

==================================  ============  ============
Tree level                          Release 1.2   Release 1.3
==================================  ============  ============
root                                0.139 mW      0.139 mW
trunk                               6.009 mW      5.905 mW
split                               0.032 mW      0.029 mW
clock gate                          0.021 mW      0.021 mW
leaf                                10.033 mW     9.473 mW
SRAM clock buffer                   0.196 mW      0.117 mW
dummy load, buffers                 1.140 mW      0.426 mW
dummy load, inverters               0.060 mW      0.060 mW
total                               17.629 mW     16.171 mW
==================================  ============  ============

The tree saves 1.46 mW, the dummy loads 0.71 mW of it, and the other
steps together save 0.32 mW (48.77 mW less 1.46 mW is 47.31 mW, against
46.99 mW).

5 Passed and open
=================

Release 1.3 passes every check of its configuration but one goal, and
every own check, in run r59c. The items below are open, so release 1.3 is
not signed off.

=====================================  ==============================================================
Item                                   Cause and what follows
=====================================  ==============================================================
Placed cells                           56,066 standard cells against the recovery's target of 56,000.
                                       The 732 diodes at the SRAM pins are among them, and run r57
                                       placed 55,360 without them. The goal stands in the pending
                                       list.
Finder rate at unlike pads             Slices of 32 rows of 32 hits, none over its slots, load in
                                       1,641 cycles (neighbor rows at far-apart pads) and 1,034 to
                                       1,042 (random pads) against 1,024, in every release, and as
                                       slowly at 4 and 5 slots. The bench's rate runs show it and
                                       stand in the pending list (Seeder specification, section 4.2).
Bit-mask pins without a diode          23 ``A_BM`` pins of the link banks, on 12 nets, have no diode
                                       on their own net, because the global route's repair buffered
                                       their nets after the diodes were placed. The own antenna
                                       check passes them in every release.
Tree cells put back by side            The undo rounds list the resized tree cells on the helping
                                       side of each routed miss (none in run r59c) but put none back.
=====================================  ==============================================================

The following limits of the checks are known. The own antenna check
counts a diode or a driver only from the metal that joins it, lets a
ratio up to 220 stand, and reads two gates at 201.7 in each release, the
input of hold delay cell ``hold28989``. The input diodes stand 34 um from
their pins on average and 84 um at most, and the 1,414 tie-held SRAM
inputs have no diode of their own. The tree step's own
sessions cannot see the reference register that a fresh session picks for
the port budgets. The step predicts the move and reports the port paths
that it reaches, but cuts nothing back for them, and its prediction, which
adds the worst clock's move to every port path, read 0.008 ns where the
fresh session read 0.021 ns for the worst path (run r51). The leaf
level's sibling agreement covers only the leaves' own input nets, and the
smaller leaf inputs made some trunk buffers up to 13.8 ps faster than
their siblings, which no rule of the step judges (run r53). The except
list of the frozen check names the resized leaf and SRAM clock buffers,
so the check's placement item does not judge them, and the route step's
own check that no start cell moved stands in for it. The undo rounds and
the sizing-up step judge the shift mode in sessions of their own, and the
sizing-up step's shift check keeps 0.107 ns of hold on the paths through
each swapped cell. The sign-off reads 0 added cells for release 1.3, where
the recovery adds 105 diodes. Glitch power is left out, the kit's extra
DRC rules are not run, and the SRAMs are black boxes to DRC and LVS.

6 Release 1.2
=============

Release 1.2 was the release for chip integration until release 1.3, and
run r59 signs it off again with the diodes at the SRAM pins and the
figures of section 4. Its note is given below as it was released, with run
r40's layout, which had no such diodes.


6.1 Release
-----------

Release 1.2 of the seeder block adds the drop flag ``STATUS[2]``
(``DROPPED``) and the identifier 0x5EED0101 to release 1.1 (Seeder
interface, section 11). It is made as a functional ECO on release 1.1's
signed-off database (Seeder specification, section 15), so its pins,
outline, placement, clock trees and trunks are those of release 1.1.
Release 1.2 is the commit that carries this note. Its layout, views and
sign-off come from run r40, one ``make signoff`` from a clean checkout of
commit ec69f09 into an empty build folder, which built and ran the
sign-off of release 1.1 and then release 1.2. The release commit changes
only records and documents since then. Both releases pass their
configurations, and both carry the finder's rate miss of section 5, so
neither is signed off. The sign-off command ends in the lines below.

.. code-block:: text

   SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a checkout that stands alone, no
view is listed for the rebuilt check, and the block has no hardened
sub-block or planted fault. Release 1.1 has no frozen part, while release
1.2's frozen check holds it to release 1.1. Every own check of the project
and ``make views`` pass on both releases' databases in the same run.
``signoff run signoff/seeder-eco1.toml --release`` passes on run r39's
ECO database, whose DEF equals that of run r40 (run r39c, ``SIGNOFF PASS
seeder-eco1: 31 passed``, where the lock check found the project's copy of
the limits equal).

Release 1.1 stays buildable and passes its configuration by itself. Its RTL, model,
tests, stage scripts and sign-off configuration are unchanged, ``make
gds`` builds its database alone, and its figures are those of its own
release note, repeated by run r40 (section 6.6).

6.2 Build
---------

Run r40 ran at fourteen threads. Its steps are given below with their wall
times.

==============================================  ==============
Steps                                           Wall time
==============================================  ==============
release 1.1, synthesis to global route          12:26 to 12:54
release 1.1, trunk route and detailed route     12:54 to 13:48
release 1.1, ECO round, final database, GDS     13:48 to 14:08
release 1.1, sign-off command                   14:08 to 14:28
release 1.1, own checks and views               14:28 to 14:57
release 1.2, copy, synthesis, ECO, GDS          14:57 to 15:13
release 1.2, sign-off command                   15:13 to 15:30
release 1.2, own checks and views               15:31 to 15:57
==============================================  ==============

The release 1.2 part runs as ``make eco1-signoff``: the patches of
``eco/eco1`` applied to a copy of the sources, whose test cases the
patched model writes again, the copy's synthesis by the frozen script, the
ECO script on release 1.1's final database, the GDS, ``signoff run
signoff/seeder-eco1.toml``, the own checks and the views. The ECO was
developed in run r39, described in run record r39, "Release 1.2 drop flag,
functional ECO on release 1.1".

6.3 The change
--------------

The ECO copied the fan-in cones of five registers from the ECO's netlist
into release 1.1's final database: the three flag registers and the read
data of ``ID`` bit 0 and ``STATUS`` bit 2 in the register port. Its counts
are given below.

=============================================  ==========  ==============
Figure                                         Run r40     Goal
=============================================  ==========  ==============
cone cells copied                              164
cells added, with repair                       171
cells removed (swept)                          24          at most 94
start cells moved or resized                   0           0
nets with changed pins                         256
nets rerouted, sign-off                        374         at most 620
=============================================  ==========  ==============

The router went 668, 296, 282 and 0 in four iterations, and its antenna
round 79, 3, 3 and 0. Of the other signal nets, at least 84 were moved by
the router. The DEF of run r40 equals that of run r39, made at eight
threads. The three flag flops are scan flops on chains 0, 2 and 3, so the ``clk``
chains hold 863 flops but chain 1, which holds 862. Their clock pins are
on ungated ``clk`` leaves of fewer than 8 sinks, and their reset and scan
enable pins on nets with a free load under the fanout limit of 8.

6.4 Figures
-----------

The figures of release 1.2 are given below against the specification's
targets, all from run r40 but the worst-case slice, which comes from the
bench at commit d9f6554.

======================================================  ==========================  ===============================================
Target                                                  Limit                       Release 1.2
======================================================  ==========================  ===============================================
Testbench on RTL, 12 runs                               all pass                    17 of 17 items
Load of the workload slice                              at most 1,024 cycles        1,024
Last hit to last seed, workload                         at most 6,400 cycles        5,118
Last hit to last seed, rows 28 to 31 full               at most 6,400 cycles        5,945
Testbench on the synthesized and final netlists         all pass                    24 of 24
Coverage of lines / branches                            90% / 90%                   97.98% / 98.16%
Mutants caught, all / control                           85% / 70%                   29 of 30 / 19 of 20
Equivalence with the ECO's netlist, RTL, structure      pass                        pass
Held to release 1.1 (frozen), goals of the ECO          pass                        pass, 0 moved, 24 removed, 374 rerouted
Synthesized cells, buffers and ties aside               at most 48,000              42,892 (planned about 32,000)
Placed standard cells, fill aside                       measured                    62,127
Starting utilization                                    52%                         51.9% (60.9% routed)
Die                                                     2:1, fixed                  2,340 x 1,170 um
``clk`` setup at 7.30 ns, slow corner, derated          no violation                +0.108 ns (typical +1.545, fast +2.093)
``link_clk`` setup                                      no violation                +1.456 ns
Shift-mode setup at 50 ns                               no violation                +35.01 ns
Hold and removal, every corner and mode                 no violation                +0.047 ns func, +0.040 ns shift (fast)
Data transition, capacitance, fanout                    no violation                pass at every corner
Clock port skew, register clock transition              0.5 ns, 150 ps              0.265 ns, 34.4 ps
Clock transition at every tree pin                      0.4 ns                      0.244 ns
Clock trunks on Metal4 and Metal5                       every trunk                 368 of 368, one pin stub of 3.76 um
TopMetal2                                               no shape                    none
Scan chains, control outputs after reset                every one                   10 of 10, 4 of 4
Router markers, antennas                                none                        0, 0
Power on the workload, typical corner                   measured                    48.8 mW
Static IR drop                                          at most 3% per rail         0.092% VDD
DRC (main rules), LVS                                   clean                       pass
Hand-off views                                          every view loads back       21 of 21 present, loaded back
======================================================  ==========================  ===============================================

6.5 Passed
----------

Every check of the sign-off command that applies passes on release 1.2:
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, frozen, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and record. The project's own checks pass
on its database too: floorplan, outline, scan shift through every chain
at its new length, reset four-state, clock transition, clock trunks,
TopMetal2, the derated timing report and the views.

The two mutants that survive the sign-off's mutant check are those of
release 1.1, each shown by a proof to change no output (Seeder
verification plan, sections 5.1 and 5.2). No mutant of either draw falls
in the drop flag logic, which is covered by faults of the project's own
(Seeder verification plan, section 6.4).

6.6 Release 1.1 in the same run
-------------------------------

Run r40 built release 1.1 from the same checkout before the ECO, and its
sign-off and own checks passed with the figures below.

======================================================  ===============================================
Figure                                                  Release 1.1, run r40
======================================================  ===============================================
Sign-off                                                SIGNOFF PASS, 29 passed
``clk`` setup at the slow corner, derated               +0.108 ns
Hold and removal at the fast corner                     +0.047 ns func, +0.040 ns shift
Power on the workload                                   48.6 mW
Static IR drop                                          0.093% VDD
Placed standard cells, fill aside                       61,976
Router violations after the detailed route              20,235 at the first iteration, 0 at the end
Own checks and views                                    all pass, 21 of 21 views
======================================================  ===============================================

6.7 Limits of this release
--------------------------

The items below are not covered by the sign-off of release 1.2.

=====================================  ==============================================================
Item                                   Reason
=====================================  ==============================================================
The kit's extra DRC rules and density  The sign-off command runs the main rules only on a design of
                                       over 10,000 cells.
Inside the SRAM macros                 DRC and LVS treat the three macro types as black boxes.
Glitch power                           The workload's activity comes from a run without cell
                                       delays.
Shift-mode ECO round                   ``make eco-shift`` is out of release 1.1's chain and has not
                                       run since the rounds hold the trunks. Shift-mode hold and
                                       removal pass without it in both releases.
Drop flag faults no test can see       Three faults of the flag logic change no output (Seeder
                                       verification plan, section 6.5), shown by reasoning and
                                       simulation, not by a proof.
Flag hand-over without a spare cycle   The next slice's fitting flag is loaded at the edge at which
                                       ``STATUS[2]`` takes the earlier slice's, and no assertion
                                       guards the order (Seeder verification plan, section 6.6).
Cells over the plan                    42,892 logic cells in the ECO's netlist against about 32,000
                                       planned. The size check allows 48,000, 1.5 times the plan,
                                       and passes (Seeder specification, section 1).
=====================================  ==============================================================

6.8 Hand-off views
------------------

``make views`` wrote the views of section 8 of the Seeder integration notes
from each release's final database of run r40, into
``build/seeder/final/views`` for release 1.1 and
``build/seeder-eco1/final/views`` for release 1.2, and loaded each one back
into OpenROAD or KLayout. The views of release 1.2 carry the block's name,
``seeder``, as those of release 1.1 do. The integration notes give release
1.1's figures, the clocks at the ports and the supplies, which the ECO
leaves as they were except where section 6.4 gives new figures.

6.9 Earlier releases
--------------------

Release 1.1 came from run r38 and was the first release to pass its
configuration (``SIGNOFF PASS seeder: 29 passed``). Release 1.0 came from
run r32 and did not. It ended in ``SIGNOFF OPEN``, with 28 data pins over their
transition limit at the slow corner and 90 of 368 clock trunks with wire
below Metal4, and mutant 12 was not settled. Release 1.1 closed each of
these items.
