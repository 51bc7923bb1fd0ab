====================================================
r27 Whole make signoff from a clean checkout
====================================================

1. Run
======

``make signoff`` ran from a clean clone at eight threads, with the flow of
commit ef61eea: repair on global-route parasitics, the clock tree changes
and the corner-scaled wire figures of run r26, and the final database
built from the detailed route. The clone started at commit 3f81670 and was
brought forward to ef61eea before each changed stage ran (the tree stage
to 4c93924, the rest unchanged in content), so every stage's inputs equal
those of ef61eea, as the stage stamps show on a rerun. The ECO round ran
after the detailed route and was stopped (section 3), and the final
database, GDS, sign-off and own checks then ran through the same
``make signoff``. Sign-off ran a second time on the same build with the
pending list of commit d066b45, which has no stale rows; its verdict is
the one given in section 4.

The flow's own figures by stage are given below, from each stage's report
(slow corner, wire capacitance scaled by 1.12, hold over slow and fast).

======================  ==========  ==========  ==========  ===========  ==========
Stage                   WNS (ns)    TNS (ns)    Hold (ns)   Cells (um2)  Util.
======================  ==========  ==========  ==========  ===========  ==========
global placement        -1.282      -51.551     -0.460      856,058      55.2%
repair                  -0.876      -20.162     -0.460      905,135      57.1%
detailed placement      -0.852      -19.617     -0.462      905,135      57.1%
clock tree              -0.967      -37.460     -0.645      996,332      60.5%
repair after the tree   -0.102      -0.158      +0.042      1,004,207    60.8%
global route, repaired  -0.096      -0.685      +0.035      1,011,296    61.1%
detailed route          -0.847      -11.180     +0.009      1,013,021    61.1%
======================  ==========  ==========  ==========  ===========  ==========

The repair at global route inserted 164 buffers for 168 slew and 11 load
misses, then 83 buffers and 105 resizes for setup and 176 hold buffers.
The first global route left 26 edges over capacity. The detailed router
went from 15,744 violations after its first iteration to none, and two
antenna rounds took 227 nets to 10 and then to none.

2. Tree
=======

The tree stage printed the moves of run r26 (the evolution gate's first
buffer moved 86.3 um to its gate, the pass-through and ``sc_clk`` roots
split) and gave 382 registers a buffer of their own. Most of those were
registers of ordinary leaf nets that carry one of the tree builder's dummy
loads (``clkload*``, a ``sg13g2_buf_16`` that drives nothing), which the
rule counted as a buffer. It made those leaves trunk nets (section 5).
Commit d066b45 counts only buffers that drive something, which leaves 48
such registers on r25's placement; that commit has not been routed.

3. ECO round
============

The ECO round repaired on the extracted routing: 16 buffers and 65
resizes for 89 slew, 2 fanout and 6 load misses, 11 resizes for setup
(-0.423 to +0.008 ns on its estimates) and 40 hold buffers, and cleared
the wires of 2,714 nets. Its detailed route then read:

.. code-block:: text

   Completing 100% with 686649 violations.      (first iteration)
   Completing 100% with 683788 violations.      (second iteration)
   Short            21771 213514 100806  99257    739
   Min Area        156550  39471  15547    714      0

The block had no violation before the round, so the router did not take
the kept wires as they were. The round was stopped in its third iteration
and left out of the chain to the final database (commit ef61eea), which is
built from the detailed route.

A trial of the round on r27's detailed route then cleared every signal
wire after the same repair, at six threads. The detailed router went from
16,354 violations after its first iteration to none after its twelfth. The
antenna check then found 30 nets, and the detailed route after their
repair stopped at once:

.. code-block:: text

   [INFO ANT-0002] Found 30 net violations.
   [ERROR DRT-0352] Input route guides are congested.

The run ended there without a database, so the round's timing was not
measured. The stage now clears every signal wire, and
its antenna rounds still need guides that the detailed router accepts.

4. Sign-off
===========

The verdicts of the sign-off command are given below.

=============  ======================================================================
Check          Result
=============  ======================================================================
design, size,  pass
placement,
structure,
grid, macros,
crossings,
equiv, rtl,
corners,
parasitics,
constrained,
exceptions,
sdc, routing,
power, ir,
goals
bench          17 of 17 items; ``load_cycles`` 1,024, ``slice_cycles`` 5,118
gatesim        24 of 24 items on the synthesized and final netlists
coverage       pass
mutants        pass
antenna        pass (0 nets); the pending row of r25 was stale
clocks         pass at every corner and mode; the port-skew and slew rows were stale
drc, lvs       pass (3 of 3 and 12 of 12 items)
slack          open: setup -0.847 ns at the slow corner in func, 83 endpoints,
               -11.18 ns in all; shift-mode hold -0.448 ns slow, -0.293 typical,
               -0.263 fast on one endpoint; every other corner and mode passes
