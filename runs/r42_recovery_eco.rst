==========================================================
r42 Release 1.3 recovery ECO on release 1.2
==========================================================

1. Run
======

Run r42 is ``make eco2`` at eight threads, then ``make eco2-gds``,
``signoff run signoff/seeder-eco2.toml`` and the own checks and views of
the ECO's database (``make own-checks`` for ``seeder-eco2``), on a copy of
run r40's build, whose release 1.2 database is the signed-off one. The
step scripts are those of commit 7c5332f. The steps took the wall times
below.

==============================================  ==============
Steps                                           Wall time
==============================================  ==============
step 1, ties, and its timing in both modes      17:48 to 17:52
step 2, buffers, checks and timing              18:05 to 18:20
step 3, downsizing, checks and timing           18:20 to 18:34
route of the changed nets, fill, extraction     18:34 to 20:29
GDS                                             20:29 to 20:30
sign-off command                                20:30 to 20:47
own checks and views, beside it                 20:30 to 20:48
==============================================  ==============

The sign-off ends as below. The frozen check failed on the first except
list, whose patterns the command did not match (section 4), and passes on
the corrected list (``--only frozen`` on the same database).

::

    SIGNOFF FAIL seeder-eco2 (not signed off): 22 passed; failed: frozen, routing, antenna,
      lvs, parasitics, slack, electrical, goals, record; not applicable: rebuilt, levels, faults

2. The steps
============

Each step ran in the functional mode and was then judged again in fresh
sessions of each mode, which undid every change that missed the margins.
The counts of each step are given below.

==================================  ==========  ==========  ==========  ==========
Step                                Tried       Made        Undone      Kept
==================================  ==========  ==========  ==========  ==========
1, ties shared within 40 um         5,284 ties  3,956       0           3,956
2, buffers and hold cells removed   4,793       3,235       17 + 2      3,216
3, cells downsized                  2,362       1,539       200 + 1     1,338
==================================  ==========  ==========  ==========  ==========

Step 2 removed 2,139 buffers of the placement repair, 130 of the wire-length
repair, 64 of release 1.1's routed ECO round, 20 of setup repair, 5 of load
repair and 858 hold delay cells (854 ``sg13g2_dlygate4sd3_1``). The
fresh functional session found the fast corner's hold at +0.012 ns before
its undo, on a path into ``u_bin_index`` ``A_ADDR[7]`` whose hold cell the
step had removed, and +0.032 ns after it. Step 3 moved 1,075 buffers and
263 logic cells to a smaller size. Its own session judged the resized
cells' nets on placement estimates, while the fresh session kept their
extracted wires, which read far heavier: setup fell to -0.866 ns with 49
slew violations there, and the 200 changes undone brought it back to
+0.136 ns.

Worst setup and hold slack of each step's result, in fresh sessions with
release 1.2's extracted parasitics on the unchanged nets, placement
estimates on the changed ones and the end-of-life factor on every corner:

======================  ==============  ==============  ==============  ==============
Result                  func setup      func hold       shift setup     shift hold
                        (slow)          (fast)          (slow)          (fast)
======================  ==============  ==============  ==============  ==============
release 1.2 (step 1)    +0.108          +0.032          +34.894         +0.032
step 2                  +0.107          +0.032          +34.822         +0.032
step 3                  +0.106          +0.032          +34.437         +0.032
======================  ==============  ==============  ==============  ==============

No step left a slew, load or fanout check over its limit in these
sessions.

3. Route
========

The route cleared the wires of 6,382 of 55,005 signal nets (11.6%), the
nets whose pins changed and every net of a resized cell, with the 368
trunk nets held. The detailed route went from 31,806 violations to 0 in
48 iterations (3,474, 2,590, 229, 120, then slowly down through Metal4
and Metal5 shorts). Three antenna rounds followed, on 73, 5 and 1 nets,
each routed to 0 violations again. They added 135 antenna diodes, and 2
nets were still over the antenna ratio at the end. The router moved 1,209
more nets.

4. Sign-off
===========

The results of the sign-off command are given below. The 22 checks that
pass include the bench, gate simulation, coverage, mutants, equivalence
with release 1.2's synthesized netlist, netlist to RTL, structure,
crossings, placement, macros, grid, power, IR drop, DRC (main rules),
corners, clocks, SDC, constrained and exceptions.

=============  ======================================================================
Check          Result
=============  ======================================================================
frozen         5 of 8; the except list matched nothing (see below)
routing        19 of 55,005 signal nets open
parasitics     the same 19 nets without parasitics at every corner
lvs            the same 19 opens
antenna        2 nets over the ratio
slack          41 of 42; setup -0.414 ns at the slow corner, 5 of 15,010 endpoints
electrical     17 of 19; slew at the slow corner in both modes, 15 pins, worst 1.361 ns
goals          8 of 10; power 48.395 mW (at most 47.3), setup as above
record         no row for ``seeder-eco2`` in ``runs/signoff.csv``
=============  ======================================================================

