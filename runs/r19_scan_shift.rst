=========================
r19 Scan shift simulation
=========================

1. Check
========

``scripts/scan_shift.sh`` takes a netlist or a database, whose netlist it
writes with ``scripts/write_netlist.sh``, and the chain file of the flow. It
simulates the seeder in Icarus Verilog with the kit's cell and SRAM models,
``test_mode`` and ``scan_en`` high and the three clocks in phase at 50 ns.
Each ``scan_in[i]`` carries a 32-bit LFSR sequence of its own, and each
``scan_out[i]`` must return it exactly L cycles later, where L is the chain's
length in the chain file. The run lasts twice the longest chain plus 64
cycles, so every flop is flushed and then passes a whole chain of the
pattern.

Three further tests follow the shift. They are listed below.

=====================  ===================================================================
Test                   Pass condition
=====================  ===================================================================
Chain order            after the last shift edge, the flop at position p holds the bit
                       driven p cycles earlier, for every line of the chain file
One clock at a time    each clock alone shifts its own chains by their length plus 64
                       cycles, and those chains return the pattern
Capture                one edge with ``scan_en`` low and a full unload end in time
                       (unknown bits are counted, not judged)
=====================  ===================================================================

Before simulating, the script requires chains 0 to 9, each with positions 0
to L-1 once and on the clock of the Seeder interface, section 9 (0 to 7 on
``clk``, 8 on ``link_clk``, 9 on ``sc_clk``), and the same set of scan flops
in the netlist and the chain file. A missing file, a compile error, a
simulator error and a time-out (``SIM_TIMEOUT``, 1,200 s) each give a FAIL
line and exit status 1. Q and Q_N of the kit's flop and latch models get a
100 ps delay in a run-time copy, as in run r18.

The testbench was built on the synthesized netlist with a stand-in
stitching by name, kept in the build folder, and then run on the flow's
stitched databases.

2. Runs on the stitched databases
=================================

The runs were made with commit 1386387 in ``/var/cache/seeder/simcheck`` on
copies of the flow's databases of 01:09 to 01:15 UTC (HEAD 01d1584) and the
chain file of 01:01, with chains of 820, 820, six of 821, 260 and 84 flops.
Every database failed on chain 9 alone:

.. code-block:: text

   scan_shift: chain 9  sc_clk  length 84  1686 bits compared, 1686 mismatches, first at cycle 84 of the shift on all clocks
   scan_shift: chain 9  84 flops hold their listed positions
   scan_shift: FAIL  1 of 10 chains break the pattern, their listed order or their clocks (.../6_1_cts.v)

Chain 9 shifts correctly, but ``scan_out[9]`` stays unknown. Its last flop
``sc_rdata[19]$_DFFE_PN0P_`` also drives the port ``sc_rdata[19]``, and the
stitching put ``scan_out[9]`` on that same net. Buffering later moved both
ports to a buffer's output and left the flop's net with the name
``sc_rdata[19]``. ``write_verilog`` prints that net under the port's name
and adds ``assign sc_rdata[19] = ...`` from the buffered net, so in the
netlist the flop's Q and the buffer chain drive one net in a loop, which
settles at X. The database itself is connected correctly, but every
netlist written from it has ``sc_rdata[19]`` and ``scan_out[9]`` unknown in
simulation. The later stages keep the net's name, and the netlist of
``6_2_cts_repair.odb`` holds the same ``assign``.

Renaming the flop's net in the written netlist confirms the cause:

.. code-block:: text

   sed 's/(sc_rdata\[19\])/(sc_rdata_19_q)/g' 6_1_cts.v > 6_1_cts_renamed.v

   scan_shift: chain 9  sc_clk  length 84  1686 bits compared, all match
   scan_shift: capture  1 cycle, 6910 bits unloaded, 94 unknown
   scan_shift: netlist 0 s, compile 6 s, simulation 149 s
   scan_shift: PASS  10 chains return the pattern after their lengths, in their listed order and on their own clocks

3. Flop delay behind the clock trees
====================================

The same renamed netlist, with 1,268 clock buffers, was run with the kit's
cell models unchanged. Chains 2 and 8 then lost bits, and the 100 ps delay
on Q removed the loss. The stand-in stitching of the synthesized netlist,
which has clock gates but no tree, passed either way.

