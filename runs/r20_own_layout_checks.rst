===================================
r20 The project's own layout checks
===================================

1. Checks
=========

Five scripts in ``scripts/`` check the layout after the clock trees. Each
prints PASS or FAIL and leaves with a non-zero status on a failure or when
it cannot run. Their failure conditions are given below.

==========================  ======================================================================
Script                      Fails on
==========================  ======================================================================
``check_clock_slew.tcl``    a clock pin over 0.4 ns, a clock without pins, a clock net of the
                            timer that the walk missed, a corner or mode that does not load
``check_clock_trunks.tcl``  a trunk segment off Metal4 and Metal5 outside a pin stub, a trunk wire
                            under 0.40 um, a trunk net without a rule of 0.40 um width and 0.42 um
                            spacing on both layers, a trunk net without routing, a ``clk`` tree
                            without trunk
``check_no_topmetal2.py``   a shape on GDS layer 134 (TopMetal2 in the kit's layer map) in any
                            datatype and any cell under the top, a missing or unreadable file, no
                            top cell ``seeder``, an empty leaf cell outside the SRAM bit kit
``check_outline.tcl``       a die that is not a rectangle, a ratio off 2:1 by 0.01 or more, a die
                            off DIE_SIZE when it is set, utilization off 52% by more than 3
                            points, more than 64,000 placed standard cells or any unplaced one
``timing_report.tcl``       a derate off the specification's value for the corner, a clock or
                            interface side without a setup or hold path, a clock without a latency
                            line
==========================  ======================================================================

The clock network is followed from each clock port through buffers,
inverters and clock gates. The transition check walks the timer's objects,
reads ``slew_max`` at every pin of every net reached (the root port, buffer
and gate pins, register and SRAM clock pins) with the clocks propagated, and
must cover every net of the timer's own list of clock nets, so a clock path
through any other cell fails instead of going unseen. Routed databases are
extracted once with the kit flow's rules and the SPEF is reused by the later
sessions on the same database. Unrouted ones use placement estimates, and
every report says which.

A trunk net is a clock net whose loads are only buffers, inverters and clock
gates, antenna diodes aside. This is the set to which the flow gives the
``clock_trunk`` rule. Wires of a trunk net below Metal4 are grouped into
pieces of connected segments and vias. A piece that reaches a pin of the net
with at most 10 um of wire is a pin stub, since the cells' pins are on
Metal1. Stubs are counted one a piece, with their wire length, in a column
of their own, and do not fail the net. Any other segment below Metal4 fails
as OFF-LAYER.

Utilization is counted as standard cells and macros over the core, with
fill, decap and antenna cells left out (the kit has no tap cells), and is
held to 52% within the 3 points of the floorplan check. The share of the
clock tree and of the hold buffers (``hold*``) is printed beside it. Cells
are counted by kind, and inverters are counted with the logic when compared
with the plan, as synthesis counts them.

The timing report reads its derates back from the constraints the timer
writes out, because this OpenROAD has no report of them, and checks them
against the specification. Its skew section covers every clock at once,
because ``report_clock_skew -clocks`` fails in this build.

2. Databases
============

The stage databases after the clock trees were being built while the checks
were written, so the checks were developed on these:

- ``5_3_detail_place.odb`` of flow run r15 (commit e503f36), copied before
  the flow was rerun, here called the r15 placement;
- a tree built in the check folder on the r15 placement with the flow's tree
  settings of commit 9f181fc (``sg13g2_buf_16`` root, clusters of 8 within
  60 um, buffers every 100 um), with nine leaf buffers of ``fit_clk`` taken
  down to ``sg13g2_buf_8`` so that it meets 0.4 ns, here called the own tree;
- the own tree with every net but its 1,643 clock nets removed, the trunk
  rule on the 613 nets that drive only buffers, routed on Metal4 and Metal5
  with two detailed routing passes in 9 minutes, here called the own clock
  route;
- the flow's stage databases as they appeared (section 5).

The own tree and clock route are not flow stages, and the clock route keeps
its routing violations. The scripts ran at commits 4e2ea70 to 9166d7f, of
which the last three changed only a header line, the listing of guide
layers and the way the TopMetal2 check takes its arguments.

3. Passing runs
===============

Every check passed on an input made to pass. The runs and their times on
two threads are given below.

============================  ===================================  ===========================  =====
Check                         Input                                Result                       Time
============================  ===================================  ===========================  =====
``check-outline``             r15 placement                        PASS, 54.2%, 49,449 cells    3 s
``check-clock-slew``, 6 runs  own tree, three corners, two modes   PASS, worst 0.341 ns         125 s
``timing-report``, 4 runs     own tree, two modes, slow and fast   PASS, every section written  171 s
``check-tm2``                 GDS of the stitched placement of     PASS, 379 cells, no shape    0.7 s
                              commit 0193a7d, with the three SRAM
                              GDS
============================  ===================================  ===========================  =====

The own tree gave these worst clock transitions at the slow corner, with
placement parasitics:

.. code-block:: text

   clk         9763 pins  worst 0.341 ns at clkbuf_leaf_69_fit_clk/A  0 over 0.40 ns
   link_clk     461 pins  worst 0.272 ns at clkbuf_0_link_clk/A  0 over 0.40 ns
   sc_clk       139 pins  worst 0.107 ns at clkbuf_0_sc_clk/A  0 over 0.40 ns
   10363 clock pins on 1643 nets (timer: 1643 clock nets)

The slow-corner report read its derates back as 1.113 late on cells, 1.05
late on nets and 0.95 early, and the fast-corner report 1.05 late on cells.

The trunk check had no passing database. Of the 619 trunk nets of the own
clock route, 499 passed, 114 failed on lower wires of more than 10 um at a
pin, which the two routing passes left, and 6 that drive only clock gates
failed because the route gave them no rule. The whole check took 1.5 s.

4. Bad inputs
=============

Each check was run on a copy of a passing input with one fault made in the
check folder, and failed. The inputs and the lines printed are given below.

=================  ============================================  ============================================================
Check              Bad input                                     Failure printed
=================  ============================================  ============================================================
clock transitions  own tree with ``clkbuf_5_12_0_fit_clk``       ``5 pins of clk over 0.4 ns, worst 0.497 ns at
                   taken from ``sg13g2_buf_16`` to               clkbuf_leaf_69_fit_clk/A``
                   ``sg13g2_buf_4`` (7 loads)
clock transitions  own tree with the ``sc_clk`` port             ``no clock pin found for sc_clk``
                   disconnected
clock transitions  mode ``scan``, then corner ``slower``         ``corner slow, mode scan cannot be loaded``, ``corner
                                                                 slower, mode func cannot be loaded``
clock trunks       own clock route with ``delaynet_98_clk``      ``2 segments off Metal4 and Metal5``
                   redrawn on Metal3
clock trunks       ``clknet_1_0_0_clk`` redrawn on Metal4 at     ``2 trunk wires narrower than 0.40 um``
                   the default width
clock trunks       ``delaynet_100_clk`` without its rule         ``no non-default rule``
clock trunks       ``delaynet_92_clk`` without its wire          ``no routing``
clock trunks       r15 placement, no tree                        ``no trunk net found``, ``clk has no trunk``
TopMetal2          placed GDS with a 10 x 5 um rectangle on      ``1 TopMetal2 shapes placed in seeder``
                   134/0 in the top cell
TopMetal2          a 0.5 um square on 134/22 in                  ``10 TopMetal2 shapes placed in seeder, 1 drawn in 1 cell
                   ``RM_IHPSG13_1P_COLDRV13X4``, a cell inside   layers``
                   the SRAM macros
TopMetal2          top cell renamed, then random bytes, then no  ``has no cell seeder``, ``not a readable GDS``, ``is missing
                   file                                          or empty``
outline            r15 placement with the die widened to 2,400   ``die width / height is 2400 / 1160 um = 2.069``
                   x 1,160 um
outline            r15 placement with ``DIE_SIZE="2320 1150"``   ``die size is 2320.000 x 1160.000 um, target DIE_SIZE 2320 x
                                                                 1150 um``
timing report      own tree with the 65 ``seed_*`` outputs       ``no setup path for the seed out ports``
                   disconnected
timing report      slow corner with ``SIGNOFF_CORNER=fast``,     ``derate late,cell is '1.0500', the specification gives
                   which selects the fast derate                 1.113 at the slow corner``
=================  ============================================  ============================================================

The four trunk faults lay on nets that the unchanged route passed, and each
net failed for its own fault only:

.. code-block:: text

   net               clock  rule         metal4 metal5 stubs stub_um off narrow vias result
   delaynet_98_clk   clk    clock_trunk    0.0    0.0    0    0.00   2    0     0 FAIL
   clknet_1_0_0_clk  clk    clock_trunk  189.8    0.0    0    0.00   0    2     0 FAIL
   delaynet_100_clk  clk    none          37.4   11.4    0    0.00   0    0     8 FAIL
   delaynet_92_clk   clk    clock_trunk    0.0    0.0    0    0.00   0    0     0 missing

5. Flow databases
=================

The stages after the tree appeared during the work and were copied as they
appeared: a first tree of 01:14 and 01:20 UTC (flow of commit 01d1584), and a
rerun from the power grid of 01:56 UTC that reached global routing at 02:21
UTC (flow of commits 5b11925 to 92742a3). The results are given below. Only
global routing had guides, so the other stages were read with placement
parasitics.

=======================  ==============================  ==============================  =============================
Check                    6_2, 01:20                      6_2, 02:14                      7_1, 02:21
=======================  ==============================  ==============================  =============================
outline                  FAIL, 59.7%, 59,317 cells       FAIL, 60.4%, 60,601 cells       FAIL, 60.4%, 60,694 cells
clock transitions, slow  FAIL, 5 pins, worst 0.478 ns    FAIL, 15 pins, worst 1.224 ns   FAIL, 11 pins, worst 0.644 ns
clock transitions, fast  FAIL, 4 pins, worst 0.482 ns    FAIL, 12 pins, worst 1.198 ns   FAIL, 10 pins, worst 0.599 ns
clock trunks             FAIL, 320 nets not routed, all  FAIL, 341 nets not routed, all  FAIL, 341 nets with guides
                         ruled                           ruled                           only, all ruled
timing report            PASS, clk setup -0.101 ns       PASS, clk setup -0.540 ns       PASS, clk setup -1.692 ns
timing, fast hold        clk +0.069 ns                   clk +0.063 ns                   clk -0.084 ns
=======================  ==============================  ==============================  =============================

The outline check fails from the placement on. Global placement was at
54.9%, within the floorplan check's 3 points, and the placement of 01:09 at
56.7%, of which 5,251 tie cells (one a load) take 38,110 um2 or 1.5 points
and 9,804 buffers 3.3 points. The tree and repair take it to 60.4%. Either
the die grows when it is fixed at RTL freeze, or the specification names a
utilization for the routed block. The cell count after global routing,
60,694 with 93 antenna diodes, is within 64,000 by 3,300 cells.

The transitions over 0.4 ns of the first tree were the inputs of three leaf
buffers of ``clk_regs`` on a net of 5 loads spread over 544 x 207 um, the
clock pin of ``raw_out_valid`` on ``clknet_1_1_1_link_clk_regs`` (2 loads
1,051 um apart) and the input of ``clkbuf_0_clk`` at the end of the 728 um
root net. In the rerun the SRAM clock buffer ``clkbuf_sram_0`` hangs on
``clknet_5_24__leaf_clk_regs``, whose 5 loads spread over 1,586 x 435 um.
The table of global routing at the slow corner, mode func:

.. code-block:: text

   clock     pin                              cell               slew_ns
   clk       clkbuf_leaf_48_load_clk/A        sg13g2_buf_16        0.465
   clk       clkbuf_leaf_40_load_clk/A        sg13g2_buf_16        0.459
   clk       row_count[220]$_DFFE_PN0P_/CLK   sg13g2_sdfrbpq_2     0.453
   clk       clkbuf_sram_0/A                  sg13g2_buf_16        0.644
   clk       clkbuf_leaf_60_clk_regs/A        sg13g2_buf_16        0.517
   clk       lb_rd_data[39]$_DFF_P_/CLK       sg13g2_sdfrbpq_2     0.498
   (11 pins over 0.4 ns; link_clk worst 0.276 ns, sc_clk 0.151 ns)

Placement estimates use the kit flow's clock wire RC, which is that of no
real layer. At one pin of the own tree they gave 0.341 ns, global routing
estimates 0.115 ns and extraction of the routed 0.40 um trunks 0.129 ns, so
the extracted route decides. At ``clkbuf_sram_0`` global routing still reads
0.644 ns.

All 341 trunk nets of the rerun carry the rule, no leaf net does, and the
guides of 335 of them cover Metal1 to Metal5, the lower layers for pin
access. The derated timing report matches the flow's own clk figures at
every stage read (-0.101 ns at the first 6_2, -1.692 ns at global routing
against the flow's -1.691971 ns). Shift-mode hold at global routing was
-1.157 ns at the slow corner and -0.509 ns at the fast one.

6. Not checked
==============

Detailed routing, the final database and its GDS did not exist before the
record was written, so no check has run on extracted parasitics of the
flow, the trunk check has not passed on any database, and the TopMetal2
check has not seen the flow's GDS. The extraction path of the transition
check and the timing report was run only on the own clock route, whose
constraints do not load because its data nets were removed. The cell limit
of 64,000 was not seen to fail. The SRAM macros' own shapes were checked for
TopMetal2 in the streamed placement, which holds no routing.
