==========================================================
r38 Clean build with the ECO setup margin
==========================================================

1. Runs
=======

Run r38 is one ``make signoff`` at ten threads from a clean checkout of
commit 50ba349 into an empty build folder. Its chain is the one that runs
r34 to r37 put together in parts: global-route repair with a 30% slew
margin, the clock trunks routed first and alone on Metal4 and Metal5, the
detailed route holding them as shapes that cover their min-area patches,
and one functional ECO round. Commit 50ba349 adds a setup margin of 0.1 ns
to that ECO round. A trial of the margin on run r35's route ran beside it.
The builds are listed below.

=====  ==========  ========  ==================================================
Run    Commit      Threads   Build
=====  ==========  ========  ==================================================
r38    50ba349     10        clean checkout, synthesis to views, 03:44 to
                             06:39
r38b   2e57b8e     10        the same checkout and build folder moved to the
                             commit that empties the pending list, then
                             ``make signoff`` again; every stage reported
                             its inputs unchanged, so only the sign-off
                             command, the own checks and the views ran
eco-t  50ba349     4         the ECO round alone on run r35's detailed route
                             (the input of run r37), outside the chain
r38c   2e57b8e     default   the sign-off command alone on r38's build with
                             ``--record`` (07:07 to 07:34), then with
                             ``--release`` (07:34 to 07:58)
=====  ==========  ========  ==================================================

The stages of run r38 took the wall times below.

=========================================  ==============
Stages                                     Wall time
=========================================  ==============
synthesis to global route with repair      03:44 to 04:08
trunk route                                04:08 to 04:12
detailed route, three antenna rounds       04:12 to 05:19
ECO functional round                       05:19 to 05:44
final database and GDS                     05:44 to 05:45
sign-off command                           05:45 to 06:05
own checks and views                       06:05 to 06:39
=========================================  ==============

Every stage file up to the global route equals that of run r34 (same
stamps), as expected of a commit that changes only the ECO's settings.

2. ECO setup margin
===================

In run r37 the ECO round took the routed setup slack from -0.239 ns to
+0.010 ns on its own timing, which estimates the nets it changes from
placement. Routed and extracted, the result read -0.055 ns. Commit 50ba349
sets ``ECO_SETUP_MARGIN`` to 0.1 ns for the round's two setup repairs
(sizing first, then buffering), and leaves the margins of the earlier
stages as they were. The trial on r35's route and run r38 gave the figures
below.

=====================================  ==============  ==============  ==============
Figure                                 r37             eco-t           r38
=====================================  ==============  ==============  ==============
route taken                            r35             r35             r38's own
setup before the round (ns)            -0.239          -0.239          -0.262
endpoints under the margin             3               17              23
setup on the round's estimate (ns)     +0.010          +0.104          +0.123
cells changed                          12              14              15
signal nets cleared                    25 (0.04%)      35 (0.06%)      38 (0.06%)
router violations by iteration         2,574 to 0      2,550 to 0      139 to 0
                                       in 7            in 7            in 4
setup, routed and extracted (ns)       -0.055          +0.108          +0.108
hold, fast corner (ns)                 +0.020          +0.026          +0.033
=====================================  ==============  ==============  ==============

On r38's own route the round's router started from 139 violations, not
from about 2,500 as on r35's route, because the detailed route had held the
trunks with their patch shapes from the start and the nets around them had
already been routed clear of those shapes. The ECO log gives the counts
below.

.. code-block:: text

   eco: 15 cells changed, wires of 38 of 62030 signal nets cleared (0.06%)
   eco: 368 trunk nets held
   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   7_3_eco slow  setup WNS   0.108 ns  TNS     0.000 ns  hold WNS   0.225 ns
   7_3_eco fast  setup WNS   1.914 ns  TNS     0.000 ns  hold WNS   0.033 ns

3. Detailed route
=================

The detailed route with the patch-covering held shapes ran here for the
first time. The first pass went from 20,235 violations to none in nine
iterations. The three antenna rounds inserted 247, 5 and 3 diodes, each
followed by a route that ended with no violation, and the final antenna
check found no net. The trunk check passes on all 368 trunks, with one pin
stub of 3.76 um, as in runs r35 and r37.

4. Sign-off
===========

