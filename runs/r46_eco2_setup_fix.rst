==========================================================
r46 Release 1.3 with the last setup misses sized up
==========================================================

1. Run
======

Run r46 is ``make eco2-gds`` at 14 threads on a clone of commit 05fda18,
whose build folder is run r44's (a copy of run r40's build, whose
release 1.2 database is the signed-off one, with run r44's steps 1 to 3
and first route). The stamps of those stages matched, so make ran stage
5 only: the three undo rounds, each with its route, and then the new
sizing-up step of section 2 with its route. The GDS followed, and then
``signoff run signoff/seeder-eco2.toml --record`` beside ``make
own-checks`` of the ECO. The sign-off was run again with ``--record`` in
the project's checkout (r46b) after the pending list had lost its setup
row, which the first sign-off asked to remove. Both sign-offs read the
same database.

==============================================  ==============
Stage 5 of run r46                              Wall time
==============================================  ==============
undo round 1 (session)                          04:50 to 04:52
route of round 1                                04:52 to 05:24
undo round 2 and its route                      05:24 to 05:33
undo round 3 and its route                      05:33 to 05:42
sizing up (session)                             05:42 to 05:45
route of the sized-up cells                     05:45 to 05:51
GDS                                             05:51 to 05:52
sign-off beside own checks and views            05:52 to 06:21
sign-off again in the checkout (r46b)           06:22 to 06:30
==============================================  ==============

2. Sizing up on the last misses
===============================

Run r44's third round left ``lb_rd_data[9]`` to
``u_link_evolution.queue_length[44]`` at +0.060 ns. The path was read in
release 1.2's database and in r44's, at the slow corner of the
functional mode with each database's own extraction. Release 1.2 reads
+0.108 ns on the same endpoint (from ``lb_rd_data[8]``). In r44's
database the path holds no removed buffer and no resized cell, and one
changed net (``_13712_``, whose load fell from 26 to 22 fF). The 0.048
ns are spread over the stages, where unchanged nets of the path read more
capacitance, for example ``net30482`` from 44 to 48 fF and ``_07848_``
from 42 to 44 fF. Which new wires beside them cause this was not traced.
The undo puts back only changes on a miss, so a fourth round could not
reach this path.

``eco/eco2/fix.tcl`` therefore runs after the last round, on the routed
database and its own extraction at the three corners of the functional
mode (Seeder specification, section 16.3). For each setup endpoint under
+0.100 ns at the slow corner, each logic cell or data buffer of the
path's worst route is tried at each larger drive of its function, in
place, where the larger cell fits the free sites of its row, and the
swap that gains the path most is taken, up to six cells, until the path
reaches +0.130 ns. A swap is kept only where no other endpoint falls
under +0.100 ns, no corner's worst setup or hold slack falls where it lies
under the target, no slew or load check is added and the paths through
the cell keep 0.107 ns of hold. The nets of the swapped cells are routed
again as after an undo. make runs the step in stage 5 after the third
round, and routes only if a cell was sized up.

A hand run on a scratch copy of r44d's database (two cells sized up,
``wire30512`` to ``sg13g2_buf_8`` and ``place15937`` to ``sg13g2_buf_2``;
four nets routed again, 0 violations, 0 antenna nets) gave +0.155 ns on
the path and +0.109 ns as the slow corner's worst, with its own timing of
the result, before the step was committed.

3. Undo rounds
==============

Round 1 equals run r44's round 1 to the count. Round 2 differs, since
the rule that removes an ECO diode on a miss now runs in every round: it
removed ``ANTENNA_350`` and ``ANTENNA_317`` one round earlier than r44.

==================================  ==============  ==============  ==============
Figure                              Round 1         Round 2         Round 3
==================================  ==============  ==============  ==============
setup at the start, slow corner     -0.503 ns       -0.146 ns       +0.060 ns
pins over the slew limit            88              6               3
cells on the misses                 559             176             28
removals put back                   272             39              1
resizes put back                    72              14              3
diodes cleared from places          2               1               0
diodes on a miss removed            0               2               1
nets routed again                   651             107             6
router violations by iteration      2,248, 229,     318, 34, 37,    49, 1, 0
                                    172, 1, 0       2, 2, 0