.. code-block:: text

   scan_shift: chain 2  clk  length 821  949 bits compared, 477 mismatches, first at cycle 821 of the shift on all clocks
   scan_shift: chain 2  33 of 821 flops off their listed positions, first at position 757 (u_reg_file.bin_in_flight[0]$_DFF_PN0_)
   scan_shift: chain 8  link_clk  length 260  1510 bits compared, 718 mismatches, first at cycle 260 of the shift on all clocks
   scan_shift: chain 8  69 of 260 flops off their listed positions, first at position 132 (raw_out_data[81]$_DFF_P_)

4. Bad inputs
=============

Faults were put into copies of the renamed clock-tree netlist with
``scripts/netlist_fault.py``:

.. code-block:: text

   python3 scripts/netlist_fault.py 6_1_cts_renamed.v cts_swap.v --chains scan_chains.txt --swap 3 400 401
   scan_shift: chain 3  clk  length 821  949 bits compared, 489 mismatches, first at cycle 821 of the shift on all clocks
   scan_shift: chain 3  205 of 821 flops off their listed positions, first at position 400 (u_neighbor_finder.queue[18][23]$_DFFE_PP_)
   scan_shift: FAIL  1 of 10 chains break the pattern, their listed order or their clocks

   python3 scripts/netlist_fault.py 6_1_cts_renamed.v cts_clock.v --chains scan_chains.txt --clock 8 100 0
   scan_shift: chain 8  link_clk  length 260  1510 bits compared, 30 mismatches, first at cycle 262 of the shift on link_clk alone
   scan_shift: FAIL  1 of 10 chains break the pattern, their listed order or their clocks

The second fault, a ``link_clk`` flop moved to a ``fit_clk`` leaf, passes
the shift on all clocks and is seen only when ``link_clk`` runs alone. The
chain file of the stand-in stitching, which holds the same flops and
lengths in another order, was given with the clock-tree netlist as
written. Chains 0 to 8 returned the pattern, and the order test failed on
all ten chains (370 to 430 flops off their positions on each ``clk``
chain), so the lengths alone would not have shown the wrong file.

The results are listed below. Each took 2.5 to 4 minutes, nearly all of it
in simulation.

=====================================  ==========================  =============
Netlist                                Chains failing              Verdict
=====================================  ==========================  =============
Global placement (5_1)                 9 (netlist name clash)      FAIL
Detailed placement (5_3)               9 (netlist name clash)      FAIL
Clock trees (6_1)                      9 (netlist name clash)      FAIL
Clock trees, clash renamed             none                        PASS
Clock trees, renamed, no flop delay    2, 8 (bits lost)            FAIL
Renamed, SCD 3/400 and 3/401 swapped   3                           FAIL
Renamed, flop 8/100 on fit_clk         8 (link_clk alone)          FAIL
Clock trees, chains in another order   0 to 9 (order), 9 (clash)   FAIL
=====================================  ==========================  =============

5. After the stitching change
=============================

Commit 5b11925 ends no chain on a flop that already drives a port. The flow
run from 01:56 to 02:08 UTC made new databases and a new chain file with
the same lengths, in which chain 8 ends on ``u_link_reset.stage2`` and
chain 9 on ``u_reg_port.core_ready``. The placed, clock-tree and
globally routed databases all passed without any change to the written
netlist.

.. code-block:: text

   scan_shift: chain 9  sc_clk  length 84  1686 bits compared, all match
   scan_shift: chain 9  84 flops hold their listed positions
   scan_shift: capture  1 cycle, 6910 bits unloaded, 94 unknown
   scan_shift: netlist 2 s, compile 8 s, simulation 217 s
   scan_shift: PASS  10 chains return the pattern after their lengths, in their listed order and on their own clocks (.../6_1_cts.v)

The two flow runs compare as follows.

=========================  =====================  =====================
Database                   Flow of 01:15 UTC      Flow of 02:08 UTC
=========================  =====================  =====================
Global placement (5_1)     FAIL, chain 9          PASS
Clock trees (6_1)          FAIL, chain 9          PASS
Global route (7_1)         not made               PASS
=========================  =====================  =====================

6. Unchecked
============

The clocks are ideal and the cells have no timing, so shift hold, clock
skew between chains and the need for lockup latches are left to static
timing in the shift mode. The 94 unknown bits after capture come from the
memories' unknown outputs and are not compared with any expected
response. No database after detailed routing existed yet. The order test reads each
flop's own Q pin, which in Icarus keeps its value when the net outside is
in contention, so a short on a chain's last net is seen only at
``scan_out``.
