===================
Seeder release 1.3
===================

1 Release
=========

Release 1.3 of the seeder block is release 1.2 with tie cells shared, data
buffers and hold delay cells removed and cells downsized, made as an ECO on
release 1.2's final database (Seeder specification, section 16). Its
function, bench and design file are release 1.2's. Release 1.3 is the
commit that carries this note. Its layout and sign-off come from run r46:
``make eco2-gds`` at commit 05fda18 on run r44's build folder (a copy of
run r40's build with run r44's recovery steps and first route, whose
stamps matched) ran the three undo rounds and the step that sizes up
cells on the last setup misses, each with its route, and the GDS.

**Release 1.3 is not signed off.** Its sign-off ends as below, and the
one item that fails, power, stands in ``signoff/pending`` with its figure
and cause.

.. code-block:: text

   SIGNOFF OPEN seeder-eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt,
     levels, faults, record

Run r48, one ``make signoff`` at 14 threads on a clean clone of commit
78abd72 in an empty build folder, built and signed off releases 1.1, 1.2
and 1.3 in 5 h 02 min and ended ``signoff: 0 steps failed``, with every
own check and 21 of 21 views of each release passing (run record r48,
"make signoff of three releases from an empty build folder"):

.. code-block:: text

   SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN seeder-eco2 (not signed off): 29 passed; open: goals; not applicable: lock,
     rebuilt, levels, faults

Its sign-off figures of release 1.3 equal run r46's to the last digit,
and those of releases 1.1 and 1.2 equal run r40's. The lock is not
applicable in a clone; in the checkout it passes (run r46b). The release
commit changes only records and documents since commit 78abd72.
Release 1.2 stays the
signed-off release for chip integration (section 6), and releases 1.1 and
1.2 stay buildable and signed off by themselves.

2 Build
=======

Run r48 built the three releases at 14 threads. Its wall times are
given below.

==============================================  ==============
Steps of run r48                                Wall time
==============================================  ==============
release 1.1, synthesis to GDS                   09:55 to 11:36
release 1.2, ECO and GDS                        11:36 to 12:04
sign-offs, own checks and views of releases     11:36 to 13:07
1.1 and 1.2, in the background
step 1, ties, and its timing in both modes      12:04 to 12:09
step 2, buffers, checks and timing              12:09 to 12:28
step 3, downsizing, checks and timing           12:28 to 12:44
first route, fill, extraction                   12:44 to 13:22
undo rounds 1 to 3 with their routes            13:22 to 14:14
sizing up and its route                         14:14 to 14:25
GDS, sign-off beside own checks and views       14:25 to 14:57
==============================================  ==============

