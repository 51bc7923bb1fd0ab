===============================
r18 Four-state reset simulation
===============================

1. Check
========

``scripts/reset_xcheck.sh`` simulates the seeder in Icarus Verilog with the
kit's cell and SRAM models and the project's two-port SRAM model, on the RTL,
on a netlist, or on a database whose netlist it writes first. Every flop and
memory word starts unknown. The three clocks run at their periods, every
input is held at a known value (``scan_en``, ``test_mode`` and
``seed_ready`` low), and ``raw_in_valid`` follows a known pseudo-random sequence. The resets are
asserted together at 1 ns and held for the minimum lengths of the Seeder
interface, section 7.2. From the release of ``rst_n`` and ``sc_rst_n`` at
101 ns, each control output is sampled at both edges of its own clock for
256 cycles and must be 0 or 1 at every sample.

The check is given below with its clock and sample count.

=================  ==========  =======
Output             Clock       Samples
=================  ==========  =======
``hit_ready``      clk         512
``seed_valid``     clk         512
``sc_ack``         sc_clk      512
``raw_out_valid``  link_clk    512
=================  ==========  =======

The kit's flops and latches switch Q with zero delay, so behind clock
buffers a flop can take its neighbor's new Q at the same edge. The script
therefore writes a run-time copy of the kit's cell models in which Q and
Q_N of the 21 flop and latch cells pass a 100 ps ``buf``, and it fails if
the kit's file no longer gives exactly those 21 lines. Without the delay
the clock-tree netlist passed this check as well, and the loss of bits that
the delay prevents is shown in run r19, section 3.

2. Runs
=======

The runs were made with commit 1386387 in ``/var/cache/seeder/simcheck``.
The synthesized netlist is that of 00:26 UTC (RTL of commit ca25cce), and
the databases ``5_1_global_place.odb`` and ``6_1_cts.odb`` are copies of
those of the flow run from 00:59 to 01:15 UTC (HEAD 01d1584). The
clock-tree and global-route databases of the later run (02:08 and 02:21 UTC,
HEAD 5b11925) were checked too. The first clock-tree run reads:

.. code-block:: text

   reset_xcheck: resets released at 101.000 ns (rst_n, sc_rst_n) and 25.948 ns (link_rst_n)
   reset_xcheck: hit_ready  512 edges of clk, all known, last value 1
   reset_xcheck: seed_valid  512 edges of clk, all known, last value 0
   reset_xcheck: sc_ack  512 edges of sc_clk, all known, last value 0
   reset_xcheck: raw_out_valid  512 edges of link_clk, all known, last value 1
   reset_xcheck: compile 5 s, simulation 9 s
   reset_xcheck: PASS  4 control outputs known for 256 cycles of their clocks (.../6_1_cts.v)

The bad input is a copy of the clock-tree netlist in which the flop behind
``seed_valid`` (``seed_valid$_DFF_PN0_``, reached through the port buffer)
has ``RESET_B`` tied high:

.. code-block:: text

   python3 scripts/netlist_fault.py 6_1_cts.v cts_noreset.v --no-reset seed_valid
   netlist_fault: seed_valid$_DFF_PN0_ (sg13g2_sdfrbpq_2) drives seed_valid, RESET_B net21299 -> 1'b1

   reset_xcheck: seed_valid  512 edges of clk, 512 unknown, first at 102.200 ns
   reset_xcheck: FAIL  1 of 4 control outputs unknown after the resets (.../cts_noreset.v)

Each result is listed below.

=================================  ==========  ==========  ======  =============  ============  ====
Design                             hit_ready   seed_valid  sc_ack  raw_out_valid  Verdict       Time
=================================  ==========  ==========  ======  =============  ============  ====
RTL (21 files of design.json)      known       known       known   known          PASS          1 s
Synthesized netlist                known       known       known   known          PASS          11 s
Global placement (5_1)             known       known       known   known          PASS          12 s
Clock trees (6_1)                  known       known       known   known          PASS          14 s
Clock trees (6_1), flow of 02:08   known       known       known   known          PASS          21 s
Global route (7_1), flow of 02:21  known       known       known   known          PASS          14 s
Synthesized, seed_valid unreset    known       512 X       known   known          FAIL          12 s
Clock trees, seed_valid unreset    known       512 X       known   known          FAIL          17 s
=================================  ==========  ==========  ======  =============  ============  ====

A missing file, a compile error (a truncated netlist) and a simulation
that outlasts ``SIM_TIMEOUT`` (1,200 s by default) each give a FAIL line and
exit status 1.

3. Unchecked
============

The check shows that the four control outputs leave reset known with idle
inputs. Data outputs (``seed_data``, ``sc_rdata``, ``raw_out_data``) are not
checked, because the hold registers and pass-through data have no reset. A
flop without its reset that is clocked with known data during the reset
becomes known before the release and is not seen. ``seed_ready`` is held low
so that the seed output register holds its own value, although the fault
above was also caught with ``seed_ready`` high. No database after detailed
routing existed yet, so the final netlist remains to be run with the same
command.
