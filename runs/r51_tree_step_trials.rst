==========================================================
r51 Clock-tree step trials on release 1.2
==========================================================

1. Runs
=======

Run r51 is a series of trials of the tree step alone, ``eco/eco2/tree.tcl``
in its functional and shift sessions and ``eco/eco2/timing.tcl`` in a fresh
session of each mode, at 4 threads on run r48's database after tie
sharing, with release 1.2's extraction. Each trial took 12 to 20 minutes.
They were run beside run r50, whose tree stage is the first version
(commit 754cc89), and they decided the changes of commits cbc7bc1 and the
release commit.

======  ==========================================================  ========================================
Trial   Version                                                     Resized tree cells (func / shift / kept)
======  ==========================================================  ========================================
r51a    functional picks on transitions only (as run r50)           1,067 / 108 / 108
r51b    functional picks with a trunk plan for each member          186 / 108 / 108
r51c    r51b with the plan checked again on the group's final set   108 / 108 / 108
r51d    r51c with the ignored output nets read as names             150 / 147 / 147
======  ==========================================================  ========================================

2. Functional picks against the joined set
==========================================

In run r50's version (r51a) the functional session picked 1,067 cells on
their transitions, sibling delays and gates, and the shift session then
joined only 108 moved pins to their trunks, so the functional gates had
judged a set that was not kept. From r51b on, the functional session takes
a smaller buffer only where the moved pin has a trunk plan, and from r51c
the plans are checked again against the output nets of the group's final
resized members, which alone are routed again. The two sessions then keep
the same set.

The trials also found that the list of output nets that a plan may cross
held net objects instead of names, so every plan of run r50 and of r51a to
r51c crossed no wire of any other net, the cell's own output net included.
That is stricter than the rule and safe. With the names (r51d), 150 cells
are picked and 147 kept.

3. Port budgets in a fresh session
==================================

The fresh sessions of ``timing.tcl`` read the SDC again, and the
sign-off's ``at_mean_arrival`` then picks each clock's reference register
on the new arrivals. With run r50's 108 cells, the ``clk`` reference moved
from ``lb_rd_data[24]`` (ungated ``clk_regs`` tree) to a register of the
gated ``find_clk`` tree, whose early arrival at the fast corner is 0.057 to
0.070 ns lower, and every input port of ``clk`` lost that much hold. The
fresh session of the functional mode found 5 endpoints against the step's
gates, and that of the shift mode 7:

::

    fast min {u_core_reset.stage1$_DFF_PN0_/RESET_B} 0.0856 0.0140
    fast min {u_core_reset.stage2$_DFF_PN0_/RESET_B} 0.0863 0.0147
    fast min {u_neighbor_finder.u_pair_array.g_pair_leaf[0].g_used.u_pair.time_held[5]$_DFF_P_/SCD} 0.0928 0.0212
    fast min {hb_rdata[65]$_DFF_P_/SCD} 0.0969 0.0325
    fast min {u_neighbor_finder.source[409]$_DFFE_PP_/SCD} 0.105 0.0334

These are the ``rst_n`` and ``scan_in`` paths, which have no change of the
ECO on them, so no undo round can reach them. The step's own session
cannot see the move, because its SDC was read before the change, and
OpenSTA cannot replace an input delay with a reference pin in a session.
The step now reads the new pick with the sign-off's own procedure, adds
the move of the two registers' arrivals to every port path and judges
them against the gates. For r51d the move is:

::

    start clk lb_rd_data[24]$_DFF_P_/CLK
    round 0 clk moves to u_neighbor_finder.n_d[2]$_DFFE_PN0P_/CLK, early slow -0.0891 typical -0.0712 fast -0.0698,
      late slow -0.1013 typical -0.0806 fast -0.0792, 10 port paths against the gates
    port fast min {u_neighbor_finder.u_pair_array.g_pair_leaf[0].g_used.u_pair.time_held[5]$_DFF_P_/SCD} 0.0928 0.0083
    port fast min {hb_rdata[65]$_DFF_P_/SCD} 0.0969 0.0197

The prediction adds the worst move of any clock to every port path, so
it reads lower than the fresh session, which gives 0.0212 ns for the
first of these paths: the fresh session picked another register than the
one predicted in the step's session. The prediction is a warning of the
move and of the paths that it reaches, not the figure of the sign-off.

Two cut-back rules were tried in trials that did not finish: taking back
the resized group that moved its clock's mean the most (28 groups of the
three clocks), and the one that moved the ``clk`` mean the least (16
groups). Neither brought the pick back
to a benign register. Registers lie about 20 to the picosecond around the
mean, so the pick changes with any change of the ``clk`` tree. The step
now reports the port paths and cuts nothing back for them.

4. Result of r51d
=================

The functional session picked 150 cells (113 leaves at ``sg13g2_buf_8``,
14 at ``sg13g2_buf_4``, 15 at ``sg13g2_buf_2`` and 8 SRAM clock buffers at
``sg13g2_buf_8``), and the shift session joined 147 of them: one drawing
was refused, and its group agreed again with larger masters. The
step's own sessions found no endpoint against the gates, and predicted
10 port paths against them in the functional mode and 14 in the shift
mode. The fresh sessions found 11 endpoints against the gates in the
functional mode and 7 in the shift mode, all on ``scan_in``, ``rst_n`` and
``hit_data`` paths and one link-bank ``A_DIN`` input. The functional list
holds slow-corner entries with the same slack as their fast-corner ones,
which was not looked into. After a correction for a second Via4 where a
new stack lands on an existing via (r51e, the shift session again on the
147 picks), the database has no duplicate via and the trunk check
passes:

::

    trunk nets by clock: clk 336, link_clk 28, sc_clk 4; leaf nets 1092 (0 with a rule)
    Metal4 46161.6 um, Metal5 57879.8 um, 1 pin stubs of 3.76 um in all, 8584 vias
    check_clock_trunks: PASS
    duplicate vias: 0

Run r50's final database has two duplicate vias by the same count, the
two of its sign-off's routing failure, so the count finds them.

After the libraries of the three corners were read by one procedure and
the port paths by the same end report as the other endpoints (r51f), the
functional session gave the same 150 picks and the tree census the same
report as run r49.

5. Not checked
==============

The trials were not routed. The cut-back trials were stopped by hand
after 28 and 16 groups.
