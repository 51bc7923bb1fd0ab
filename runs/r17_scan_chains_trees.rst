=========================================
r17 Scan chains and the first clock trees
=========================================

1. Scan chains
==============

Commit 0193a7d stitches the ten chains of the plan after the first,
pin-free placement pass. Flops are walked by location in columns of
150 um, up one column and down the next, and the walk of each clock is cut
into equal chains. ``make place`` on the RTL of commit e503f36 printed:

.. code-block:: text

   scan chain 0  clk        820 flops
   ...
   scan chain 7  clk        821 flops
   scan chain 8  link_clk   260 flops
   scan chain 9  sc_clk      84 flops

The floorplan check traces every chain from ``scan_in`` to ``scan_out``. It
failed on the unstitched placement of the day before, with ten chains
broken at their first flop and 0 of 6,711 flops in chains, and passed on
the stitched one (584 checks).

The placed clk slack moved from -0.132 ns (r15) to -0.595 ns (TNS -10.8 ns),
with the worst group again ``hit_valid -> row_count`` (12 endpoints). The
chain wiring moved the loader's cells, so that group is the RTL change
that this run called for.

2. Clock trees
==============

Trial trees were built on this placement in a scratch folder, with
``flow/cts.tcl`` and ``flow/cts_repair.tcl`` run outside make.

The stock tree builder gave each gated clock (``load_clk``, ``find_clk``,
``evolve_clk``, ``fit_clk``) an H-tree of its own, buffered every 100 um,
and put the SRAM clock pins on a tree of their own balanced by ten delay
buffers at the root. Sinks had 10 to 11 buffers in their path and up to
3.3 ns of latency at the slow corner, and read registers such as
``hb_rdata[124]`` were clocked 0.8 ns before their macro:

.. code-block:: text

   3.489 ^ u_hit_bank_3.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   9.979 ^ hb_rdata[124]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.196   slack (VIOLATED)

Three changes followed. Buffers every 250 um cut the depth to 6 or 7 and
the latency to about 2.3 ns. The macros' clock pins are taken off the
clock net for the tree builder and hung afterwards on a buffer of their
own beside the leaf buffer of their read registers, so each macro now
lies within 0.1 ns of its read registers (``u_hit_bank_3`` 2.006 ns
against 2.101 ns). Setup repair had strung 37 small buffers in a row on
one side path (``rebuffer21375`` to ``rebuffer21409``) and failed on it,
so runs of four or more are removed and repair runs again.

=====================================  ===========  ===========  ===========
Figure (slow corner, placement RC)     100 um       250 um       250 um, SRAM
                                                                 clocks hung
=====================================  ===========  ===========  ===========
clk WNS after the tree (ns)            -1.052       -1.012       -1.004
clk TNS after the tree (ns)            -79.5        -58.1        -44.8
Hold WNS after the tree (ns)           -1.072       -0.861       -0.646
clk WNS after setup and hold repair    -0.800       -0.762       +0.009
Hold WNS after repair (ns)             +0.028       +0.012       +0.014
=====================================  ===========  ===========  ===========

The last column is the flow of commit 01d1584. Two faults of the netlist
showed in a trial global route and were fixed in the same commit: one tie
cell drove 4,007 reset pins across the die, and ``scan_en`` reached 6,912
pins unbuffered, because the functional constraints hold it constant and
repair saw no load limit on it. Tie cells are now one per load, and the
flow reads the functional constraints with ``scan_en`` free.

3. Not run
==========

The trial global route was stopped in its congestion iterations, because
of the two nets above. No clock-net transition or detailed routing was
measured in this run.
