========================================
r16 Coverage and the synthesized netlist
========================================

1. Runs
=======

Two sign-off checks were run on commit e503f36 in a worktree of their own,
each with its own output folder:

- ``signoff run signoff/seeder.toml --only coverage --out build/cov``
- ``signoff run signoff/seeder.toml --only gatesim --out build/gatesim``,
  with ``files.synth`` from the synthesis of flow run r15.

2. Result
=========

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 54 s
         note: 2 points in constant functions, or in code that constants switch off, are not counted
   ERROR gatesim      12 of 13 items passed, 100 s
         error final/build: files.odb: there is no file build/seeder/6_final.odb

Coverage is 97.9% of lines and 98.1% of branches, against 90% each, with no
exclusion. Every bench run passes on the synthesized netlist from three
random starts and from all ones. The final netlist does not exist yet,
because the flow ends at detailed placement, so that half of ``gatesim``
fails as it must.

Coverage joined the landing checks after this run (``make ci-bench``).
The synthesized-netlist runs confirm the fix of run r11 on a netlist: the
evolution unit seeds correctly after synthesis.