The sign-off command of run r38 failed on one item only, the pending row
that run r37 had left for setup, since nothing failed under it any more.

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 218 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row seeder:slack:setup/func/slow_1p08V_125C: remove the row
   SIGNOFF FAIL seeder (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

Every own check and ``make views`` passed, so ``make signoff`` ended with
``signoff: 1 steps failed``. Commit 2e57b8e empties the pending list, and
run r38b repeated ``make signoff`` on the same build at that commit.
The verdict of r38b is given in section 6.

The worst setup and hold slacks of the sign-off at each mode and corner
are given below. Setup at the slow corner carries the long-life derate.

=====  =======================  ===========  =========================================================
Mode   Corner                   Slack (ns)   Path
=====  =======================  ===========  =========================================================
func   setup, slow              +0.108       ``lb_rd_data[8]`` to ``u_link_evolution.queue_length[44]``
func   setup, typical           +1.545       ``seed_ready`` to ``seed_data[28]``
func   setup, fast              +2.093       ``seed_ready`` to ``seed_data[40]``
func   hold, slow               +0.119       ``scan_in[5]`` to a pair evaluator's ``time_held[5]``
func   hold, typical            +0.109       the same
func   hold, fast               +0.047       the same
shift  setup, slow              +35.198      ``sc_req`` to ``access_addr[3]``
shift  removal, fast            +0.040       ``rst_n`` to ``u_core_reset.stage1``
shift  hold, fast               +0.047       ``scan_in[5]`` to ``time_held[5]``
=====  =======================  ===========  =========================================================

The worst setup path is the evolution loop, from the registered link read
through the repair buffers of its long select net (``wire30509`` to
``wire30512``) into the chain length queue. An excerpt of the derated
timing report follows.

.. code-block:: text

   Startpoint: lb_rd_data[8]$_DFF_P_
   Endpoint: u_link_evolution.queue_length[44]$_DFFE_PN0P_
        2    0.044    0.184    0.509    2.547 ^ lb_rd_data[8]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1    0.046    0.160    0.297    3.228 ^ wire30512/X (sg13g2_buf_2)
        1    0.044    0.152    0.264    4.007 ^ wire30509/X (sg13g2_buf_2)
        1    0.042    0.623    0.617    5.287 ^ _49697_/Y (sg13g2_nor4_2)
        8    0.087    0.087    0.162    6.994 ^ place15939/X (sg13g2_buf_8)
        3    0.076    0.142    0.275    8.479 ^ wire30242/X (sg13g2_buf_4)
                                        8.492   data arrival time
                                        0.108   slack (MET)

5. Before and after
===================

The main figures of runs r32, r37 and r38 are compared below.

==============================  ==========  ==========  ==========
Figure                          r32         r37         r38
==============================  ==========  ==========  ==========
setup, func slow (ns)           +0.051      -0.055      +0.108
endpoints missing setup         0           2           0
hold / removal, fast (ns)       +0.039      +0.036      +0.040
slew pins over, slow            28          0           0
worst data slew, slow (ns)      1.048       0.792       0.788
trunks failing                  90          0           0
router markers, antennas        0, 0        0, 0        0, 0
power, typical (mW)             48.6        48.6        48.6
IR drop VDD / VSS               0.074% /    0.093% /    0.093% /
                                0.055%      0.052%      0.052%
cell area (um2)                 1,004,035   1,006,328   1,006,449
==============================  ==========  ==========  ==========

6. Verdict
==========

Run r38b, at commit 2e57b8e on r38's build, reported every stage unchanged
and ran the sign-off command, which ends as follows:

.. code-block:: text

   SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its own checks and ``make views`` passed again (``signoff: 0 steps
failed``, 06:40 to 07:39). Run r38c then renewed ``runs/signoff.csv`` from
this build with ``--record``, and the run with ``--release`` against the
new record ended in the same line, ``SIGNOFF PASS seeder: 29 passed``.

The lock check has nothing to compare in a checkout that stands alone, no
view is listed for the rebuilt check, and the block has no frozen part,
hardened sub-block or planted fault. Its main figures are given below.

==============  ======================================================================
Check           Result
==============  ======================================================================
bench, gatesim  17 of 17 items, 24 of 24 items; workload slice 1,024 load cycles,
                5,118 cycles from last hit to last seed
coverage        lines 97.97%, branches 98.14%
mutants         29 of 30 caught, 19 of 20 in control logic caught
slack           setup +0.108 ns (slow, derated), +1.545 ns (typical), +2.093 ns
                (fast); hold +0.047 ns func, removal +0.040 ns shift, fast corner
electrical      no pin over its limit, worst slew 0.788 ns at the slow corner
clocks          register clock transition 34.4 ps, ``link_clk`` port skew 0.265 ns
routing         0 opens, 0 shorts, 0 rule violations on 62,030 signal nets
power, ir       48.62 mW at the typical corner; 0.093% on ``VDD``, 0.052% on ``VSS``
drc, lvs        590 KLayout rules, no marker; 153,577 instances, 62,360 nets and
                479 ports compared
==============  ======================================================================

7. Not checked
==============

The ECO shift round (``make eco-shift``) has not run since the rounds hold
the trunks. It is out of the chain, and the shift-mode hold and removal
checks of the sign-off pass without it (+0.040 ns). The stall of the ECO
round on run r34's route, which was not routed with held trunks, was not
diagnosed. The timing report script reads the constraints before the
parasitics; its slacks agree with the sign-off's to the picosecond in this
run, but the order was not changed.
