==========================================================
r44 Release 1.3 routes with a fresh global route
==========================================================

1. Run
======

Run r44 is ``make eco2-gds`` at eight threads on the build of runs r42
and r43 (a copy of run r40's build, whose release 1.2 database is the
signed-off one). Its first try, r44a (commit f82431f), made the three
steps again and the first route with the global route below, and stopped
in the antenna repair of the second route. Its second try, r44b (commit
329ca22, 00:22 to 02:20), ran every stage of ``make eco2`` again from
step 1, since the step library had changed, and ended with a GDS. The
steps and the first route of r44a and r44b are equal to the last digit.
A second undo round then ran by hand on r44b's result (r44c, 02:30 to
02:44), and a third one on r44c's (r44d, 03:12 to 03:26), in the order of
``make eco2``. The third round was the first with the rule that removes
an ECO diode on a miss (section 4), which the undo of the commit that
carries this record applies in every round. The stamp of ``make eco2``'s
last stage predates that commit, so the next ``make eco2`` runs the three
rounds again, and its result can differ from r44's.

==============================================  ==============
Steps of run r44                                Wall time
==============================================  ==============
step 1, ties, and its timing in both modes      00:22 to 00:26
step 2, buffers, checks and timing              00:26 to 00:39
step 3, downsizing, checks and timing           00:39 to 00:53
first route, fill, extraction                   00:53 to 01:37
undo round 1 and second route                   01:37 to 02:20
GDS, sign-off of round 1 (own checks stopped)   02:20 to 02:50
undo round 2 and third route (r44c)             02:30 to 02:44
GDS, sign-off, own checks and views of r44c     02:44 to 03:12
undo round 3 and fourth route (r44d)            03:12 to 03:26
GDS, sign-off, own checks and views of r44d     03:26 to 03:55
==============================================  ==============

2. Global route of the changed nets
===================================

In a fresh session, ``global_route -start_incremental`` and
``-end_incremental`` route nothing, since the router has no nets of its
own until a global route has run in that session. On run r43a's final
database, four of its open nets were taken off and back on a pin between
the two commands, and none got a route guide. Run r42's changed nets
were then, by inference, routed by the detailed router along the guides
that release 1.2's database kept, which fits its 48 iterations, and the
new output nets of r43a's put-back buffers, which had no guide, not at
all. A plain ``global_route`` after the changes routes exactly the
signal nets without a wire. On the same database it routed the 235 open
nets and nothing else, with the routed wires taken off its capacity:

