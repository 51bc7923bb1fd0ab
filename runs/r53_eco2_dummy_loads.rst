==========================================================
r53 Release 1.3 with the dummy loads resized
==========================================================

1. Run
======

Run r53 is ``make eco2-gds NUM_THREADS=7`` at commit 8385416 on a copy of
run r50's build folder, whose releases 1.1 and 1.2 are run r48's, with
the sign-off (``--record``), the own checks and the views after it. The
tree step of this commit treats the tree builder's dummy loads that are
buffers as candidates, as section 11 of the plan names every tree buffer
below the roots. It ran beside run r52, with 7 threads each.

The first attempt, at commit 5c2dab0, ran from 21:42 to its first route.
That route held 349 of the 368 trunks and cleared the wires of the other
19, because the route step told a resized load's trunk by its rule, which
the trunks have lost at that point of the step. It was stopped by hand at
22:46. Commit 8385416 tells the trunks by their list, and the route step
now stops when a trunk is among the nets to route again or fewer trunks
are held than there are. A sizing record that names the trunk buffer
``clkbuf_5_11__f_fit_clk``, given to the step as a bad input, stopped it:

::

    Error: route.tcl, 86 eco2: trunk clknet_3_2_0_fit_clk is among the nets to route again

The second attempt reused the first attempt's tie, tree, buffer and
downsizing stages, whose inputs had not changed, and ran the first route
from 22:49, the undo rounds from 23:34 and the GDS at 00:41.

2. Tree step
============

The leaf and SRAM clock buffers took the same masters as in run r52. Of
the 157 dummy loads that are buffers, 120 were resized:

==============================  ==========  ==========  ========
Dummy loads                     Candidates  Resized     Refused
==============================  ==========  ==========  ========
``sg13g2_buf_16`` on leaf nets  69          64          5
``sg13g2_buf_8`` on leaf nets   39          37          2
``sg13g2_buf_16`` on trunks     49          19          30
==============================  ==========  ==========  ========

::

    tree: shift, 120 of 157 dummy loads resized
    tree: shift, load sg13g2_buf_16 to sg13g2_buf_2: 67
    tree: shift, load sg13g2_buf_16 to sg13g2_buf_8: 9
    tree: shift, load sg13g2_buf_8 to sg13g2_buf_2: 37
    tree: shift, load sg13g2_buf_16 to sg13g2_buf_4: 7

The 30 loads on trunks that kept their master had no free ruled track
from the trunk to the moved pin (82 refused tries over the three smaller
masters). The 7 loads on leaf nets were held by their drivers' siblings
or the gates. A resized load moved its driver's rise delay by up to
7.3 ps at the slow corner, and the 92 driver groups with a resized load
spread by at most 9.9 ps late and 4.3 ps early. The report also shows
what the leaf level alone does one level up: in 4 of the 24 driver groups
without a resized load, the drivers already spread by 11.0 to 13.8 ps,
because the smaller leaf inputs made some trunk buffers faster than their
siblings. The leaf level's agreement covers only the leaves' own input
nets, so this was not judged before, and the loads there keep their
masters.
The step's own sessions found no endpoint against the gates. The fresh
sessions found the ``rst_n`` and ``scan_in`` port paths against them by
estimate, as in runs r51 and r52, at +0.0175 ns of hold for the reset
synchronizer at the fast corner.

3. Recovery steps and routes
============================

=============================================  ============================================
Step                                           Run r53 (run r52)
=============================================  ============================================
Data buffers and hold delay cells, checks      3,225 kept in func, 3,223 in shift (3,220)
Downsizing, checks                             1,353 kept in func, 1,352 in shift (1,339)
First route                                    6,642 nets, 1,055 moved, 0 violations
Put back, rounds 1 / 2 / 3                     392 / 28 / 0 (288 / 0 / 0)
Cells sized up on the last setup misses        2 (2)
=============================================  ============================================

The first route routed the 101 leaf nets of the resized loads again with
the other changed nets. No resized tree cell lay on the helping side of
a miss in any round (80, 13 and 1 functional misses, 3 shift misses
each round). The sizing-up step sized up the same two buffers on
``u_link_evolution.queue_length[44]`` as in run r52.

4. Sign-off
===========

The first sign-off of the database, at commit 8385416 with ``--record``,
failed the frozen check on the except entry for the dummy loads, which
matched no change, since the check does not count a cell that drives
nothing:

::

    FAIL  frozen       7 of 8 items passed, 470 s
            fail listed: 1 frozen.except names that match no change: clkload*

It was stopped, the entry was removed (commit 0fe26da), and the sign-off
ran again with ``--record``. Every check passed but the goals, which
failed only on the pending row of the power target, now met:

::

    FAIL  goals        10 of 11 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row seeder-eco2:goals:power_mw: remove the row
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=9.3421e+05 wire_length_um=3.9562e+06 power_mw=46.991 period_ns=7.3 setup_slack_ns=0.1228 hold_slack_ns=0.043765 ...

With the row removed and the figures recorded (commit c34364b),
``signoff run signoff/seeder-eco2.toml --release`` in the checkout, with
the lock compared, ends:

::

    SIGNOFF PASS seeder-eco2: 31 passed; not applicable: rebuilt, levels, faults

The worst hold is the removal of the reset synchronizer from ``rst_n`` in
the shift mode at the fast corner, +0.044 ns, and the worst functional
hold +0.048 ns from ``scan_in[5]``. The own checks and views passed, 0
steps failed: 55,360 placed cells, the trunk check with 368 trunk nets and
one pin stub of 3.76 um, the clock-transition check at every corner and
mode and 21 of 21 views.

5. Power
========

The sign-off reads 46.991 mW against 47.3 mW. The census of the final
database with the sign-off's own power table gives:

::

    Power by group
                                                   cells     area_um2 internal_mw switching_mw leakage_mw   total_mw
    clock                                           1785        66737     10.619      5.549     0.0022     16.171
    sequential                                      7247       460950     15.027      0.418     0.0050     15.449
    macro                                              9       611148     12.365      0.008     0.0011     12.374
    combinational                                  46328       406520      1.049      1.943     0.0056      2.997

    load sg13g2_buf_16                35       1588       0.250        0.000     0.0001     0.250
    load sg13g2_buf_2                104        943       0.124        0.000     0.0000     0.124
    load sg13g2_buf_4                  7        102       0.009        0.000     0.0000     0.009
    load sg13g2_buf_8                 11        259       0.043        0.000     0.0000     0.043

The dummy loads that are buffers draw 0.426 mW against 1.140 mW in
release 1.2, the leaves 9.473 mW against 10.033 mW and the trunks
5.905 mW against 6.009 mW, and the tree 16.171 mW against 17.629 mW.
The late insertion delays moved by at most 0.024 ns:

::

    clock      corner   late_min  late_max  late_skew   late_min  late_max  late_skew
    clk        slow        1.906     2.233      0.327      1.900     2.253      0.354
    clk        fast        0.827     1.001      0.174      0.822     0.998      0.175
    link_clk   slow        1.400     1.710      0.310      1.376     1.706      0.331
    sc_clk     slow        0.526     0.549      0.023      0.513     0.533      0.020

6. Not checked
==============

No ``make signoff`` from a clean checkout has built this release, and
releases 1.1 and 1.2 were not rebuilt: their databases are run r48's.
The bad input of section 1 was given to the route step of commit 8385416
alone, not to a whole build. The spread of the trunk buffers above the
resized leaves (section 2) is judged by no rule of the step.