antenna rounds (nets, diodes)       9, 11; 1, 1;    none needed     none needed
                                    1, 1
cells added after the route         104             101             100
==================================  ==============  ==============  ==============

The route of round 3 made a new miss: the B_MEN pin of link bank 0 read
-0.024 ns at the slow corner, beside ``queue_length[44]`` at +0.060 ns,
with no pin over its slew limit. The sizing-up step took both:

==================================  ======================  ==========================================
Cell                                Cell before and after   Endpoint, slack after the swap (own timing)
==================================  ======================  ==========================================
``_50584_``                         nor2_1 to nor2_2        link bank 0 B_MEN, +0.028 ns
``_57051_``                         inv_2 to inv_4          link bank 0 B_MEN, +0.054 ns
``place18732``                      buf_1 to buf_2          link bank 0 B_MEN, +0.108 ns
``_57100_``                         nor4_1 to nor4_2        link bank 0 B_MEN, +0.149 ns
``wire30512``                       buf_2 to buf_8          ``queue_length[44]``, +0.113 ns
``place15937``                      buf_1 to buf_2          ``queue_length[44]``, +0.155 ns
==================================  ======================  ==========================================

Four of the six cells had been downsized by step 3 and went back to
their release 1.2 cells, so they no longer count as resized. Two are
larger than in release 1.2. The route of their 16 nets needed 4
iterations to 0 violations and no antenna repair, and the router moved
2 other nets. The step's own timing of the result read +0.109 ns at the
slow corner.

4. Sign-off
===========

``signoff run signoff/seeder-eco2.toml --record`` in the clone ended
(the clone has no lock to compare):

::

    SIGNOFF FAIL seeder-eco2 (not signed off): 28 passed; failed: goals; not applicable: lock,
      rebuilt, levels, faults, record

The goals check failed only because the pending list still held the
setup row while setup passed ("nothing fails under the pending row"). With
the row removed, the sign-off in the checkout (r46b) ended:

::

    SIGNOFF OPEN seeder-eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt,
      levels, faults, record

The one open goal is power, on the pending list. The figures are given
below against release 1.2 and run r44d.

==================================  ==============  ==============  ==============
Figure                              Release 1.2     Run r44d        Run r46
==================================  ==============  ==============  ==============
power on the workload               48.77 mW        48.44 mW        48.44 mW
standard-cell area                  1,007,720 um2   941,211 um2     941,227 um2
placed standard cells               62,127          55,369          55,367
setup, func, slow corner            +0.108 ns       +0.060 ns       +0.109 ns
setup, func, typical and fast       \-              +1.557, +2.101  +1.557, +2.101
hold, worst of all corners, modes   +0.040 ns       +0.035 ns       +0.035 ns
hold, func, slow, typical, fast     \-              +0.121, +0.110, +0.122, +0.110,
                                                    +0.048          +0.048
worst slew, slow corner             \-              0.869 ns        0.869 ns
start cells removed                 \-              6,859           6,860
cells resized                       \-              1,249           1,247
antenna diodes added                \-              101             100
nets rerouted (sign-off)            \-              14,534          14,536
static IR drop                      0.092%          0.088%          0.088%
==================================  ==============  ==============  ==============

The 6,860 removed start cells are 3,956 ties, 2,066 data buffers and 838
hold delay cells, and the 1,247 resized cells are 1,245 downsized and 2
sized up. No start cell moved, and the command counts 0 added cells (the
diodes are not counted); the ECO's own count is 100 diodes, at the
census bound of 100. The power groups are 17.61 mW of clock, 15.45 mW of
flip-flops, 12.37 mW of SRAMs and 3.01 mW of other logic. The port skew
is 0.271 ns and the register clock transition 34.5 ps.

The own checks passed in the clone (0 of 9 steps failed): floorplan
checks 793 of 793, outline, scan shift 10 chains, reset X 4 outputs,
clock transitions at every corner and mode (0.243 ns worst), trunks (368
trunk nets, one pin stub of 3.76 um), no TopMetal2, the derated timing
report, and 21 of 21 views loaded back.

Not run: ``make signoff`` of the three releases from a clean checkout.
The shift mode is timed by the sign-off but not by the sizing-up step.
