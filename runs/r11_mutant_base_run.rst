===========================================
r11 Mutant base run and the read of the RTL
===========================================

1. Symptom
==========

The first mutant check, ``signoff run signoff/seeder.toml --only mutants``
at commit 1b01931 and again after commit f52e59b, stopped before drawing
any mutant. Its base run simulates the bench on the RTL as Yosys reads it,
with no mutant switched on, and every run lost all seeds:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 48 s
     error run: with no mutant on, run test=workload of seeder_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 229507.071 ns:
     case workload: no hit or seed transfer for 30000 cycles (0 of 20 seeds)

The same bench passed on the RTL in Verilator (16 of 16 items), so the two
readings of the RTL differed. The flow's synthesis reads the RTL the same
way as the mutant check, so the synthesized netlist carried the same fault.

2. Diagnosis
============

Each module was read alone by Yosys (``read_slang``, ``proc``, written back
as Verilog) and put in place of its source in the bench. Only
``link_evolution`` failed. A probe bound into both versions showed the first
difference in the evolution walk of row 1: the read address of bank 1
stayed at 0. The bank read pointers were advanced by a write with a dynamic
part-select, ``bank_pointer[issue_bank*8 +: 8] <= issue_address + 1``, in a
branch beside whole-register writes of ``bank_pointer``. Yosys lost that
update, so every row was walked from address 0, no link was kept and no top
reached the start list.

Yosys had also warned of several drivers on loop indices shared between a
combinational and a clocked process in ``link_evolution`` and
``chain_fitter`` (run r01).

3. Fix
======

Commit bb2b928 declares every loop index inside its own loop. The next
commit (1e9e5f9) advances the read pointers through four constant byte slices
(``bank_pointer_next``). After both, the module read alone by Yosys passes
the workload run, and the mutant check draws its mutants:

=============================  ==================  ==================
Figure                         before              after
=============================  ==================  ==================
Base run on the Yosys reading  0 of 20 seeds       all runs pass
Mutants caught, all            not drawn           22 of 30 (73.3%)
Mutants caught, control        not drawn           passes (18 of 20)
=============================  ==================  ==================

4. Still open
=============

The mutant score of all modules is below the bar of 85%. The survivors are
listed in ``build/mutants/mutants/mutants.csv`` of the run; most lie in the
finder's over-slot path, in test-mode logic and in reset flags, and they
call for better tests. The gate-level simulation of the synthesized netlist
(``gatesim``) has not been run yet; it is the check that would have shown
this fault in the netlist directly.
