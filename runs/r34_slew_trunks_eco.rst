==========================================================
r34 to r37 Slew margin, trunks first, ECO in the chain
==========================================================

1. Runs
=======

Four builds followed release 1.0 (run r32). They are listed below with
their commits and how each was built. All ran ``make signoff`` in a git
worktree of the commit named.

=====  ==========  ========  ==================================================
Run    Commit      Threads   Build
=====  ==========  ========  ==================================================
r33    af6bd57     7         clean checkout of release 1.0, stopped in the
                             detailed route to free the cores (section 2)
r34    0f11807     6         clean checkout, synthesis to views, 22:01 to
                             01:23; slew margin of 30% at global route
r35    396eb29     7         r34's stages to global route, then the
                             trunks-first route and the chain of that commit
                             (no ECO), 23:53 to 01:59, stopped in its own
                             checks after the sign-off
r36    8e9609f     7         r35's stages to the detailed route, then the ECO
                             round; stopped in the ECO's routing once r35's
                             sign-off had found shorts on its route
r37    371aaaa     12        r35's stages to the detailed route (``make -o
                             route``), then the ECO round with the corrected
                             held trunks, final database, sign-off and own
                             checks
=====  ==========  ========  ==================================================

Every stage of the flow is stamped by the content of its inputs and
settings. Runs r35 and r36 reported each stage that they took over as
unchanged, so their results equal those that a clean checkout of their
commits would build at the same threads. Run r37 is not such a build: at
its commit the detailed route holds the trunks with larger shapes, and the
stage was not run again, so r37 takes r35's route as it is.

2. Repeatability (r33)
======================

Run r33 started from a clean checkout of af6bd57, the release 1.0 commit,
at seven threads as r32 did. Its stamps of synthesis, global placement,
the clock tree and the global route equal r32's, its global-route figures
are the same to the last digit, and its detailed router read the same 18
violation counts as r32's, from 22,510 after the first iteration through
two antenna rounds. It was then stopped.

3. Slew margin at global route (r34)
====================================

Run r32's 28 slew pins were estimated at global route at 0.70 to 0.80 ns,
just under the 0.81 ns that a 10% margin repairs to, and read 0.92 to
1.05 ns extracted:

.. code-block:: text

   pin                               global route   sign-off, extracted
   _54064_/C1                        0.793          1.048
   _48003_/A                         0.801          1.010
   place16084/A   (hb_addr[11])      0.762          1.002
   u_link_bank_1.u_macro/A_DIN[21]   0.520          0.599 (limit 0.595)

Global-route repair now works to a margin of 30% (commit 0f11807). On
r32's placement it repaired 601 nets instead of 211, for 127 more cells
and 2,400 um2, and every pin above read 0.44 ns or less. In r34 no pin is
over its limit at any corner, and the worst is ``place19472/A`` at
0.786 ns at the slow corner.

The longer chains of repair buffers moved setup. The sign-off read
-0.276 ns at the slow corner on 14 endpoints (TNS -1.279 ns), from the
evolution unit's ``min_length[1]`` to ``queue_length[37]``. The path runs
through four ``buf_2`` that repair put on one long net (``wire30509`` to
``wire30512``, 1.0 ns in all) and ends on a ``buf_2`` into 177 fF. The
global route had estimated that endpoint within its 0.1 ns margin.

4. Trunks first (r35)
=====================

Routed with the other nets, the detailed router joined load pins of one
trunk in neighboring global-route cells on Metal2 and Metal3, and took
detours below Metal4 near the macros (90 trunks in r32, 93 in r34). Of
r32's 90 failing trunks, 65 had two pins in adjacent global-route cells.

Stage ``7_1_trunk_route`` (commit 396eb29) routes the 367 trunks that have
a global route on Metal4 or Metal5 alone. Every other net is made special
for that pass and its guides are kept aside, and the trunks keep only
their Metal4 and Metal5 guides, with the layers set to Metal4 and Metal5.
The router then reaches each pin by stacked vias. The detailed route
holds each trunk as a special net of its own shapes, its Metal4 and
Metal5 segments widened by 0.21 um so that the other nets keep the rule's
0.42 um, keeps the wire itself aside and puts it back at the end.