electrical     open: 172 data pins over 0.9 ns at the slow corner (worst 1.495 ns)
               and 1 at the typical, 3 SRAM outputs over 64 fF (worst 79.8 fF)
record         written by the first sign-off (``--record``, runs/signoff.csv); the second
               finds all 17 figures within 2% of it
=============  ======================================================================

The second sign-off ends in the line below.

.. code-block:: text

   SIGNOFF OPEN seeder (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults


The worst paths by mode and corner, from the sign-off's reports:

.. code-block:: text

   func  slow  setup -0.847 u_link_evolution.stage2_row[1] -> u_link_evolution.stage3_collided/D
   func  typ   setup +1.705 seed_ready -> seed_data[33]/D
   func  fast  setup +2.207 seed_ready -> seed_data[33]/D
   func  slow  hold  +0.166 find_wr_data[31] -> u_link_bank_3.u_macro/A_DIN[31]
   func  typ   hold  +0.136 u_neighbor_finder.left[24] -> rows_complete[3]/SCD
   func  fast  hold  +0.028 u_link_evolution.final_pass -> u_link_evolution.next_row_onehot[17]/SCD
   shift slow  setup +33.31 rst_n -> u_reg_port.u_core_ready_sync.stage1/D
   shift typ   setup +35.90        shift fast  setup +37.19   (the same path)
   shift slow  hold  -0.448 sc_rst_n -> u_reg_port.u_sc_ready_sync.stage1/D
   shift typ   hold  -0.293        shift fast  hold  -0.263   (the same path)

With the r25 pending list the first sign-off ended in ``SIGNOFF FAIL``,
because four rows no longer matched a miss (``nothing fails under the
pending row ... remove the row``). The worst setup path runs inside the
evolution unit, into its bank-collision flag, through cells too weak for
their routed wire:

.. code-block:: text

     7  300.9515    0.7847    0.7229    3.5441 v place19522/X (sg13g2_buf_2)
     6  221.4948    0.7149    0.7894    6.2965 ^ _50969_/X (sg13g2_and3_2)
     2  148.3728    0.8456    1.0916    7.3881 v _50971_/Y (sg13g2_inv_1)
                    0.0917    0.0052    9.4708 ^ u_link_evolution.stage3_collided$_DFF_PN0_/D
                                       -0.8465   slack (VIOLATED)

The gated evolution tree now starts with a 0.137 ns transition at the
gate's output, against 0.679 ns in run r25, and ``evolve_clk`` reaches the
launch register at 2.09 ns. The shift-mode hold miss runs from
``sc_rst_n`` through the test-mode bypass of the register port's reset
logic into ``u_reg_port.u_sc_ready_sync.stage1``. The flow repairs hold
with ``test_mode`` low, as in the functional mode, so no stage sees it.

5. Own checks
=============

The results of the project's own checks in the same run are given below.

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
check-floorplan       passes (584 checks): starting utilization 51.9%, placed 55.2%
check-outline         passes: die 2,340 x 1,170 um, routed utilization 61.1% shown
check-scan            passes: 10 chains return the pattern
check-reset-x         passes: 4 control outputs known for 256 cycles
check-clock-slew      fails at every corner and mode on 4 pins, worst 0.603 ns slow,
                      0.536 ns typical and 0.486 ns fast at ``clkbuf_5_19_0_evolve_clk/A``
check-trunks          fails: 194 of 502 trunk nets have 1,401 segments below Metal4 beyond
                      the 10 um pin stubs; every trunk carries the 0.40/0.42 um rule
check-topmetal2       passes
timing-report         written for func and shift at the slow and fast corners
====================  ==========================================================================

The four slow clock pins are the loads of ``clkbuf_3_4_0_evolve_clk``,
which stands in the 60 um gap between link banks 1 and 2 and drives four
buffers 190 to 300 um away, across link bank 2. The trunk count rose from
74 nets in r25 to 194. Of the failing nets, 87 are leaf nets of the tree
builder (``clknet_leaf_*``, 731 of the 1,401 segments) that the dummy-load
mistake of section 2 made trunks. The rest are short trunks whose nearby
load pins the detailed router joins on Metal2 and Metal3, as in r25.

6. Reading
==========

Setup at the slow corner moved from -4.77 ns (r25) to -0.847 ns, and hold
in the functional mode from -0.547 ns to a pass, because the flow now
times wires as sign-off does and repairs on global-route parasitics. The
remaining misses need sizing on the routed wires (setup and slew), hold
repair with ``test_mode`` free, a tree buffer placed away from the link
column's gap, and a detailed route that keeps the trunks' load pins off
Metal2 and Metal3. The ECO round on the routed block does not yet work.
