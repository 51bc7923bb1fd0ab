==========================================================
r32 Clean build of the release, far clock leaves
==========================================================

1. Run
======

Run r32 is a ``make signoff`` from a clean checkout of commit a7a3952, at
seven threads. Synthesis started at 17:27 and the detailed route was saved
at 19:43. The chain of that commit then went on into the routed ECO rounds,
which trials on run r29's route had meanwhile shown to break trunk wires
(section 5). The make was stopped at the start of the functional round,
and the same checkout was moved to commit 765b9e3, whose flow inputs
equal a7a3952's for every stage up to the detailed route and whose final
database takes the detailed route. ``make signoff`` there reported every
stage up to the detailed route as unchanged, built the final database and
GDS (19:47), and ran the sign-off command, the own checks and the views.

The sign-off in that make ended in ``SIGNOFF FAIL``, since the pending rows
for shift-mode removal and register clock slew no longer failed and the
recorded figures of r29 no longer held. The pending list was narrowed at
commit d1403e2, and the sign-off command then ran again on the same build
with ``--record`` (section 6). Between a7a3952 and d1403e2 only the
Makefile's default input of the final database, the ECO script (which is
out of the chain), the pending list, a formal harness of the testbench and
documents differ. No RTL, constraint, stage script or sign-off
configuration file changed.

2. Runs r30 and r31
===================

Runs r30 (commit 92f6ebc, the new netlist of d0a54a7) and r31 (commit
1ae3a8c) stopped in global routing, in the same place:

.. code-block:: text

   buffer chains: 14 buffers in runs of 4 or more
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    3# odb::dbNet::destroy(odb::dbNet*)
    4# odb::dbNet::mergeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Setup repair at global route strung 14 buffers in runs of four or more,
and removing them with the global router live crashed OpenROAD. Runs r27
and r29 never removed a chain there (``0 buffers``). A retrial on r30's
database with the incremental route opened ahead of the repair crashed at
the same call. The routed stages now count the chains and keep them
(commit a7a3952); the placement stages still remove them. On r30's
database the stage then finished at -0.036 ns of setup on its own margin
of 0.1 ns.

3. Far clock leaves
===================

In r29, one ``link_clk`` leaf drove the pass-through valid register at the
east edge and the reset synchronizer 1 mm away, and the register's clock
transition was 263 ps at the typical corner against 150 ps. A leaf whose
farthest register lies more than 300 um from its buffer now gives each of
its registers a buffer of its own (commit 1ae3a8c):

.. code-block:: text

   clknet_5_0__leaf_fit_clk                 farthest register 356 um: 1 registers given a buffer
   clknet_1_1_1_link_clk_regs               farthest register 1046 um: 2 registers given a buffer
   clknet_1_0_1_link_clk_regs               farthest register 651 um: 2 registers given a buffer
   clknet_4_15__leaf_clk_regs               farthest register 348 um: 1 registers given a buffer

Sign-off's worst register clock transition is now 34.7 ps, and the own
check's worst tree pin 0.248 ns at the slow corner (0.322 ns in r29). The
tree of commit 4f36803, with no tree buffer driving across a macro, is in
this run for the first time.

4. Stages
=========

The flow's own figures by stage are given below (slow corner, hold over
slow and fast; the shift-mode hold stage reports shift-mode slack).

======================  ==========  ==========  ==========  ===========  ======
Stage                   WNS (ns)    TNS (ns)    Hold (ns)   Cells (um2)  Util.
======================  ==========  ==========  ==========  ===========  ======
global placement        -0.563      -4.760      -0.280      852,327      55.1%
repair                  -0.110      -2.197      -0.280      899,084      56.8%
detailed placement      -0.107      -1.090      -0.238      899,084      56.8%
clock tree              -0.332      -9.111      -0.774      972,562      59.6%
repair after the tree   +0.027      0           +0.032      983,144      60.0%
shift-mode hold         (shift)     0           +0.145      997,399      60.5%
global route, repaired  -0.029      -0.029      +0.042      1,002,516    60.7%
sign-off, extracted     +0.051      0           +0.039      1,004,035    60.8%
======================  ==========  ==========  ==========  ===========  ======

The shift-mode hold stage, at its margin of 0.15 ns, added 14,255 um2 of
hold buffers. The global route left no edge over capacity. The detailed
router went from 22,510 violations after its first iteration to none in
ten iterations, and three antenna rounds took 205 nets to 3, 1 and none.

5. ECO trials on run r29's route
================================

The ECO rounds of commit 3a987e4 were run on r29's detailed route, with the
clock roots at the ports routed again (commit 1ae3a8c), and sign-off's
layout and timing checks were run on a final database built from the
functional round's result:

====================================  =============================================
Trial                                 Result
====================================  =============================================
functional round, clock roots         45 cells, 112 of 60,652 nets (0.18%), 617 to
rerouted                              0 violations in five iterations; routing, lvs
                                      and parasitics fail: 72 trunk nets open, 131
                                      Metal4 and Metal5 min-area markers on trunks