The census that chose the steps is run r41 (run record r41, "Census of
release 1.2 for the recovery"), and the recovery is described in run
records r42, "Release 1.3 recovery ECO on release 1.2", r43, "Release 1.3
routed misses put back", r44, "Release 1.3 routes with a fresh global
route", and r46, "Release 1.3 with the last setup misses sized up".

3 The change
============

The counts of the recovery are given below.

=============================================  ==========
Figure                                         Run r46
=============================================  ==========
tie cells removed                              3,956
data buffers removed                           2,066
hold delay cells removed                       838
cells downsized                                1,245
changes undone before routing                  220
changes put back after routing, round 1        344
changes put back after routing, round 2        53
changes put back after routing, round 3        4
diodes on misses removed, rounds 2 and 3       2 and 1
cells sized up on the last setup misses        6 (4 back to their
                                               release 1.2 cell,
                                               2 larger)
start cells moved                              0
antenna diodes added                           100
nets rerouted, sign-off                        14,536
=============================================  ==========

The ``scan_en`` and ``test_mode`` trees keep their 1,374 cells, the port
buffers their cells and places, and the clock trees, trunks and scan
chains are release 1.2's. The abstract's pins and antenna areas equal
release 1.2's (run r42).

4 Figures
=========

The figures of release 1.3 are given below against the targets of the
recovery and the specification's limits, from run r46 unless another run
is named. Run r48's clean build gave the same figures.

======================================================  ==========================  ==========================  ===============
Figure                                                  Target or limit             Release 1.3                 Release 1.2
======================================================  ==========================  ==========================  ===============
Power on the workload, typical corner                   at most 47.3 mW             48.44 mW                    48.77 mW
Standard-cell area                                      at most 960,000 um2         941,227 um2                 1,007,720 um2
Placed standard cells, fill aside                       at most 56,000              55,367                      62,127
``clk`` setup, slow corner, derated                     at least +0.100 ns          +0.109 ns                   +0.108 ns
Hold and removal, every corner and mode                 at least +0.030 ns          +0.035 ns (shift, fast)     +0.040 ns
Testbench on RTL and netlists                           all pass                    17 of 17, 24 of 24          the same
Coverage of lines / branches                            90% / 90%                   97.98% / 98.16%             the same
Mutants caught, all / control                           85% / 70%                   29 of 30 / 19 of 20         the same
Equivalence with release 1.2's netlist, RTL, structure  pass                        pass                        pass
Held to release 1.2 (frozen)                            pass                        pass, 8 of 8                pass
Data transition, slow corner                            0.9 ns                      pass, worst 0.869 ns        pass
Capacitance, fanout                                     no violation                pass                        pass
Clock port skew, clock transitions, trunks              as release 1.2              pass                        pass
Routing, LVS, parasitics                                clean                       pass                        pass
Antennas                                                none                        0                           0
Static IR drop                                          at most 3% per rail         0.088%                      0.092%
DRC (main rules)                                        clean                       pass                        pass
Own checks                                              pass                        pass                        pass
Hand-off views                                          every view loads back       21 of 21                    21 of 21
======================================================  ==========================  ==========================  ===============

5 Signed off and open
=====================

Release 1.3 passes 29 checks of the sign-off command: lock, design, size,
structure, placement, antenna, grid, bench, crossings, parasitics,
electrical, corners, slack, equiv, macros, mutants, coverage,
constrained, clocks, exceptions, sdc, gatesim, frozen, power, routing,
ir, lvs, drc and rtl. Its goals pass but for power. The items below are
open.

=====================================  ==============================================================
Item                                   Cause and what follows
=====================================  ==============================================================
Power, 48.44 mW against 47.3 mW        The clock network (17.61 mW), flip-flops (15.45 mW) and SRAMs
                                       (12.37 mW) stay by the plan, and every candidate of the three
                                       steps holds under 1 mW (run r41); other logic draws 3.01 mW.
                                       One attempt was made, with the planned steps. The target needs
                                       a change of the plan.
=====================================  ==============================================================

6 Release 1.2
=============

Release 1.2 is the signed-off release of the block. Its note is given
below as it was released.


6.1 Release
-----------

Release 1.2 of the seeder block adds the drop flag ``STATUS[2]``
(``DROPPED``) and the identifier 0x5EED0101 to release 1.1 (Seeder
interface, section 11). It is made as a functional ECO on release 1.1's
signed-off database (Seeder specification, section 15), so its pins,
outline, placement, clock trees and trunks are those of release 1.1.
Release 1.2 is the commit that carries this note. Its layout, views and
sign-off come from run r40, one ``make signoff`` from a clean checkout of
commit ec69f09 into an empty build folder, which built and signed off
release 1.1 and then release 1.2. The release commit changes only records
and documents since then. Both releases are signed off. The sign-off
command ends in the lines below.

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

Release 1.1 stays buildable and signed off by itself. Its RTL, model,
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
Logic cells, buffers and ties aside                     at most 64,000              42,892 (planned about 32,000)
Placed standard cells, fill aside                       at most 64,000              62,127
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

6.5 Signed off
--------------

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
                                       planned, within the limit of 64,000 (Seeder specification,
                                       section 1).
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

Release 1.1 came from run r38 and was the first release signed off
(``SIGNOFF PASS seeder: 29 passed``). Release 1.0 came from run r32 and was
not signed off. It ended in ``SIGNOFF OPEN``, with 28 data pins over their
transition limit at the slow corner and 90 of 368 clock trunks with wire
below Metal4, and mutant 12 was not settled. Release 1.1 closed each of
these items.