.. code-block:: text

   trunk route: 367 trunk nets, 61651 other nets held
   [INFO DRT-0199]   Number of violations = 736.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   detail route: 367 trunk nets held
   violations 20180 5485 4647 174 75 65 61 61 11 11 11 1 1 0
   antenna rounds 173, 5 and 0 nets

A first trial in two passes on one database stopped with DRT-0155: the
router keeps the layer range of its first call. Run as two sessions, the
second crashed in ``dbITerm::setAccessPoint`` while writing back the pin
access of the held trunks. The detailed route now drops the stored pin
access first. On r35's detailed route the trunk check passes:

.. code-block:: text

   Metal4 46089.6 um, Metal5 56834.2 um, 1 pin stubs of 3.76 um in all, 8419 vias
   check_clock_trunks: PASS

The second pass took 1 h 28 min at seven threads, against 2 h 0 min for
r34's single pass at six. The router reported no violation, but the
sign-off's routing, LVS and DRC checks did not agree:

.. code-block:: text

   fail rules/Short/Metal3: 33 ... _07325_ and clknet_7_28_0_find_clk at 602.885 375.900 um
   fail rules/Metal_Spacing/Metal2: 98 ... _00824_ and clknet_7_111_0_find_clk
   fail rules/Metal_Spacing/Metal4: 18 ... _05810_ and clknet_1_1_0_load_clk
   fail rule/M2.b: 97 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'

