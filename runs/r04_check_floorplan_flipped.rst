======================================
r04 Floorplan check on a flipped macro
======================================

1. Run
======

A copy of ``build/seeder/5_1_global_place.odb`` was written with
``u_link_bank_1`` turned from MX to R0 (``build/checks/flipped_link_bank_1.odb``),
and checked with ``make check-floorplan ODB=build/checks/flipped_link_bank_1.odb``.
The unchanged database passes all 552 checks.

2. Result
=========

The check failed, as it must, with these lines:

.. code-block:: text

   FLOORPLAN FAIL: u_link_bank_1.u_macro is R0, not MX
   FLOORPLAN FAIL: gap between the back-to-back link banks is 196.97 um
   FLOORPLAN FAIL: link channels are 103.41 and 240.38 um, not about 200 um and equal
   FLOORPLAN FAIL: 36 rows reach into the keep-out of u_link_bank_1.u_macro
   Error: check_floorplan.tcl, 241 check_floorplan: 4 of 552 checks failed

The flip about the macro's origin also moved it, so the gap, channel and
keep-out checks failed with the orientation check.
