=====================================================================
r29 Metal5 wire model, read registers at the pins, shift-mode hold
=====================================================================

1. Run
======

Run r29 built the block from the frozen netlist of run r27 to GDS with the
flow of commit 951c55d, at six threads, in a checkout of its own. The
synthesis of r27 was copied in, since its inputs were unchanged; every
later stage ran again. The final database and GDS were built with that flow, and the sign-off
command and the own checks then ran with the scripts and testbench of
commit 32f5042, the second sign-off with the pending list of 8caf955. It is not a ``make signoff`` from a clean checkout: the
evolution checks were moved out of synthesis at commit d0a54a7 while the
run went on, which changes the synthesized netlist in structure (55,329
cells against 55,192), so r29's netlist no longer follows from the RTL of
the current commit. The clock tree of commit 4f36803 was not in this run.

2. Cause of r27's setup miss
============================

The repair at global route read -0.096 ns in r27 and the routed block
-0.847 ns. For the nets on r27's failing paths, the global-route estimate
(``estimate_parasitics -global_routing`` on 7_1_global_route.odb) was set
against the extraction of the final database at the slow corner. The
excerpt below gives wire capacitance in pF.

====================================  ==========  ========  =========  =====
Net                                   Driver      Global    Extracted  Ratio
                                                  route
====================================  ==========  ========  =========  =====
``net19512`` (collision row select)   buf_2       0.165     0.282      1.71
``u_link_evolution.down_address[4]``  inv_1       0.082     0.143      1.74
``lb_rd_data[22]``                    sdfrbpq_1   0.106     0.179      1.69
``lb_wr_addr[10]``                    o21ai_1     0.037     0.095      2.55
``lb_rd_addr[29]``                    nand2b_2    0.060     0.118      1.95
``_14719_``                           a21oi_2     0.027     0.057      2.08
``u_link_evolution.min_length[5]``    sdfrbpq_1   0.093     0.144      1.54
``_09134_``                           and3_2      0.158     0.204      1.30
``net16866``                          buf_2       0.186     0.209      1.13
``phase[0]``                          sdfrbpq_1   0.081     0.079      0.98
====================================  ==========  ========  =========  =====

The nets with the large ratios cross the link column north to south. The
global route and the detailed route both take ``net19512`` round link
banks 1 and 2 through the east band on Metal4 and across on Metal5, so the
routes agree and the difference lies in the capacitance a micron. A
least-squares fit of every routed net's extracted capacitance to its wire
length by layer (28,264 nets, ``scripts/fit_wire_cap.py``) gave 0.170
fF/um on Metal5, where the kit flow's wire settings give 0.086, and the
other layers within 12% of the kit flow. Metal5 carried 25% of the routed
wire. The fitted Metal5 and TopMetal1 figures replace the kit flow's in
every estimate (``WIRE_CAP_LAYERS``), and repair at global route keeps a
setup margin of 0.1 ns.

The same run showed read registers up to 1,200 um from their SRAM pins
after placement, which gave three link bank outputs over 64 fF. The
registers are now set at their pins after the first placement pass and
held there during the timing-driven pass, and the floorplan check fails a
first cell more than 60 um from its SRAM output. On r27's placement it
fails 148 of 208 outputs; on r29's it passes with 32.8 um at the farthest
(45.6 um after legalization). A stage of its own repairs hold with the
shift constraints, which open the reset bypasses.

3. Stages
=========

The flow's own figures by stage are given below (slow corner, hold over
slow and fast).

======================  ==========  ==========  ==========  ===========  ======
Stage                   WNS (ns)    TNS (ns)    Hold (ns)   Cells (um2)  Util.
======================  ==========  ==========  ==========  ===========  ======
global placement        -0.544      -5.121      -0.208      850,754      55.0%
repair                  -0.583      -10.400     -0.238      897,678      56.8%
detailed placement      -0.608      -11.057     -0.248      897,678      56.8%
clock tree              -0.792      -47.081     -0.658      968,931      59.5%
repair after the tree   -0.034      -0.034      +0.038      979,355      59.9%
shift-mode hold         (shift)     0           +0.049      979,551      59.9%
global route, repaired  +0.027      0           +0.038      983,510      60.0%
detailed route          +0.302      0           +0.140      983,510      60.0%
======================  ==========  ==========  ==========  ===========  ======

The global route left no edge over capacity (26 in r27). The detailed
router went from 12,911 violations after its first iteration to none, and
two antenna rounds took 188 nets to 3 and then to none. Setup at the slow
corner now reads better after routing than at global route, where r27 lost
0.75 ns.

4. ECO round
============

The ECO round (``flow/eco.tcl``) first found why r27's round had read
686,649 violations. ``extract_parasitics`` rewrites every wire of the
session in its own order, without the router's min-area patches and with
paths joined through pin points off the routing grid, and the detailed
router then read those rewritten wires back. Trials on r27's detailed
route, each clearing the wire of one two-pin net, showed it:

============================================  ==============================================
Trial                                         Result
============================================  ==============================================
detailed route straight after reading         235 violations in iteration 0 (Metal4 and
                                              Metal5 spacing), every kept wire unchanged
DEF written before and after extraction       all 61,419 wires changed; the Metal2 patches
                                              of the first net were gone
extraction, then detailed route               60 errors DRT-1010, then the run stopped
============================================  ==============================================

The round then kept each wire aside during extraction and wrote it back.
On r27's route it changed 128 cells, cleared the wires of 314 of 61,688
nets (0.51%), routed them from 2,358 violations to none in 14 iterations
and took setup from -0.209 to -0.110 ns on its own extraction. On r29's
route the same round changed 45 cells (27 slew, 10 fanout and 13 hold
repairs) and cleared 109 of 60,652 nets (0.18%):