Hold and removal pass at every corner in both modes, the worst being
+0.038 ns (shift, fast corner). In the functional mode they are +0.141,
+0.120 and +0.053 ns at the slow, typical and fast corners, and setup is
+1.558 ns (typical) and +2.102 ns (fast). The IR drop is 0.088%. The
command counts 7,172 cells removed, 1,338 resized, none moved and none
added, and 14,833 nets rerouted. The ECO's own report counts 6,382 nets
whose wires it cleared and 1,209 more that the router moved.

The project's own checks on the ECO's database passed the floorplan check
(793 of 793), outline, reset four-state, clock transitions at every corner
and mode, trunks, TopMetal2 and the timing report. The scan check failed
because ``make eco2`` had not written the scan chain list of release 1.3.
It now copies release 1.2's, since no flop moves between chains, and
``make check-scan`` on the same database then passed: all 10 chains
return the pattern after their lengths. The views
failed their load-back check on the 19 open nets.

The frozen check's except list first used patterns such as
``place[0-9]*``, and the command matched none of them. The corrected list
uses plain wildcards (``place*``, ``*$_*DFF*__*``) and names the nine SRAMs,
which the clock-tree item flags because their tie-off pins moved to
shared ties. On the same database it passes the frozen check:
``PASS  frozen  8 of 8 items passed``.

5. Causes of the misses
=======================

* Opens on 19 nets. A buffer that a check session put back got a new output
  net with the start's pins and no wire, and the route opened only nets
  whose pins had changed. ``eco/eco2/route.tcl`` now opens every signal
  net without a wire too. This was changed after the run and has not run
  yet. On run r42's final database its condition selects exactly the 19
  nets that the sign-off found open.
* Setup at the slow corner, -0.414 ns on 5 endpoints into the link banks'
  address pins (``u_link_evolution.stage2_row[1]`` to
  ``u_link_bank_0`` ``B_ADDR[2]``). The path passes two hold delay cells
  that now drive the loads of removed buffers (fanout 8) and two
  downsized wire-length buffers, whose nets were routed again longer than
  before.
* Slew at the slow corner, 15 pins up to 1.361 ns, on the nets of
  downsized wire-length buffers (``wire28707`` to ``wire28709``,
  ``wire30299``, ``wire30464``), routed again longer than the extracted
  wires that step 3 was judged on.
* Antennas on two pass-through nets, ``u_raw_passthrough.stage1_data[102]``
  and ``[111]``, each left as one long Metal3 run after a repeater was
  removed (ratio 311.7 and 471.1 against 200).
* ``cells_added`` 135 against the bound of 100. The census assumed release
  1.1's diode rate, but the joined nets are longer than the nets that
  release 1.1 routed.
* Power 48.40 mW against 47.3 mW, as the census foresaw (section 6).

Each miss but power is to be undone as the plan gives: the buffers and
sizes on the failing paths and nets restored under their own names and
places, and their nets routed again. That step has not been written or
run.

6. Figures
==========

The census of the ECO's database (``make eco2-census-after``, with the
sign-off's power table) gives the figures below against release 1.2's.

==================================  ==============  ==============
Figure                              Release 1.2     Run r42
==================================  ==============  ==============
power, sign-off                     48.77 mW        48.40 mW
  clock group                       17.629 mW       17.619 mW
  sequential group                  15.388 mW       15.460 mW
  macro group                       12.374 mW       12.374 mW
  combinational group               3.379 mW        2.942 mW
standard-cell area                  1,007,720 um2   937,555 um2
placed standard cells, fill aside   62,127          55,090
tie cells                           5,284           1,328
buffers of the placement repair     8,256           6,117
hold delay cells                    1,512           654
scan-enable and test-mode trees     1,374           1,374
antenna diodes                      261             396
==================================  ==============  ==============

The ``scan_en`` and ``test_mode`` trees keep all 1,374 cells. The pins
and the antenna gate and diffusion areas of the ECO's abstract equal
release 1.2's line for line.

7. Not run or not checked
=========================

The ECO has not been built by ``make signoff`` from a clean checkout. CI
(``bash .ci/run`` on a clean clone with an empty HOME) passed 4 of 4 steps
at commit 266fbbc in 931 s beside this run's detailed route, and at commit
0410838 in 776 s with nothing else running: the bench lane took 63 s and
188 s, the flow lane 718 s and 58 s.