shift round on that result            12 cells, 27 nets; 185, 172, 168 violations,
                                      then DRT-0206 (checkConnectivity) on 42 clock
                                      nets, and the session stopped
functional round, every trunk net     480 of 60,652 nets (0.79%), to 0 violations
rerouted (commit c72c252)             in five iterations; routing, lvs and
                                      parasitics pass; slew 13 to 2 pins (SRAM
                                      ``A_DIN[27]`` and ``[26]`` of link bank 1);
                                      87 trunks fail the trunk check (68 before)
====================================  =============================================

Reading back routed wires of the trunk rule breaks them, so the round now
routes every trunk net again. It stays out of the chain to the final
database, because its result fails more trunks, and the shift round has
not run clean.

The functional round also ran on r32's own detailed route, outside the
chain, with sign-off's layout and timing checks and the trunk check on a
final database built from it. It changed 43 cells and cleared 487 of
61,909 nets (0.79%), routed them to no violation, and routing, lvs,
parasitics, antenna and equiv pass on its result. Its own extraction read
+0.133 ns of setup and +0.078 ns of hold. Slew fell from 28 pins to 8 (the
worst still ``_54064_/C1`` at 1.039 ns), and 111 trunks failed the trunk
check against 90 without the round.

A third attempt at the trunks routed the 68 failing trunks of r29 again on
the routed block with the signal layers limited to Metal4 and Metal5. The
router read 606 violations after its first iteration and 346 and 325 after
the next two, since every net that it rips up to make room then has to
stay on Metal4 and Metal5 too, and the trial was stopped.

6. Sign-off
===========

The sign-off with the narrowed pending list and ``--record`` ends as
follows.

.. code-block:: text

   SIGNOFF OPEN seeder (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The checks and their figures are given below.

=============  ======================================================================
Check          Result
=============  ======================================================================
27 checks      pass, among them bench (17 of 17), gatesim (24 of 24), coverage
               (97.97% lines, 98.14% branches), mutants (29 of 30, 19 of 20),
               equiv, rtl, crossings, routing, antenna, drc, lvs, power (48.6 mW),
               ir (0.074%), and slack and clocks as below
slack          setup +0.051 ns at the slow corner (typical +1.554, fast +2.096),
               shift +35.16 ns; hold +0.047 ns func and +0.039 ns shift, both at
               the fast corner; the shift-mode removal that missed in r29 passes
clocks         register clock transition 34.7 ps at worst, port skew 0.252 ns
electrical     28 pins over their slew limit at the slow corner, worst
               ``_54064_/C1`` 1.048 ns against 0.9 ns, and SRAM data inputs
               ``u_link_bank_1.u_macro/A_DIN[21]`` and ``[24]`` at 0.599 and 0.597
               ns against the macro's 0.595 ns; capacitance and fanout pass
=============  ======================================================================

The worst paths by mode and corner, from the sign-off's reports:

.. code-block:: text

   func  slow  setup   +0.051 u_hit_loader.head_bank[0] -> row_count[87]
   func  typ   setup   +1.554 seed_ready -> seed_data[29]
   func  fast  setup   +2.096 seed_ready -> seed_data[29]
   func  slow  hold    +0.115 scan_in[5] -> u_neighbor_finder.u_pair_array.g_pair_leaf[0].g_used.u_pair.time_held[5]
   func  fast  hold    +0.047 scan_in[5] -> (the same register)
   shift slow  setup  +35.160 rst_n -> u_link_evolution.counts[194]
   shift fast  hold    +0.039 rst_n -> u_core_reset.stage1

The own checks on the final database:

==================  ==========================================================
Check               Result
==================  ==========================================================
check-floorplan     pass, 793 checks; farthest read register 32.8 um
check-outline       pass, 61,859 placed standard cells, utilization 60.7%
check-scan          pass, 10 chains
check-reset-x       pass, 4 control outputs
check-clock-slew    pass, worst 0.248 ns (slow)
check-trunks        **fail, 90 of 368 trunks** with wire below Metal4 beyond
                    the pin allowance
check-topmetal2     pass, no shape
timing-report       pass, ``clk`` setup +0.051 ns
views               pass, 21 views present and loaded back
==================  ==========================================================

7. Before and after
===================

==============================  ==================  ==================
Figure                          r29                 r32
==============================  ==================  ==================
setup, func slow                +0.302 ns           +0.051 ns
removal, shift fast             -0.028 ns           passes
hold, func fast                 +0.042 ns           +0.047 ns
slew pins over, slow            13                  28
register clock transition       263 ps              34.7 ps
own clock transition            0.322 ns            0.248 ns
trunks failing                  68                  90
power, typical                  47.7 mW             48.6 mW
placed standard cells           60,550              61,859
==============================  ==================  ==================

The r29 record and its pending row gave 40 failing trunks. Its own report
lists 68, and the figure above is taken from that report.

8. Not checked
==============

The ECO round did not run on r32's route in the chain, and the release
database carries no ECO. ``signoff run --release`` was not run, since
items are open. Mutant 12 stays a survivor (Seeder verification plan,
section 5.2).