Every marker pairs a trunk with another net. The held shapes came from the
wire's path iterator, which gives segments and vias but not the router's
min-area patches. At each stacked via of a trunk the router had added
patches of 0.57 um along Metal2 and Metal3 (``RECT ( -570 -100 0 100 )`` in
the DEF), and the other nets were routed against the shapes without them.
Commit 371aaaa lengthens every held shape above Metal1 by 0.6 um each way
along its layer. On r35's route those shapes cover all 4,953 patches of the
trunks (a script that read the DEF's patches against the shapes, run once).

5. ECO round in the chain (r36, r37)
====================================

The ECO round routed every trunk again, since reading routed trunk wires
back broke them, and then left more trunks below Metal4 (111 against 90 on
r32's route). It now holds the unchanged trunks as the detailed route does
(commit a11f24f) and is in the chain to the final database (commit
8e9609f). The shift round stays out of the chain and has not run.

On r34's route, which was made without held trunks, the round read 1,159,
1,056 and 1,053 violations in its first three iterations and was stopped.
The widened trunk shapes there meet wires that the first route had laid
closer than the rule's spacing, and the patches above were not yet held.
The cause was not examined further.

In run r36 the round read r35's extracted setup at -0.239 ns (3 endpoints,
TNS -0.344 ns), resized one cell and swapped pins on two, which its own
estimate put at +0.010 ns, and repair_design added 10 buffers on 7 nets.
It changed 12 cells, cleared 25 of 62,029 signal nets (0.04%) and held 368
trunks. Its routing went from 207 violations to 13 in three iterations and
was stopped, since it held the trunks without their patches.

Run r37 ran the round of commit 371aaaa on r35's route, from 01:59 to
02:23 at twelve threads. Its repair was the same as r36's. The larger
held shapes now met many wires that r35's second pass had laid against the
shapes without patches, and the router moved those nets:

.. code-block:: text

   eco: 12 cells changed, wires of 25 of 62029 signal nets cleared (0.04%)
   eco: 368 trunk nets held
   violations 2574 2427 2410 90 2 2 0, antenna round 5 nets, 51 0
   7_3_eco slow  setup WNS  -0.055 ns  TNS    -0.057 ns  hold WNS   0.230 ns
   7_3_eco fast  setup WNS   1.917 ns  TNS     0.000 ns  hold WNS   0.020 ns

The moved nets took back most of the repair's gain, so setup at the slow
corner stays short by 0.055 ns after the round. A second round was not
run.

6. Sign-off
===========

The sign-off of r37 ran in its ``make -o route signoff``, with the pending
list of its commit empty, and ended as follows.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 214 s
        fail setup/func/slow_1p08V_125C: -0.054692 ns (at least 0), u_hit_loader.head_key[6]$_DFF_P_/Q to row_count[145]$_DFFE_PN0P_/D; 2 of 15004 endpoints miss, by 0.0568 ns in all
   SIGNOFF FAIL seeder (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

The other checks pass, among them the ones below.

=============  ======================================================================
Check          Result
=============  ======================================================================
slack          setup typical +1.553 ns, fast +2.097 ns, shift +35.27 ns; hold
               +0.048 ns func and shift, removal +0.036 ns shift, at the fast corner
electrical     no pin over its limit, worst slew 0.792 ns at the slow corner
clocks         register clock transition 34.3 ps, ``clk`` port skew 0.117 ns
routing, lvs,  pass, with no shorts; antenna 0 nets
drc
power, ir      48.61 mW; 0.093% on ``VDD``, 0.052% on ``VSS``
record         17 of 17 figures within their bounds of r32's record
bench, rtl     17 of 17, gatesim 24 of 24, coverage 97.97% / 98.14%, mutants 29 of
               30 and 19 of 20, equiv and crossings pass
=============  ======================================================================

The trunk check on r37's final database passes on all 368 trunks with one
pin stub of 3.76 um, and so do the floorplan, outline, scan, reset,
clock transition, TopMetal2 and timing report checks of its ``make
signoff``. Its ``make views`` had not ended when this record was written,
so no hand-off view of r37 is given. The pending
list now holds the setup miss (commit 4c9a1ad). The sign-off command, run
again on the same build from that commit, ends as follows:

.. code-block:: text

   SIGNOFF OPEN seeder (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

A second functional round on r37's result, outside the chain (stage
``7_3b_eco``, 02:36 to 02:56 at eight threads), resized one cell, added one
hold buffer, cleared 4 of 62,030 nets, and routed them from 23 violations
to none in two iterations. Its own extraction read +0.001 ns of setup at
the slow corner and +0.064 ns of hold at the fast one. A final database
built from it (``make -o route -o eco gds ROUTED=7_3b_eco``) passed the
sign-off's slack and electrical checks alone:

.. code-block:: text

   pass setup/func/slow_1p08V_125C | 0.00069 ns (at least 0), u_hit_loader.head_bank[1]$_DFF_P_/Q to row_count[145]$_DFFE_PN0P_/D
   PASS  electrical   19 of 19 items passed, 205 s
   PASS  slack        42 of 42 items passed, 206 s

The other checks were not run on it, and the chain still has one round.

7. Before and after
===================

==============================  ==========  ==========  ==========  ==========
Figure                          r32         r34         r35         r37
==============================  ==========  ==========  ==========  ==========
setup, func slow (ns)           +0.051      -0.276      -0.239      -0.055
endpoints missing setup         0           14          3           2
hold / removal, fast (ns)       +0.039      +0.044      +0.037      +0.036
slew pins over, slow            28          0           0           0
router shorts (sign-off)        0           0           33          0
trunks failing                  90          93          0           0
power, typical (mW)             48.6        48.7        48.6        48.6
cell area (um2)                 1,004,035   1,006,288   1,006,201   1,006,328
==============================  ==========  ==========  ==========  ==========

8. Not checked
==============

No ``make signoff`` has run in one pass from a clean checkout of 371aaaa,
and its detailed route, with the lengthened held shapes, has not run at
all. The ECO shift round has not run since its trunks are held. The
stagnation of the ECO round on r34's route was not diagnosed. Mutant 12
stays a survivor (Seeder verification plan, section 5.2).
