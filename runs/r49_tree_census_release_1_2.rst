==========================================================
r49 Clock-tree census of release 1.2
==========================================================

1. Run
======

Run r49 is ``make eco2-tree-census NUM_THREADS=4`` at commit 754cc89 on
release 1.2's final database and extraction of run r48, with the
per-instance power table of release 1.2's sign-off in the same run
(workload, typical corner). It took 7 min 00 s. The script
``eco/eco2/tree_census.tcl`` gives every cell of the three clock trees a
level, reads each cell's load, delay and slew from the timer at the slow,
typical and fast corners with the extraction scaled to each, and measures
what a smaller master on the leaf and SRAM clock buffers would save.

2. Cells and power by level
===========================

Every tree buffer is a ``sg13g2_buf_16``. The dummy loads of the tree
builder (level ``load``) drive nothing. The table's sum is 17.629 mW
against the 17.61 mW of the sign-off's clock group, which leaves out the
six clock gates (0.021 mW).

::

    Tree cells by level and master (power from the table)
                                   cells   area_um2 internal_mw switching_mw leakage_mw  total_mw
    root sg13g2_buf_16                 5        227       0.092        0.048     0.0000     0.139
    trunk sg13g2_buf_16              344      15604       3.025        2.983     0.0005     6.009
    split sg13g2_buf_16               10        454       0.012        0.019     0.0000     0.032
    gate sg13g2_slgcp_1                6        185       0.016        0.005     0.0000     0.021
    leaf sg13g2_buf_16              1083      49125       7.336        2.695     0.0016    10.033
    sram sg13g2_buf_16                 9        408       0.177        0.019     0.0000     0.196
    load (six masters)               328       7659       1.200        0.000     0.0002     1.201
    total                           1785      73663      11.858        5.769     0.0024    17.629

A leaf drives 6.7 registers and 37.6 fF on average. Its rise delay is
0.125 ns at the slow corner (0.107 to 0.196 ns) and 0.054 ns at the fast
one, before derates. The worst register clock-pin transition is 0.034 ns
at the typical corner, and the worst tree pin sees 0.244 ns at the slow
corner, at the ``clk`` root buffer's input from its port.

3. Insertion delay
==================

Rise arrival at the register clock pins, late paths with the derates:

::

    clock      corner   registers  late_min  late_max early_min early_max late_skew
    clk        slow          6903     1.906     2.233     1.641     1.926     0.327
    clk        fast          6903     0.827     1.001     0.714     0.867     0.174
    link_clk   slow           260     1.400     1.710     1.207     1.473     0.310
    link_clk   fast           260     0.594     0.758     0.513     0.655     0.164
    sc_clk     slow            84     0.526     0.549     0.453     0.473     0.023
    sc_clk     fast            84     0.230     0.243     0.199     0.210     0.013

4. Bound on the saving
======================

All 1,092 leaf and SRAM clock buffers were swapped together to each
smaller master, measured and swapped back. The timer propagates the
clock's own rate through the clock gates, where the workload stops 971 of
the candidates most of the time, so its figures read 2.8 times the
table's (34.38 mW against 12.26 mW for the candidates and the switching
of their input nets). The scaled column multiplies each cell's saving by
its table power over its timer power, and is the bound on the workload.

::

    master            A_ff      set_mw    saved_mw   scaled_mw    clock_mw   design_mw output_slew register_slew
    as is                -      34.380           -           -           -           -       0.050         0.050
    sg13g2_buf_8      8.71      22.154      12.227       4.334      12.276      12.396       0.070         0.070
    sg13g2_buf_4      3.86      15.782      18.598       6.590      18.680      19.117       0.124         0.125
    sg13g2_buf_2      2.66      13.088      21.292       7.544      21.388      22.367       0.217         0.217

The 1.14 mW that release 1.3 still needs is a quarter of the bound at
``sg13g2_buf_8``. The bound takes no account of the tree step's rules on
sibling delays, free trunk tracks and antenna ratios, which the step
applies cell by cell.

5. Bad input
============

Run r49b gave the script a copy of the power table without the row of
``clkbuf_leaf_25_clk_regs``. It stopped as it should, with exit code 1:

::

    Error: tree_census.tcl, 95 tree census: 1 tree cells have no row in .../instances_missing_leaf.tsv, first clkbuf_leaf_25_clk_regs

6. Not checked
==============

The scaled saving is an estimate, since the timer's activity is not the
workload's. The port skew columns of the report count only the registers
on a data port's net or one buffer from it (5 for ``clk``), so they are
not the sign-off's port skew.
