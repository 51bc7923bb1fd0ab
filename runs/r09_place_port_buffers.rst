==============================
r09 Port buffers of drive four
==============================

1. Cause and fix
================

The smallest buffer at each port, as ``buffer_ports`` chooses by default,
could not drive the wire from a west pin into the loader (run r08). The
repair stage now asks for ``sg13g2_buf_4`` (``PORT_BUFFER``). Only repair
and detailed placement reran, in 39 s, since the earlier stages' inputs had
not changed.

2. Result
=========

The figures before and after the change are compared below.

============================  ========  ========
Figure                        r08       r09
============================  ========  ========
clk WNS, repair (ns)          -0.678    -0.148
clk WNS, placed (ns)          -0.697    -0.163
clk TNS, placed (ns)          -122.719  -4.192
link_clk WNS, placed (ns)     +2.895    +3.016
sc_clk WNS, placed (ns)       +5.154    +5.154
Utilization, placed           53.9%     54.1%
============================  ========  ========

The paths still failing after detailed placement are listed below
(``5_3_detail_place.units.txt``).

.. code-block:: text

   u_hit_loader -> top:row_count                 8     -0.163
   top:hit_valid -> top:row_count               53     -0.153
   u_neighbor_finder -> u_neighbor_finder        1     -0.023

Both of the first groups end on the loader's row table. ``hit_valid``
arrives 3.3 ns into the cycle and decides the update combinationally, which
is for the RTL owners. ``check_floorplan`` passes all 552 checks on the
placed database, ``make ci-flow`` passes, and the early sign-off run gives
SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passing.

3. Not checked
==============

Clock tree, routing, hold with real clocks and the extracted timing were
not run. The largest legalization move is 109 um, by repair buffers of the
pass-through bus that landed on ``u_link_bank_1`` and ``u_link_bank_2`` and
were moved into the 20 um of rows left in the 60 um gap between them. A
smaller halo on those banks' pinless back faces would leave the bus more
rows there.
