===================================
r08 Kogge-Stone adders in synthesis
===================================

1. Cause and fix
================

Run r07 showed ripple carries in the fitter's wide adders. Synthesis now
passes ``-extra-map +/choices/kogge-stone.v`` (Yosys's own library) to the
fine mapping step.

2. Result
=========

The figures before and after the change are compared below.

==========================  ========  ========
Figure                      r07       r08
==========================  ========  ========
Logic cells                 31,111    31,886
clk WNS, global (ns)        -1.132    -0.408
clk WNS, placed (ns)        -1.156    -0.697
clk TNS, placed (ns)        -38.780   -122.719
==========================  ========  ========

The fitter paths left the list. Repair then made timing worse (WNS -0.408
to -0.678, TNS -2.283 to -115.434), because ``buffer_ports`` put an
``sg13g2_buf_1`` at every input, and the one at ``hit_valid`` took 0.63 ns
to drive the wire into the loader:

.. code-block:: text

   2    0.118    0.749    0.629    3.936 ^ input13858/X (sg13g2_buf_1)

Run r09 changes the port buffer.
