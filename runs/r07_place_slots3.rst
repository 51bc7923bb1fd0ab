=======================================================
r07 Placement at SLOTS 3, commit f180ae5, ripple adders
=======================================================

1. Run
======

After the RTL default became ``SLOTS=3``, the committed sources of f180ae5
were placed with ``make place``. The die came out at 2,180 x 1,090 um for
577,015 um2 of cells (scan twins counted) and 611,148 um2 of macros, and
utilization was 51.6% at the start, 53.7% after global placement and 53.8%
placed.

2. Result
=========

The clk setup slack at the slow corner with the derate was -1.132 ns after
global placement and -1.156 ns placed (TNS -38.780). The failing groups
were these:

.. code-block:: text

   u_chain_fitter -> u_chain_fitter            11     -1.156
   top:hit_valid -> top:row_count             117     -0.420
   top:seed_ready -> top:seed_data             55     -0.351
   u_neighbor_finder -> u_neighbor_finder       5     -0.239

The worst path is the fitter's 38-bit subtraction from
``u_chain_fitter.product_held`` into ``u_chain_fitter.difference``: 23
``nand2`` and 11 ``o21ai`` cells in a row, a ripple carry. The default
Yosys mapping of an adder gives that structure, so run r08 maps adders with
a parallel-prefix carry.
