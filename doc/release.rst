===================
Seeder release 1.1
===================

1 Release
=========

Release 1.1 of the seeder block is the commit that carries this note. Its
layout, views and sign-off come from run r38. Its RTL, constraints, stage
scripts and sign-off configuration are those of commit 50ba349, where the
build started, and of commit 2e57b8e, which empties the pending list. The
release commit changes only records and documents since then. The block is
signed off. The sign-off command ends in the line below.

.. code-block:: text

   SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a checkout that stands alone, no
view is listed for the rebuilt check, and the block has no frozen part,
hardened sub-block or planted fault. Every own check of the project and
``make views`` pass on the same build, and so does ``signoff run
--release`` (section 2).

2 Build
=======

Run r38 is one ``make signoff`` from a clean checkout of commit 50ba349
into an empty build folder, at ten threads. The stages are given below with
their wall times.

==============================================  ===========  ==============
Stages                                          Commit       Wall time
==============================================  ===========  ==============
synthesis to global route with repair           50ba349      03:44 to 04:08
trunk route and detailed route                  50ba349      04:08 to 05:19
ECO functional round, final database and GDS    50ba349      05:19 to 05:45
sign-off command, own checks, views             50ba349      05:45 to 06:39
sign-off command, own checks, views (r38b)      2e57b8e      06:40 to 07:39
sign-off command with ``--record``              2e57b8e      07:07 to 07:34
sign-off command with ``--release``             2e57b8e      07:34 to 07:58
==============================================  ===========  ==============

The sign-off of commit 50ba349 failed on one item only: the pending row
for setup at the slow corner, left by the previous build, under which
nothing failed any more. Commit 2e57b8e empties the pending list. The same
checkout was moved to that commit and ``make signoff`` ran again (run
r38b). Every stage reported its inputs unchanged, and the sign-off command,
the own checks and the views ran on the same build. The run is described
in run record r38, "Clean build with the ECO setup margin".

A separate run of the sign-off command with ``--record`` on the same build
wrote r38's figures to ``runs/signoff.csv``, and the run with
``--release`` then applied the release bars against that record. It ends
as below. The kit's extra DRC rules were not run there either, since the
block has over 10,000 cells.

.. code-block:: text

   SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

No ``make signoff`` has run into an empty build folder at commit 2e57b8e
itself. The stages of run r38b are those of r38, which its stamps report
unchanged, because the commits differ only in the pending list.

3 Figures
=========

The figures of release 1.1 are given below against the specification's
targets, all from runs r38 and r38b but the worst-case slice, which comes
from the bench at commit d9f6554.

======================================================  ==========================  ===============================================
Target                                                  Limit                       Release 1.1
======================================================  ==========================  ===============================================
Testbench on RTL, 12 runs                               all pass                    17 of 17 items
Load of the workload slice                              at most 1,024 cycles        1,024
Last hit to last seed, workload                         at most 6,400 cycles        5,118
Last hit to last seed, rows 28 to 31 full               at most 6,400 cycles        5,945
Testbench on the synthesized and final netlists         all pass                    24 of 24
Coverage of lines / branches                            90% / 90%                   97.97% / 98.14%
Mutants caught, all / control                           85% / 70%                   29 of 30 / 19 of 20
Equivalence, netlist to RTL, structure, crossings       pass                        pass
Logic cells, buffers and ties aside                     at most 64,000              42,571 (planned about 32,000)
Placed standard cells, fill aside                       at most 64,000              61,976
Starting utilization                                    52%                         51.9% (60.8% routed)
Read register to its SRAM output                        at most 60 um               32.8 um
Die                                                     2:1, fixed                  2,340 x 1,170 um
``clk`` setup at 7.30 ns, slow corner, derated          no violation                +0.108 ns (typical +1.545, fast +2.093)
``link_clk`` setup                                      no violation                +1.456 ns
Shift-mode setup at 50 ns                               no violation                +35.02 ns
Hold and removal, every corner and mode                 no violation                +0.047 ns func, +0.040 ns shift (fast)
Data transition, capacitance, fanout                    no violation                none over, worst slew 0.788 ns (slow)
Clock port skew, register clock transition              0.5 ns, 150 ps              0.265 ns, 34.4 ps
Clock transition at every tree pin                      0.4 ns                      0.244 ns
Clock trunks on Metal4 and Metal5                       every trunk                 368 of 368, one pin stub of 3.76 um
TopMetal2                                               no shape                    none
Scan chains, control outputs after reset                every one                   10 of 10, 4 of 4
Router markers, antennas                                none                        0, 0
Power on the workload, typical corner                   measured                    48.6 mW
Static IR drop                                          at most 3% per rail         0.093% VDD, 0.052% VSS
DRC (main rules), LVS                                   clean                       pass
Hand-off views                                          every view loads back       21 of 21 present, loaded back
======================================================  ==========================  ===============================================

4 Signed off
============

Every check of the sign-off command that applies passes on release 1.1:
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals and record. The project's own checks pass too:
floorplan, outline, scan shift, reset four-state, clock transition, clock
trunks, TopMetal2, the derated timing report and the views.

The two mutants that survive the sign-off's mutant check change no output,
each shown by a proof (Seeder verification plan, sections 5.1 and 5.2).
The proof for mutant 12 assumes that a read of an SRAM returns the last
word written to its address, as the kit's model does.

5 Limits of this release
========================

The items below are not covered by the sign-off of release 1.1.

=====================================  ==============================================================
Item                                   Reason
=====================================  ==============================================================
The kit's extra DRC rules and density  The sign-off command runs the main rules only on a design of
                                       over 10,000 cells.
Inside the SRAM macros                 DRC and LVS treat the three macro types as black boxes.
Glitch power                           The workload's activity comes from a run without cell
                                       delays.
Shift-mode ECO round                   ``make eco-shift`` is out of the chain and has not run since
                                       the rounds hold the trunks. Shift-mode hold and removal pass
                                       without it (+0.040 ns at the fast corner).
Cells over the plan                    42,571 logic cells against about 32,000 planned, within the
                                       limit of 64,000 (Seeder specification, section 1).
=====================================  ==============================================================

6 Hand-off views
================

``make views`` wrote the views of section 8 of the Seeder integration notes
from the final database of run r38 into ``build/seeder/final/views`` and
loaded each one back into OpenROAD or KLayout. The integration notes give
their figures, the clocks at the ports and the supplies.

7 Earlier release
=================

Release 1.0 came from run r32 and was not signed off. It ended in
``SIGNOFF OPEN``, with 28 data pins over their transition limit at the slow
corner and 90 of 368 clock trunks with wire below Metal4, and mutant 12 was
not settled. Its build was not a single ``make signoff`` of the release
commit. Release 1.1 closes each of these items.
