=========================================
r06 Early sign-off on the placed database
=========================================

1. Run
======

``signoff run signoff/seeder.toml --early build/seeder/5_3_detail_place.odb
--out build/signoff-early-place3`` read both modes at every corner.

2. Result
=========

The items run are listed below.

===========  ======  ================================
Check        Result  Items
===========  ======  ================================
lock         PASS    2 of 2
placement    N/A     the kit needs no taps
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
sdc          PASS    24 of 24
===========  ======  ================================

.. code-block:: text

   figures: timed_endpoints=30362 exceptions=12 excepted_endpoints=258 max_delays_ns=13.537
   SIGNOFF PARTIAL seeder (not signed off): 4 passed

The first ``func.sdc`` was written before the RTL and also bounded the
register-port inputs and ``sc_rst_n`` straight into the clk domain. The RTL
registers them in the sc_clk domain and crosses only from registers, so
those exceptions would have matched no path, and they were removed before
this run.

The run notes that ``design.json`` lists ``constraints/shift.sdc`` under
``flow.sdc`` as well, which the main mode does not read.