::

    Layer         Resource        Demand        Usage (%)
    Metal2           88776           544            0.61%     (flow's global route: 179267)
    [INFO GRT-0014] Routed nets: 235

The route step now destroys the wires and guides of the changed nets and
runs a plain global route. The first route of r44 routed 6,397 nets in
25 s with no overflow, and the detailed route then needed 7 iterations in
place of 48:

==================================  ==========================  ==========================
Figure                              Run r42 (release 1.2 guides) Run r44 (own global route)
==================================  ==========================  ==========================
nets routed again                   6,382                        6,397
violations, iterations 0 to 2       31,806, 3,474, 2,590         19,289, 2,624, 2,129
iterations to 0 violations          48                           7
antenna rounds, diodes              3, 135                       2, 93
nets moved by the router            1,209                        1,027
wall time of the route step         115 min                      44 min
setup, slow corner, routed          -0.414 ns                    -0.503 ns
pins over the slew limit            15                           88
==================================  ==========================  ==========================

The first route misses setup and slew by more than r42's, on nets of
removed and downsized buffers that it routed longer than the placement
estimates. The undo after routing exists for these misses.

3. Antenna repair fault
=======================

Runs r43b and r43c and r44a stopped in ``RepairAntennas::setDiodeLoc``,
reading ``dbInst::getBBox``, in the antenna repair after the second
route. The repair names a new diode ``ANTENNA_`` and the count of diodes
in the block plus one. Release 1.2 holds ``ANTENNA_1`` to ``ANTENNA_261``
and the first route of r44 added ``ANTENNA_262`` to ``ANTENNA_354``. The
undo removed ``ANTENNA_347`` and ``ANTENNA_349``, which stood in places
of cells to put back, so the block held 352 diodes, and the repair made
``ANTENNA_353``, which existed. The instance was not created, and the
placement of the missing instance crashed. Run r43a had no antenna
violation in its second route and so did not meet the fault.

The undo now gives the freed names to the last diodes of the first route
(``ANTENNA_353`` became ``ANTENNA_347`` and ``ANTENNA_354`` became
``ANTENNA_349``), and puts the changes back in its own session. A hand
run of the undo and second route at four threads on r44a's first route
then finished, and r44b equals it.

4. Undo rounds
==============

==================================  ==============  ==============  ==============
Figure                              Round 1         Round 2         Round 3
==================================  ==============  ==============  ==============
setup at the start, slow corner     -0.503 ns       -0.146 ns       -0.177 ns
pins over the slew limit            88              6               6
cells on the misses                 559             176             45
removals put back                   272             39              2
resizes put back                    72              14              3
diodes cleared from places          2               1               0
diodes on a miss removed            (no rule)       (no rule)       2
nets routed again                   651             106             8     
router violations by iteration      2,248, 229,     345, 33, 36,    59, 4, 1, 0
                                    172, 1, 0       2, 2, 0
antenna rounds (nets, diodes)       9, 11; 1, 1;    none needed     none needed
                                    1, 1
==================================  ==============  ==============  ==============

Round 1's sign-off (r44b, ``--record``) ended as below. The two setup
misses run from ``u_link_evolution.issue_bank[0]`` into the B_MEN pin of
link bank 0, where the output net of ``_57196_`` (``sg13g2_o21ai_1``)
came out at 42 fF and 0.66 ns of slew, and the six slew pins include the
first route's diode ``ANTENNA_317`` (1.092 ns) and ``place22625``
(1.088 ns). The undo's own timing of the same database gave the same
-0.146 ns. A second round therefore ran from the route of the first.

::

    SIGNOFF FAIL seeder-eco2 (not signed off): 27 passed; failed: slack, electrical, goals;
      not applicable: rebuilt, levels, faults, record

Routing, LVS, parasitics and antennas pass from round 1 on. The second
round put back the changes on those misses, and its route made a new
one: ``lb_rd_data[54]`` now drives 173 fF and 1.089 ns of slew, and its
path into the B_ADDR[4] pin of link bank 0 misses setup by 0.177 ns. The
six slew pins of round 1 stayed, since no change that the round put back
was on their nets. The net of ``lb_rd_data[54]`` joins the flip-flop to
``place22625``, 14 um away, and the first route's diode ``ANTENNA_317``,
placed 400 um south of both. ``ANTENNA_346``, on the net of
``place16118`` (0.979 ns), is the other diode among the six pins, and
its placement was not measured. These diodes are cells on the misses but
no change, so the undo now removes an ECO diode that is itself on a miss
and routes its net again, where antenna repair adds a diode back if the
net needs one. Round 3, the first with this rule, removed both diodes and
put back 5 changes. Its route needed no antenna repair, and slack and
slew then passed (``--only slack,electrical``): setup +0.060 ns at the
slow corner on ``lb_rd_data[9]`` to ``u_link_evolution.queue_length[44]``,
and no pin over its slew limit, the worst at 0.869 ns.

5. Sign-off of r44c and r44d
============================

``signoff run signoff/seeder-eco2.toml --record`` on r44c's database ended:

::

    SIGNOFF FAIL seeder-eco2 (not signed off): 27 passed; failed: slack, electrical, goals;
      not applicable: rebuilt, levels, faults, record

and on r44d's database:

::

    SIGNOFF OPEN seeder-eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt,
      levels, faults, record

The two open goals are power and the setup target of +0.100 ns, both on
the pending list. The figures are given below against release 1.2 and
runs r43a and r44c.

==================================  ==============  ==============  ==============  ==============
Figure                              Release 1.2     Run r43a        Run r44c        Run r44d
==================================  ==============  ==============  ==============  ==============
power on the workload               48.77 mW        48.40 mW        48.45 mW        48.44 mW
standard-cell area                  1,007,720 um2   940,193 um2     941,156 um2     941,211 um2
placed standard cells               62,127          55,303          55,369          55,369
setup, func, slow corner            +0.108 ns       +0.127 ns       -0.177 ns       +0.060 ns
hold, worst of all corners, modes   +0.040 ns       +0.038 ns       +0.035 ns       +0.035 ns
slew pins over the limit            0               0               6               0
open nets                           0               235             0               0
antenna nets                        0               0               0               0
==================================  ==============  ==============  ==============  ==============

In r44d the recovery keeps 3,956 shared ties, removes 2,065 data buffers
and 838 hold delay cells (6,859 start cells with the ties, by the
command's count) and downsizes 1,249 cells, and the antenna rounds added
101 diodes. No start cell moved, and the frozen check passes 8 of 8
items. Setup is +1.557 ns at the typical and +2.101 ns at the fast corner,
and functional hold +0.121, +0.110 and +0.048 ns at the slow, typical and
fast corners. The worst slew is 0.869 ns. The power groups are 17.61 mW of
clock, 15.45 mW of flip-flops, 12.37 mW of SRAMs and 3.01 mW of other
logic. The own checks and views of r44c and of r44d passed (21 of 21
views each).

Not run: a fourth undo round or another change for the last 0.040 ns of
setup, and ``make signoff`` of the three releases from a clean checkout.
