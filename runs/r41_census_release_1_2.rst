==========================================================
r41 Census of release 1.2 for the recovery
==========================================================

1. Run
======

Run r41 is ``make eco2-census`` on release 1.2's final database of run
r40, with the per-instance power table that release 1.2's sign-off power
check wrote in the same run (workload, typical corner, extracted
parasitics). The script ``eco/eco2/census.tcl`` gives every instance one
role, finds its unit from its name or, for repair buffers and flattened
gates, from the unit most common among its neighbors, and sums cells,
area and power by group, role and unit. It also gives what each recovery
step could recover at most. The census reproduces the sign-off's total
of 48.77 mW and its four groups to the last digit.

2. Census
=========

Power by group, the sign-off's own split:

::

    group            cells    area_um2  internal_mw switching_mw  total_mw
    clock             1785       73663       11.858        5.769    17.629
    sequential        7247      460950       15.030        0.353    15.388
    macro                9      611148       12.365        0.008    12.374
    combinational    53095      473107        1.233        2.139     3.379

Cells and power by role:

::

    role                  cells    area_um2   total_mw
    clock_tree             1779       73478     17.608
    flip_flop              7247      460950     15.388
    macro                     9      611148     12.374
    buffer_placement       8256       71923      1.158
    logic                 35387      311035      1.041
    hold_delay             1512       24745      0.567
    buffer_wire_length      404        6414      0.330
    port_buffer             456        6628      0.270
    scan_tree              1374       11164      0.000
    tie                    5284       38349      0.000
    antenna_diode           261        1421      0.000
    other buffers           161        1428      0.012

The 8,256 buffers of the placement repair come from the timing-driven
global placement (7,661 buffers in 1,729 nets, then 872 in 721 nets),
which keeps its repair. The ``scan_en`` and ``test_mode`` trees hold 1,374
cells, named ``fanout``, ``load``, ``wire`` and ``max`` by the repair that
made them. Of the 5,284 ties, 3,870 hold pins of flip-flops (most of them
the reset pins of flops without a reset) and 1,414 hold SRAM pins.

By unit, the neighbor finder draws 8.13 mW, the link banks with their SRAMs
10.81 mW, the evolution unit 3.92 mW and the clock trees 17.61 mW.

3. What the steps can recover
=============================

The bounds below are before any timing, for every candidate of each step.

::

    ties shared within 40 um                        3956 cells      28711 um2   0.0002 mW
    data buffers within the fanout limit            4249 cells      41782 um2   0.1881 mW (own internal and leakage)
    hold delay cells within the fanout limit        1474 cells      24117 um2   0.3445 mW (own internal and leakage)
    cells with a smaller cell of their function     3679 cells      18262 um2   0.2563 mW (internal power of all of them)

A removed buffer saves its own internal and leakage power and the
switching of its input pin. The switching of the net that it drove stays,
since the loads and most of the wire stay. Downsizing saves part of a
cell's internal power and of its input pins' switching. Even with every
candidate of every step taken, the saving is under 1 mW, while the target
asks for 1.47 mW. The combinational group, which holds every cell that the
steps may touch, draws 3.38 mW in all. The power target is therefore out
of reach of the planned steps. The clock network, the flip-flops and the
SRAMs, which draw 45.4 of the 48.77 mW, stay by the plan.

The area and cell targets are within reach. The ties give 3,956 cells
and 28,711 um2, so about 2,170 more cells and 19,000 um2 must come from
buffers and downsizing, out of 5,723 buffer and hold cell candidates.

4. Choice
=========

The recovery takes the three steps of the plan in order: tie sharing
within 40 um (3,956 ties), buffer removal over the data buffers and the
hold delay cells, and downsizing. The distance of 40 um is where the kept
ties reach nearly eight loads on average (5,284 loads on 1,328 ties)
while each tie net stays within a few rows. The bound on added cells is
set at 100: antenna diodes at release 1.1's rate (261 diodes on 62,030
nets) on the roughly 8,000 nets that the steps may route again are about
34, and three times that covers the spread. No hold delay cell is added,
since every change keeps the hold margin.
