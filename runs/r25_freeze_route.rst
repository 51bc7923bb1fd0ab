===========================================
r25 RTL freeze, first routed block and GDS
===========================================

1. Run
======

``make gds`` on the frozen RTL (commit f64a528), with the flow of commits
6cf398d to 44a3ca6: timing-driven placement, the SRAM grid at 36 um, the
trunk rule cleared for global routing and set again for the detailed
router, 20 congestion iterations with the rest left to the detailed router,
and antenna repair after detailed routing only. The sign-off command then
ran on the final database in five parts side by side (``--only`` function
and project, logic, timing, layout, decks), each with its own output
folder, and the project's own checks ran through their make targets.

================================  ==========  ==========  ==========  ==========  ==========
Figure                            placed      tree        repaired    global      routed
                                                                      route
================================  ==========  ==========  ==========  ==========  ==========
clk WNS, slow, flow (ns)          -1.029      -1.064      -0.026      -2.455      see below
clk TNS, slow, flow (ns)          -49.059     -69.660     -0.068      -267.376
Hold WNS, flow (ns)               -0.313      -0.655      +0.033      -0.246
Cell area (um2)                   896,364     969,425     979,439     979,439
Utilization                       56.7%       59.5%       59.9%       59.9%
Overflow (edges)                                                      32          0 DRC
================================  ==========  ==========  ==========  ==========  ==========

The detailed router reached zero violations in its 14th iteration. The
antenna check then found 228 nets, the repair added diodes, and the second
pass left 4 nets (``ANT-0002 Found 4 net violations``).

The flow's own final report (+0.517 ns) timed the routed block without its
wires, because the extracted parasitics were not read back; commit 73c4aaa
reads them. The sign-off figures below are the ones that count.

2. Sign-off
===========

The parts and their verdicts are given below.

=============  ======================================================================
Part           Result
=============  ======================================================================
function       lock, design, bench (17 of 17), coverage, gatesim (24 of 24 on the
               synthesized and final netlists), mutants and goals pass; record fails
               (no runs/signoff.csv yet)
logic          size and equiv pass; structure and crossings failed for want of
               entries, and passed once the unread hit bits and the register-port and
               reset crossings were listed (commit 73c4aaa); rtl: see the pending list
timing         corners and parasitics pass; slack and electrical fail (below)
layout         placement, grid and macros pass; antenna fails on 4 nets
decks          drc (main rules, extra rules left out as at a release) and lvs pass
=============  ======================================================================

The worst paths by mode and corner, from the sign-off's reports:

.. code-block:: text

   func  slow  setup -4.770 u_link_evolution.stage2_row[0] -> u_link_bank_1.u_macro/B_ADDR[0]
               398 of 15004 endpoints miss, by 561.1 ns in all
   func  typ   setup +0.673        func  fast  setup +2.104
   shift slow  setup +36.44        shift typ   setup +37.89    shift fast setup +38.57
   func  slow  hold  -0.547 u_neighbor_finder.u_pair_array.tag_a[0] -> u_link_evolution.stage3_address[3]/SCD
   func  typ   hold  -0.291        func  fast  hold  -0.205   (the same path)
   shift slow  hold  -0.547        shift typ   hold  -0.291    shift fast hold  -0.205

The worst setup path drives about 1 mm of wire from single-strength cells:

.. code-block:: text

     8  346.9454    0.9039    0.7524    5.1035 v place18586/X (sg13g2_buf_2)
     1  172.6443    2.3143    2.4581    7.5616 ^ _51005_/Y (sg13g2_a22oi_1)
     1  179.6467    2.6631    2.2138   12.6034 ^ _56481_/Y (sg13g2_o21ai_1)
                    0.8633    0.0025   13.5026 v u_link_bank_1.u_macro/B_ADDR[0]
                                       -4.7700   slack (VIOLATED)

The electrical check finds 681 pins over the 0.9 ns data transition at the
slow corner (worst 3.69 ns), 17 over the 300 fF limit and 3 clock buffers
with a fanout of 32 (``clkbuf_0_u_raw_passthrough.stage1_clk`` and
``stage2_clk``). The hold misses come from the gated trees: the clock gate
of the evolution unit (``sg13g2_slgcp_1``) drives 117 fF to the first
buffer of ``evolve_clk`` with a 0.74 ns transition, so ``evolve_clk``
arrives 1.1 ns after ``find_clk`` at the scan input above.

3. Own checks
=============

The results on the final database are given below.

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
check-floorplan       passes on the global placement (584 checks)
check-outline         passes: die 2,340 x 1,170 um, 2:1, 60,147 placed cells (limit 64,000),
                      routed utilization 59.9% shown, not judged
check-scan            passes: 10 chains return the pattern after 820, 821 (x6), 260 and 84
                      cycles, in order and on their own clocks
check-reset-x         passes: 4 control outputs known for 256 cycles after minimum resets
check-clock-slew      fails at the slow and typical corners in both modes: 2 pins over 0.4 ns,
                      worst 0.681 ns at ``clkbuf_0_evolve_clk/A`` (slow); passes at fast
check-trunks          fails: 74 of 340 trunk nets have 475 segments below Metal4 beyond the
                      10 um pin stubs; every trunk net carries the 0.40/0.42 um rule
check-topmetal2       passes: no TopMetal2 shape in any cell of the GDS
timing-report         written for func and shift at the slow and fast corners
====================  ==========================================================================

4. Reading
==========

Placement and the repair after the tree were judged on placement wire
estimates, which read -0.026 ns, while the global route estimate already
read -2.455 ns. The flow has no repair at global route and none after
routing, so the long nets between the evolution unit and the link banks
across the column were never sized for their wires. The next steps are a
repair stage on global-route parasitics (slew, capacitance, setup and hold)
before detailed routing, a buffer at each clock gate's output placed beside
it, a fanout limit on the pass-through trees, and a routed ECO stage for
what remains.

A probe on the global route database of this run, outside the flow, read
both corners, the constraints with the built tree and global-route
parasitics, and ran ``repair_design -slew_margin 10 -cap_margin 10`` and
``repair_timing -setup -setup_margin 0 -skip_last_gasp``. It took clk from
-2.455 ns (TNS -267.4 ns) to -0.216 ns (TNS -0.261 ns) with 190 buffers for
165 slew and 9 capacitance misses and 51 for setup, 4,082 um2 in all. Hold
was not repaired in the probe, and nothing was routed after it.
