==============================================
r03 Pass-through port buffers in their regions
==============================================

1. Cause and fix
================

In r02 the output buffers that ``buffer_ports`` put at the ``raw_out``
pins were pushed 110 to 120 um west by detailed placement, out of region
``pass_east``, since the region is closed to cells that are not members.
The repair stage now adds the port buffers of ``raw_in`` and ``raw_out`` to
the groups of ``pass_west`` and ``pass_east`` before ``repair_design``.

.. code-block:: text

   region pass_west: 129 port buffers joined
   region pass_east: 129 port buffers joined

2. Result
=========

The figures before and after the change are compared below.

=============================  ========  ========
Figure                         r02       r03
=============================  ========  ========
Largest displacement (um)      119.5     92.5
Average displacement (um)      3.4       2.9
link_clk WNS, placed (ns)      +2.861    +2.946
clk WNS, placed (ns)           -0.686    -0.686
clk TNS, placed (ns)           -21.915   -21.790
=============================  ========  ========

The largest moves are now long-wire buffers of the pass-through bus that
``repair_design`` dropped on ``u_link_bank_1``, which legalization moved to
the rows of the 60 um gap or above the bank. With 20 um halos the gap keeps
20 um of rows. ``check_floorplan`` passes all 552 checks on
``5_3_detail_place.odb``.
