================================================
r05 CI flow on a constraint that matches nothing
================================================

1. Run
======

An extra mode file, ``build/checks/func_unmatched.sdc``, sources
``constraints/func.sdc`` and adds
``set_false_path -hold -from [get_ports sc_request]``, a port that does not
exist. It ran through ``make ci-flow CI_MODES="func ../build/checks/func_unmatched"``.

2. Result
=========

Mode ``func`` passed, and the extra mode failed the target:

.. code-block:: text

   CI PASS: mode func, 9 macros, constraints and supplies clean
   [WARNING STA-0366] port 'sc_request' not found.
   ci-flow: a constraint in mode ../build/checks/func_unmatched matches nothing
   make: *** [Makefile:84: ci-flow] Error 1

The supply check had already been seen to fail during flow development,
before ``global_connect`` followed the buffers that global placement adds
(20,703 supply pins without a net), and ``check_setup`` flagged the two
asynchronous reset inputs until the check was limited to the categories
that apply.
