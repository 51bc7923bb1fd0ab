===================
Seeder release 1.0
===================

1 Release
=========

Release 1.0 of the seeder block is the commit that carries this note. Its
layout, views and sign-off come from run r32. Its RTL, constraints, stage
scripts and sign-off configuration are those of commit a7a3952, where the
build started, and the release commit changes only records and documents
since then. The block is not signed off. The sign-off command ends in the
line below.

.. code-block:: text

   SIGNOFF OPEN seeder (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Two items are open, each in ``signoff/pending`` with its cause: 28 data pins
exceed their transition limit at the slow corner, and 90 of the 368 clock
trunks have wire below Metal4 beyond the pin allowance (the project's trunk
check). ``signoff run --release`` was not run, since items are open.

2 Build
=======

Run r32 is a ``make signoff`` from a clean checkout of commit a7a3952 at
seven threads. The stages are given below with their wall times.

==============================================  ===========  ==============
Stages                                          Commit       Wall time
==============================================  ===========  ==============
synthesis to global route with repair           a7a3952      17:27 to 17:54
detailed route with three antenna rounds        a7a3952      17:54 to 19:43
final database and GDS                          765b9e3      19:45 to 19:47
sign-off command, own checks, views             765b9e3      19:47 to 20:37
sign-off command with ``--record``              d1403e2      20:24 to 20:55
==============================================  ===========  ==============

The chain of a7a3952 goes on into the routed ECO rounds, which were found
meanwhile to break trunk wires. The make was stopped after the detailed
route, and the same checkout was moved to commit 765b9e3, which takes the
final database from the detailed route. Every stage up to the detailed
route was reported unchanged there. The first sign-off in that make asked
for two pending rows to be removed, since the shift-mode removal and the
register clock transition now pass, and found the figures recorded from
run r29 moved. Commit d1403e2 narrowed the pending list, and the sign-off
command ran again on the same build with ``--record``. The run is
described in run record r32, "Clean build of the release, far clock leaves". A single
``make signoff`` from a clean checkout of the release commit itself has
not been run, so that confirmation is still open.

3 Figures
=========

The figures of release 1.0 are given below against the specification's
targets, all from run r32 but the worst-case slice, which comes from the
bench at commit d9f6554.

======================================================  ==========================  ===============================================
Target                                                  Limit                       Release 1.0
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
Placed standard cells, fill aside                       at most 64,000              61,859
Starting utilization                                    52%                         51.9% (60.8% routed)
Read register to its SRAM output                        at most 60 um               32.8 um
Die                                                     2:1, fixed                  2,340 x 1,170 um
``clk`` setup at 7.30 ns, slow corner, derated          no violation                +0.051 ns (typical +1.554, fast +2.096)
``link_clk`` setup                                      no violation                +1.441 ns
Shift-mode setup at 50 ns                               no violation                +35.16 ns
Hold and removal, every corner and mode                 no violation                +0.047 ns func, +0.039 ns shift (fast)
Data transition, capacitance, fanout                    no violation                **28 pins over at the slow corner**
Clock port skew, register clock transition              0.5 ns, 150 ps              0.252 ns, 34.7 ps
Clock transition at every tree pin                      0.4 ns                      0.248 ns
Clock trunks on Metal4 and Metal5                       every trunk                 **90 of 368 with wire below Metal4**
TopMetal2                                               no shape                    none
Scan chains, control outputs after reset                every one                   10 of 10, 4 of 4
Router markers, antennas                                none                        0, 0
Power on the workload, typical corner                   measured                    48.6 mW
Static IR drop                                          at most 3% per rail         0.074% VDD, 0.055% VSS
DRC (main rules), LVS                                   clean                       pass
Hand-off views                                          every view loads back       21 of 21 present, loaded back
======================================================  ==========================  ===============================================

4 Signed off
============

These checks of the sign-off command pass on release 1.0: design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, sdc, constrained, exceptions and goals. The
project's own checks pass too, except the trunk check: floorplan, outline,
scan shift, reset four-state, clock transition, TopMetal2, the derated
timing report and the views.

5 Open
======

The items below are open in release 1.0.

=====================================  ==============================================================
Item                                   Cause
=====================================  ==============================================================
Data transition, 28 pins               14 long data nets, up to ``_54064_/C1`` at 1.048 ns, and two
                                       SRAM data inputs of link bank 1 at 0.599 and 0.597 ns against
                                       the macro's own 0.595 ns. The nets were sized on global-route
                                       estimates. The routed ECO round repairs them on extracted
                                       parasitics (28 pins to 8 on r32's route, run outside the
                                       chain), but it routes every trunk again and then leaves 111
                                       trunks below Metal4, so it is not in the chain.
Clock trunks, 90 of 368                The detailed router joins load pins of one trunk that sit in
                                       neighboring global-route cells on Metal2 and Metal3. Three
                                       attempts have not closed it (Seeder specification, section 13,
                                       and run record r32, section 5).
Mutant 12                              Hit bank 3 read enable during writes. The fitter never uses
                                       a written-through word (proved). The finder's case is not
                                       proved (Seeder verification plan, section 5.2).
Routed ECO rounds                      Out of the default chain. The shift-mode round stopped with
                                       DRT-0206 on run r29's route.
Clean build at the release commit      Run r32 was built at a7a3952 and 765b9e3 and signed off at
                                       d1403e2 (section 2); the release commit adds only records and
                                       documents. Run r33, a ``make signoff`` from a clean checkout
                                       of af6bd57 at seven threads, equalled r32 in every stage
                                       stamp and figure up to the global route and in the detailed
                                       router's first 18 violation counts, and was then stopped, so
                                       no such run has ended.
=====================================  ==============================================================

6 Hand-off views
================

``make views`` wrote the views of section 8 of the Seeder integration notes
from the final database of run r32 into ``build/seeder/final/views`` and
loaded each one back into OpenROAD or KLayout. The integration notes give
their figures, the clocks at the ports and the supplies.
