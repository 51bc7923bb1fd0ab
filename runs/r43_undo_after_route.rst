==========================================================
r43 Release 1.3 routed misses put back
==========================================================

1. Run
======

Run r43 continues run r42's build with the undo step after routing, by
hand in the order of ``make eco2``: ``eco/eco2/undo.tcl`` on run r42's
routed database, then ``eco/eco2/route.tcl`` from the undo's database,
the GDS, ``signoff run signoff/seeder-eco2.toml`` and the own checks and
views, at eight threads. It took three tries: r43a (21:06 to 21:47), which
has a sign-off, and r43b (21:37 to 21:52) and r43c (21:55 to 22:08),
which stopped in antenna repair.

The first two tries of the undo stopped at the placement check, because a
resized cell put back to its larger start size overlapped an antenna
diode of the first route (``place16114``, ``sg13g2_buf_4``, over
``ANTENNA_393``). The undo now removes such a diode and routes its net
again. Three diodes were removed so.

2. Undo
=======

Timed with its own extraction, run r42's database had 496 cells on the
misses: the paths under +0.100 ns of setup or +0.030 ns of hold at any
corner, the 15 pins over their slew limit and the two nets over the
antenna ratio. The undo put 280 changes back under their own names, cells
and places: 216 removed buffers and hold delay cells and 64 resized
cells. 3,000 removals and 1,274 resizes stay. The second route cleared the
wires of 544 of 55,221 signal nets (0.99%), the nets of the changes put
back, the 19 nets without a wire and the nets of the three diodes.

The second route went 591, 101, 69, 1, 1 and 0 violations, and its
antenna check found no net over the ratio, so no diode was added. The
router moved 30 more nets.

3. Sign-off of r43a
===================

::

    SIGNOFF FAIL seeder-eco2 (not signed off): 23 passed; failed: antenna, slack, electrical,
      goals; open: routing, lvs, parasitics, record; not applicable: rebuilt, levels, faults

Setup, slew and antennas now pass. The antenna, slack, electrical and goal
checks fail only because their pending rows have nothing under them, and
the rows were removed. The figures are given below against run r42.

==================================  ==============  ==============  ==============
Figure                              Target          Run r42         Run r43a
==================================  ==============  ==============  ==============
power on the workload               at most 47.3    48.40 mW        48.40 mW
standard-cell area                  at most 960000  937,555 um2     940,193 um2
placed standard cells               at most 56000   55,090          55,303
setup, func, slow corner            at least 0.100  -0.414 ns       +0.127 ns
hold, worst of all corners, modes   at least 0.030  +0.038 ns       +0.038 ns
slew pins over the limit            none            15              0
antenna nets                        none            2               0
open nets                           none            19              235
==================================  ==============  ==============  ==============

Setup is +1.558 ns at the typical and +2.102 ns at the fast corner, and
hold in the functional mode +0.140, +0.120 and +0.052 ns at the slow,
typical and fast corners. The frozen check passes 8 of 8 items, and the
command counts 6,956 cells removed, 1,274 resized, none moved or added,
and 14,791 nets rerouted.

The 235 open nets are the new output nets of the buffers put back. The
undo session made them, and the route session opened them by taking a pin
off and back on after its incremental router had started, but the router
gave them no route: a net made before the router starts and with no
route of its own is left alone. The own checks on r43a's database passed
but the views, which were not finished when the next try began.

4. r43b
=======

The undo now decides in its own session which changes go back, and the
route session puts them back after its incremental router has started,
as release 1.2's ECO made its new nets. In r43b the undo chose 211
removals and 63 resizes, three diodes left a place, and the route cleared
533 nets. The detailed route went 1,273, 197, 148 and 0 violations, and
then antenna repair, on 7 nets, stopped with a segmentation fault in
``RepairAntennas::setDiodeLoc`` reading ``dbInst::getBBox``. The three
diodes had been removed in the same session after the router had started,
and the repair still held them. The diodes are now removed in the undo
session, before the router starts, and their nets are routed again with
the changes. Run r43c, with that change (21:55 to 22:08), chose the same
changes and removed the same three diodes in the undo session. Its route
went 1,299, 202, 155 and 0 violations, and antenna repair, on 6 nets,
stopped with the same fault. The fault therefore comes with the changes
put back after the router has started, not with the diodes, and is not
understood yet. R43a, which put the changes back before the router
started, finished its antenna rounds. The undo step of this commit is
r43c's, and it does not finish.
