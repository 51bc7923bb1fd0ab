==========================================================
r50 Release 1.3 with the clock-tree step
==========================================================

1. Run
======

Run r50 is ``make eco2-gds NUM_THREADS=14`` at commit 754cc89 on a build
folder whose releases 1.1 and 1.2 are run r48's clean build, with release
1.2's ECO stamp matched to the shared trunk holding (a rebuild of release
1.2 with it gave a byte-identical database, DEF, Verilog and log counts).
It ran from 17:25:52 to 19:18:35 (1 h 53 min), and the sign-off of
``signoff/seeder-eco2.toml`` then ran beside the own checks and views
until 19:40:06. Release 1.3's steps were all rebuilt: tie sharing, the
new tree step, buffer removal, downsizing, the first route, three undo
rounds with their routes and the sizing-up step.

2. Tree step
============

The functional session picked a smaller buffer for 1,067 of the 1,092
leaf and SRAM clock buffers. The shift session could join the moved input
pin to its trunk on a free ruled track for only part of them, and with the
siblings' delays held within 10 ps of each other, 108 were kept:

==================  =====
Level and master    Cells
==================  =====
leaf sg13g2_buf_8   76
leaf sg13g2_buf_4   10
leaf sg13g2_buf_2   15
sram sg13g2_buf_8   7
==================  =====

Most refusals were the Metal5 jog off a Metal4 trunk (468 tries) or the
Metal4 landing pad under a Metal5 trunk (314 tries), where the signal
routing of release 1.2 holds the track. Each of the 58 groups with a resized member
agreed within 10 ps at the slow and the fast corner (the worst spreads
were 10.0 ps late and 4.1 ps early), and the step's own sessions found no endpoint
against its gates after the level. Run r51 found that the functional gates
had judged the 1,067 picks rather than the 108 kept, and that the output
nets that a plan may cross were passed as objects, so no plan crossed
any other net's wire; both are fixed since. The timing of the step at the
three corners, by estimate on release 1.2's extraction:

::

    eco2_1_ties func             fast     setup    1.914 ns  TNS     0.000 ns  hold    0.032 ns
    eco2_1_tree func             slow     setup    0.113 ns  TNS     0.000 ns  hold    0.150 ns
    eco2_1_tree func             fast     setup    1.991 ns  TNS     0.000 ns  hold    0.021 ns
    eco2_1_tree shift            fast     setup   37.814 ns  TNS     0.000 ns  hold    0.014 ns

The fresh timing sessions read the SDC again, which moved the ``clk``
reference register of the port budgets to a register of the gated
``find_clk`` tree (run r51), so the hold of the ``rst_n`` and ``scan_in``
paths fell by 0.057 ns at the fast corner. The sign-off, with its own
derates, reads +0.040 ns of hold at the end.

3. Recovery steps and routes
============================

============================================  ============================================
Step                                          Run r50 (run r48)
============================================  ============================================
Ties shared within 40 um                      3,956 removed (3,956)
Data buffers and hold delay cells removed     3,219 by the checks (2,904)
Cells downsized                               1,344 by the checks (1,245)
First route                                   6,514 nets, 1,054 moved, 0 violations
Put back, rounds 1 / 2 / 3                    309 / 29 / 0 (344 / 53 / 4)
Misses in shift mode, each round              3, with 5 cells put back
Resized tree cells on a helping side          0 on 56, 11 and 1 functional misses
Cells sized up on the last setup misses       0 (6)
Antenna diodes added                          99 (100)
============================================  ============================================

The undo of round 1 moved two antenna diodes of the first route behind
their restored buffer with the gates that they guard, and no diode of the
final database lies more than 41 um from a pin of its net. The final
database removes 6,916 cells, resizes 1,373 (108 tree cells and 1,265
downsized) and routes 6,774 nets again.

4. Sign-off
===========

::

    FAIL  routing      5 of 6 items passed, 863 s
            fail rules/Cut_Short/Via4: 2 in .../routing/violations.txt: clknet_0_u_raw_passthrough.stage2_clk_split_3 at 2279.520 709.380 um, clknet_4_12__leaf_load_clk at 1249.920 463.260 um
    FAIL  goals
            fail power_mw: 47.983 (at most 47.3)
    figures: ... cell_area_um2=9.3788e+05 ... power_mw=47.983 period_ns=7.3 setup_slack_ns=0.10073 hold_slack_ns=0.039936 ...
    SIGNOFF FAIL seeder-eco2 (not signed off): 28 passed; failed: routing; open: goals; not applicable: lock, rebuilt, levels, faults

