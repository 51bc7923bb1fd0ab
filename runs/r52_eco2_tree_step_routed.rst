==========================================================
r52 Release 1.3 with the corrected tree step, routed
==========================================================

1. Run
======

Run r52 is ``make eco2-signoff NUM_THREADS=7`` at commit 4427e13 on a
copy of run r50's build folder, whose releases 1.1 and 1.2 are run r48's.
It rebuilt tie sharing (its library had changed) and every later step of
release 1.3, with the tree step as corrected by run r51, and ran the
sign-off and the own checks in turn. It ran beside run r53, with 7
threads each, from 21:07 to the GDS at 23:53 (2 h 46 min), and the
sign-off took from 23:57 to 00:15.

2. Tree step
============

The step resized the same cells as trial r51d. The functional session
picked 150 cells, and the shift session joined 147 of them to their
trunks, with one drawing refused:

::

    tree: 147 input pins joined to their trunks
    tree: refused     1  draw: no free track off a Metal4 trunk: Metal5
    tree: shift, leaf sg13g2_buf_8: 110
    tree: shift, leaf sg13g2_buf_2: 15
    tree: shift, leaf sg13g2_buf_4: 14
    tree: shift, sram sg13g2_buf_8: 8

The fresh sessions found the ``rst_n`` and ``scan_in`` port paths against
the gates by estimate, as in run r51, at +0.014 ns of hold for the reset
synchronizer at the fast corner. The sign-off reads +0.038 ns.

3. Recovery steps and routes
============================

=============================================  ============================================
Step                                           Run r52 (run r50)
=============================================  ============================================
Data buffers and hold delay cells, checks      3,222 kept in func, 3,220 in shift (3,219)
Downsizing, checks                             1,340 kept in func, 1,339 in shift (1,344)
First route                                    6,549 nets, 1,069 moved, 0 violations
Put back, rounds 1 / 2 / 3                     288 / 0 / 0 (309 / 29 / 0)
Cells sized up on the last setup misses        2 (0)
=============================================  ============================================

Rounds 2 and 3 each found two functional setup misses with nothing of
their own to put back, and the sizing-up step then sized up two buffers
on ``u_link_evolution.queue_length[44]``. No resized tree cell lay on the
helping side of a miss in any round.

4. Sign-off
===========

::

    PASS  frozen       8 of 8 items passed, 499 s
    PASS  routing      6 of 6 items passed, 708 s
    OPEN  goals        9 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
            fail power_mw: 47.837 (at most 47.3)
    figures: ... cell_area_um2=9.366e+05 ... power_mw=47.837 period_ns=7.3 setup_slack_ns=0.11434 hold_slack_ns=0.037812 ...
    SIGNOFF OPEN seeder-eco2 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Routing passes, so the tree step of the release commit drew no second
via. The own checks and views passed. Power fell by 0.15 mW from run
r50's 47.98 mW with 39 more resized tree cells, and stays 0.54 mW over
the target.

5. Not checked
==============

The tree census of the final database was not run for this build.
