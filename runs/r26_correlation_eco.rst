=====================================================
r26 Flow timing against sign-off, and the ECO stage
=====================================================

1. Runs
=======

The stages changed after run r25 were tried on r25's own databases, each
from the stage before it, at four threads: the clock tree stage on r25's
detailed placement, repair after the tree and global routing with repair
on that tree, and the new ECO stage on r25's detailed route. None of these
trials was routed to the end, and no sign-off ran on them.

2. The flow read 1 ns less than sign-off
========================================

On the final database of r25 the flow's own extraction gave -3.79 ns at
the slow corner, and sign-off -4.77 ns. The two were timed again in one
script, with each Liberty and each SPEF, to find the difference.

==============================================  ==========  ============
Liberty and SPEF                                WNS (ns)    TNS (ns)
==============================================  ==========  ============
kit Liberty, flow's SPEF                        -3.79       -393.28
kit Liberty, sign-off's slow SPEF               -4.89       -622.64
kit flow's Liberty, flow's SPEF                 -3.67       -351.30
kit flow's Liberty, sign-off's slow SPEF        -4.77       -561.05
==============================================  ==========  ============

The two SPEFs hold the same resistances and capacitances. Sign-off's slow
copy differs in its header alone, which scales every capacitance:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Sign-off also times the cells with the kit flow's copy of the Liberty
(revision 0.1.3), where the flow had read the kit's own (0.1.4), which
accounts for the remaining 0.12 ns. A third difference was found on the
way: the kit flow's wire settings write 2 ohms a cut into the database,
where the technology LEF gives 20 (TopVia1 4, TopVia2 2.2). The extractor
does not read that figure (the flow's SPEF was the same with either), but
the placement and global-route estimates do.

Fix (commit 3f81670): every timing stage and own check scales the wire
capacitance by 1.12 at the slow corner and by 0.88 at the fast one
(``WIRE_CAP_SLOW``, ``WIRE_CAP_FAST``), in the estimates and in the
extracted SPEF, restores the LEF's cut resistance, and reads the kit
flow's Liberty. The ECO trial below then read -4.770 ns on r25's routing,
sign-off's figure.

3. Clock tree
=============

The tree stage moves the first buffer behind each clock gate beside its
gate, splits clock nets of more than eight loads, and gives a buffer of
its own to each register left on a net of leaf buffers. On r25's
placement it printed:

.. code-block:: text

   u_evolve_gate.u_cell         first buffer clkbuf_0_evolve_clk moved 92.0 um to its gate
   clknet_0_sc_clk                          16 loads split over 2 buffers
   clknet_0_u_raw_passthrough.stage2_clk    32 loads split over 4 buffers
   clknet_0_u_raw_passthrough.stage1_clk    32 loads split over 4 buffers
   registers on trunk nets given a buffer: 423

The register buffers were added after the first trial, so both are given
below, with the new wire figures.

=====================================  ==========  ==========  ==========
Tree stage on r25's placement          WNS (ns)    TNS (ns)    Hold (ns)
=====================================  ==========  ==========  ==========
gate buffer moved, nets split          -1.490      -189.548    -0.633
and registers given buffers            -1.375      -134.005    -0.569
=====================================  ==========  ==========  ==========

Repair after the tree then reached -0.010 ns and +0.038 ns hold, and the
global route with its new repair (234 buffers for 189 slew and 5 load
misses, then setup and hold) ended at -0.152 ns and +0.036 ns hold on
global-route estimates, with 14 edges over capacity.

4. ECO stage
============

The first ECO trial on r25's detailed route cleared the wires of 45,455
nets. The legalizer had turned 26,664 mirrored cells back to their rows'
orientation, which moves their pins. Cells of an unchanged master are now
locked while the new ones are legalized, which left 1,824 nets to route.

The detailed router then stopped while reading the routed block:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(44.24, 129.99) end=(44.64, 130.62), layer Metal2 on net net23025
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(20.4, 1038.03) end=(20.64, 1036.14), layer Metal2 on net net26465

All 61 such nets end at an SRAM pin or a block pin. The wire of net23025,
decoded from the database, is an orthogonal path, so the router fails in
reading it back. Nets
at macro and block pins are now routed again in every ECO round (commit
99a4602, 4,469 nets in the trial), after which the router passed its
reading and started its first iteration. The trial was stopped there, and
the stage's first full run is r27.