The two cut shorts are second Via4 cuts that the tree step drew on the
Metal4 to Metal5 junction of a trunk, where the new stack landed on the
point of an existing Via4. The tree step now takes the existing via
there (run r51). Run r50b removed the two duplicate via paths from the
final database with a script, wrote its GDS again and ran the sign-off
on it in a clone at commit a98f4be, where every check but the goals
passed, with the same figures line:

::

    PASS  routing      6 of 6 items passed, 706 s
    SIGNOFF OPEN seeder-eco2 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The script is not part of the flow, since the release commit's tree step
draws no such via.

The own checks passed, 0 steps failed: the floorplan check counts 55,310
placed cells, the trunk check passes with 368 trunk nets and one pin stub
of 3.76 um, the clock-transition check passes at every corner and mode,
and the views pass.

5. Power
========

The sign-off reads 47.983 mW against 47.3 mW, 0.46 mW under release 1.3's
first build (48.443 mW, run r48) and 0.79 mW under release 1.2.
The census of the final database with the sign-off's own power table
(``make eco2-census-after`` and ``make eco2-tree-census-after``) gives:

::

    Power by group
                                                   cells     area_um2 internal_mw switching_mw leakage_mw   total_mw
    clock                                           1785        71003     11.469      5.687     0.0023     17.158
    sequential                                      7247       460950     15.027      0.416     0.0050     15.448
    macro                                              9       611148     12.365      0.008     0.0011     12.374
    combinational                                  46278       405927      1.051      1.946     0.0056      3.002

The tree draws 17.158 mW against 17.629 mW in release 1.2 (run r49), so
the 108 resized cells saved 0.47 mW, and the other steps 0.32 mW. The
resized leaves and SRAM clock buffers draw 0.431 mW, and the 982 leaves
and 2 SRAM clock buffers that kept ``sg13g2_buf_16`` 9.41 mW.

Rise arrival at the register clock pins, late paths, before (run r49) and
after:

::

    clock      corner   late_min  late_max  late_skew   late_min  late_max  late_skew
    clk        slow        1.906     2.233      0.327      1.899     2.272      0.373
    clk        fast        0.827     1.001      0.174      0.822     1.006      0.184
    link_clk   slow        1.400     1.710      0.310      1.375     1.702      0.327
    sc_clk     slow        0.526     0.549      0.023      0.512     0.538      0.026

The sign-off's port skew at the slow corner is 0.092 ns for ``clk``,
0.282 ns for ``link_clk`` and 0.012 ns for ``sc_clk``, and the worst
register clock-pin transition at the typical corner 93.6 ps.

6. Items of the first build
===========================

``ANTENNA_317`` was placed beside the gate that it guards, 5.4 um from
``_56728_/A2`` on net ``lb_rd_data[54]``, whose buffer ``place22625`` step 2
had removed. The first undo round restored the buffer and moved back only
the loads recorded at the removal, so the diode stayed on the input net,
417 um from its two other pins (run r48's first route and a repeat of its
first undo round, whose log equals r48's line for line). A restored buffer
now takes such diodes with its loads, and run r50's first undo round moved
two diodes so.

The new setup misses beside link bank 0 after each undo round come from the
put-backs themselves. Each restores release 1.2's buffer at its old site
while the path keeps its other changes. On r48's ``B_MEN`` path, restoring
``wire30260`` brought back a 750 um detoured net of 117 fF, where the first
route had joined the same pins with 221 um and 24 fF. The stretch from
``_57196_`` to ``B_MEN`` became 0.156 ns slower, and the slack went from
+0.073 ns (first route) to -0.024 ns after round 3's route. The unchanged
nets on the path kept their wires and capacitance, one unchanged net near
the macro moved by 1 um, and no layer had overflow in any round. This is
recorded, not fixed. Run r50's rounds put back 309, 29 and 0 changes, and
its sizing-up step found no setup miss left.

7. Not checked
==============

The run used commit 754cc89. The release commit's tree step differs from
it in the three points that run r51 found, and it has been run only on
the tree stage (run r51d), not routed or signed off.
