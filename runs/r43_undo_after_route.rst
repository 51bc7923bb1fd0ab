==========================================================
r43 Release 1.3 routed misses put back
==========================================================

1. Run
======

Run r43 continues run r42's build with the undo step after routing, by
hand in the order of ``make eco2``: ``eco/eco2/undo.tcl`` on run r42's
routed database, then ``eco/eco2/route.tcl`` from the undo's database,
the GDS, ``signoff run signoff/seeder-eco2.toml`` and the own checks and
views, at eight threads. It took two tries, r43a (21:06 to 21:47) and r43b
(from 21:37).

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

ROUTE

3. Sign-off
===========

RESULTS