.. code-block:: text

   eco: 45 cells changed, wires of 109 of 60652 signal nets cleared (0.18%)
   Completing 100% with 491 violations.
   Completing 100% with 217 violations.
   Completing 100% with 214 violations.
   Completing 100% with 4 violations.
   Completing 100% with 0 violations.

Its extraction after the round then stopped on a ``link_clk`` with no
connection:

.. code-block:: text

   [ERROR STA-1670] build/seeder/7_3_eco_slow.spef line 1862680, syntax error

   *D_NET *47797 0.0797208
   *CONN
   *CAP

In the saved database the Metal4 segment from the ``link_clk`` port to its
first via had become a point, ``ROUTED Metal4 ( 1155360 840 0 )``. The
wire copy also dropped every taper of the trunk rule, so the round now
extracts each saved database in an OpenROAD session of its own and never
rewrites a wire (commit 3a987e4). Run again that way on r29's route, the
round made the same changes and routed them to no violation in the same
iterations, and the extraction after it stopped on the same ``link_clk``
point. The segment is therefore lost inside the round itself, not by the wire
copy. Two probes on r29's detailed route narrowed it down. The incremental
global route with the trunk rule set aside and restored left the segment
as it was. A detailed route with no net cleared (four iterations, 163
violations after the first, none after the last) turned it into the same
point, so the detailed router loses it when it takes back the routed
block, at the port of a net that carries the trunk rule. The round stays out of the chain to the final
database, and its shift-mode round and a sign-off of its result were not
run.

5. Sign-off of the detailed route
=================================

The sign-off command ran on the final database built from the detailed
route (before the ECO round). Its verdicts are given below.

=============  ======================================================================
Check          Result
=============  ======================================================================
25 checks      pass, among them bench (17 of 17), gatesim (24 of 24), coverage,
               mutants, equiv, crossings, routing, antenna, drc, lvs, power
               (47.7 mW) and ir
slack          setup passes at every corner and mode (+0.302 ns func slow); hold
               passes in func (+0.042 ns fast); one shift-mode removal check misses
               by 0.028 ns at the fast corner, ``link_rst_n`` to
               ``u_link_reset.stage1/RESET_B`` (+0.052 ns slow)
electrical     13 pins over their slew limit at the slow corner, worst
               ``u_link_bank_1.u_macro/A_DIN[27]`` 0.696 ns (the macro's own limit
               0.595 ns) and ``place21336/A`` 0.974 ns; typical and fast pass; no
               capacitance miss (worst 10.2 fF at an SRAM output)
clocks         register clock slew 263 ps at ``raw_out_valid/CLK`` at the typical
               corner (limit 150 ps), 2 pins: a ``link_clk`` leaf drives both
               ``raw_out_valid`` at the east edge and ``u_link_reset.stage1`` 1 mm
               away; port skew passes
record         written by the second sign-off (``--record``, runs/signoff.csv)
=============  ======================================================================

The first sign-off, with r27's pending list, ended in ``SIGNOFF FAIL``: the
rows for setup, shift-mode hold and SRAM output capacitance no longer
failed, and the command asked for their removal. The second, with the
pending list of commit 8caf955 and ``--record``, ends in the line below.

.. code-block:: text

   SIGNOFF OPEN seeder (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst paths by mode and corner, from the sign-off's reports:

.. code-block:: text

   func  slow  setup  +0.302 u_link_evolution.queue_head[0] -> u_bin_index.u_macro/A_DIN[11]
   func  typ   setup  +1.674 seed_ready -> seed_data[14]/D
   func  fast  setup  +2.178 seed_ready -> seed_data[14]/D
   func  slow  hold   +0.140 find_wr_data[2] -> u_link_bank_3.u_macro/A_DIN[2]
   func  fast  hold   +0.042 dir_wdata[15] -> u_bin_index.u_macro/A_DIN[15]
   shift slow  setup +34.518 rst_n -> u_reg_port.u_core_ready_sync.stage1/D
   shift fast  hold   +0.042 dir_wdata[15] -> u_bin_index.u_macro/A_DIN[15]
   shift fast  removal -0.028 link_rst_n -> u_link_reset.stage1/RESET_B

6. Own checks
=============

==============  ====================================================================
Check           Result
==============  ====================================================================
floorplan       pass, starting utilization 51.9%, farthest read register 32.8 um
outline         pass
scan            pass, 10 chains
reset-x         pass, 4 control outputs
clock slew      pass at every corner and mode, worst 0.322 ns at
                ``raw_out_valid/CLK`` (slow); r27 had 0.603 ns
trunks          fail, 40 trunk nets with segments below Metal4 beyond the pin
                allowance (r27: 194)
topmetal2       pass
timing-report   pass
==============  ====================================================================

7. Before and after
===================

==========================================  ================  ================
Item                                        r27               r29
==========================================  ================  ================
setup, func, slow                           -0.847 ns         +0.302 ns
shift-mode hold and removal, fast           -0.263 ns         -0.028 ns
data pins over the slew limit, slow         172               13
SRAM outputs over 64 fF                     3                 0
farthest read register from its pin         1,200 um          45.6 um
own clock transition, worst                 0.603 ns          0.322 ns
trunk nets below Metal4                     194 of 502        40
power on the workload                       53.4 mW           47.7 mW
routed wire                                 4.21 m            3.89 m
==========================================  ================  ================

8. Not done
===========

The clock tree of commit 4f36803 (no tree buffer drives across a macro),
the larger shift-mode hold margin of commit 6452f58 and the netlist of
commit d0a54a7 were not routed. The ECO round's shift-mode pass and a
sign-off of any ECO result were not run, and the hand-off views were not
built from r29. The run does not come from a clean checkout.
