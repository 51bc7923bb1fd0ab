======================
Seeder design review
======================

1 Findings
==========

Before design work the plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Every finding was
shown by a failing case, and the plan was then fixed. The findings are listed
below with the fix, or the reason why there is none, and the testbench run or
sign-off run that covers each with its outcome. The testbench outcomes are
those of the bench check at commit d0a54a7, in which all twelve runs pass.
Sections cited are those of the Seeder specification unless the Seeder
interface is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, outcome
   * - R1
     - Rows of uneven length (28 and 36 hits alternating, no hit over its
       slots). Each side window streams its whole row at one read a cycle
       from a single-port bank, so center row c takes
       max(n(c-1), n(c), n(c+1)) cycles and the load takes 1,136 cycles
       instead of 1,024.
     - serious
     - None within the nine macros that the requirements fix. More side
       bandwidth would need a second copy of each row or split banks. The
       rate rule is stated (section 4.2), the workload slice runs one center
       hit a cycle, and the 6,400-cycle bound is derived for every slice of
       at most 1,024 hits with no hit over its slots.
     - ``+test=uneven``, with the 28 and 36 phase turned every four rows
       so that no bank exceeds 256 hits, held to 6,400 cycles.
       ``+test=workload``, ``load_cycles`` held to 1,024. Both pass, with
       1,136 and 1,024 load cycles.
   * - R2
     - Both pass-through data stages gated by ``raw_in_valid``. A burst of
       W1 to W4 leaves as W1, W2, W3, W3, and a one-cycle gap corrupts a
       word the same way. The stage 2 enable would also cross the die from a
       west input with 3.5 ns.
     - serious
     - Each data stage is gated by the valid bit at its own input, stage 2
       by stage 1's registered valid (section 9).
     - ``+test=registers`` and ``+test=resets``, bursts of 1, 2 and 4
       words with gaps, compared word by word with the input two
       ``link_clk`` edges earlier. Both pass.
   * - R3
     - A scan of row r-2 during the last pass never reaches rows 30 and 31,
       so a track through all 32 rows gets no seed. A scan read of a hit
       whose covered flag is still in flight makes a second, partial seed,
       and a 200-hit row below one-hit rows runs out of scan cycles.
     - serious
     - Covered flags are written in every pass, and a separate top sweep
       reads the four link banks in parallel after the last pass
       (section 6).
     - ``+test=sparse``. A track through all 32 rows gives exactly one
       seed, and so does a track ending on the last hit of a row. Passes.
   * - R4
     - Row 5 ends with hit A, row 6 holds one hit, row 7 is empty and row 8
       starts with hit C. A's down read (row 4) and C's own read (row 8)
       need the read port of link bank 0 in the same cycle.
     - serious
     - The own read waits one cycle on a bank match, at most once for each
       skipped row, counted in the cycle budget (section 5.3).
     - ``+test=sparse`` and ``+test=rowwait``, with empty and one-hit
       rows, compared with the model. Both pass.
   * - R5
     - ``MIN_LENGTH`` written as 1 and a slice of 1,024 unlinked noise hits
       give 1,024 tops for a start list of 256 entries.
     - serious
     - ``MIN_LENGTH`` holds 4 to 32 and a write outside is clamped
       (Seeder interface, section 6). At most 256 tops then qualify.
     - ``+test=config``. Writes of 1 and 40 read back 4 and 32, and the
       noise slice gives no seed and no error. Passes.
   * - R6
     - 256 hits in each of rows 28 to 31. Center row 30 can start only after
       the last hit, so the finder tail is far longer than the 100 cycles
       first assumed.
     - serious
     - The budget is derived for this case with center rows 30 and 31 in
       the tail, about 532 cycles, giving about 5,937 of 6,400 (section
       11.2).
     - ``+test=uneven``, second case (pad window 1, so no hit is over its
       slots), held to 6,400 cycles. Passes in 5,942 to 5,944 cycles.
   * - R7
     - Two least-squares slopes need the centering term (n-1)/2 times each
       sum, which two multiplies a chain cannot give. With per-hit products
       in the multiplier the fitter alone needs about 3,600 cycles.
     - serious
     - The walker keeps the sum and the sum of running sums, which give the
       row-weighted sum without a multiply. Two per-length constants give
       each slope, four multiplies a chain, overlapped with the next walk
       (section 7.2).
     - Every run compares the seeds bit for bit with the model. The 256
       four-hit chains of ``+test=uneven`` are held to 6,400 cycles. All
       runs pass.
   * - R8
     - The finder waits for row 2 to complete, where completion meant the
       acceptance of a later row's word, and the loader refuses that word
       because it would be row c+3.
     - minor
     - A row is complete when the word waiting at the input belongs to a
       later row, or after the slice's last hit (section 3).
     - ``+test=rowwait``, where a row c+3 word waits at the input while the
       finder works on row c. Passes.
   * - R9
     - The seed outputs have 7.30 - 0.22 - 4.0 = 3.08 ns. Counted from the
       clock port, an insertion delay of about 1.8 ns would leave about
       0.2 ns.
     - minor
     - The seed outputs are driven by registers at the east pins with no
       logic after them, ``seed_ready`` only selects between register
       values, and port budgets count from the mean clock arrival at the
       port registers (sections 7.3 and 14.4).
     - Sign-off timing of the ``seed_*`` budgets in every mode and corner.
       Not yet run.
   * - R10
     - An acknowledge already in the ``sc_clk`` synchronizer when ``rst_n``
       falls reaches ``sc_ack`` while the registers are in reset, with
       ``sc_rdata`` cleared or changing. ``sc_rst_n`` alone leaves the
       ``clk`` side acting on a request still in its synchronizer.
     - serious
     - Each side's handshake logic is also cleared by the other domain's
       reset, synchronized into its own clock, and the read data are held
       in an ``sc_clk`` register. The minimum reset lengths cover the round
       trip. The remaining window, the first two ``sc_clk`` edges after
       ``rst_n`` falls, in which an acknowledge of an access done before
       the reset can still appear with the read data from before the
       reset, is specified (Seeder interface, section 7.3).
     - ``+test=reset_loop``, each reset alone and both together at the
       minimum length in each cycle of a register access.
       ``+test=resets``, an access in the first cycle after each reset.
       Both pass.
   * - R11
     - 256 hits of row 6, all in angular bin 3. An 8-bit count stores 0, so
       the finder sees the bin as empty and the hits are lost silently.
     - serious
     - A bin index entry holds the first and last hit addresses, with first
       greater than last for an empty bin (section 2.4).
     - ``+test=dense``, one row of 256 hits in one bin, compared with the
       model. Passes.


2 Further cases
===============

Five further cases were worked through the fixed plan in the same way. All
five were fixed, and they are listed below with the run that covers each
and its outcome in the same bench check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, outcome
   * - R12
     - Hits h0 and h2 of one row both point down to d, and d points up to
       h0. The covered write of d for h0 falls in the cycle in which h2's
       down read of d is issued, and the two-port bank returns undefined
       data that forwarding cannot repair.
     - serious
     - Fixed. The collision is detected by address compare and the later
       hit h2 drops its down link. This equals the rule, because d already
       points up to h0 (section 5.3).
     - ``+test=passes``, run with a link bank model that inverts the read
       data on a collision, compared with the model. The tiny case of the
       same run adds slices shorter than the evolution pipeline, in which
       an own read waits for a write of the same address across a pass
       boundary. Passes.
   * - R13
     - The link entries of row 31 are never written in a slice, so the
       evolution unit reads entries left by an earlier slice.
     - serious
     - Fixed. The finder writes every link entry of rows 0 to 31, with the
       covered flag cleared, in every slice. Its tail includes center row
       31 (section 4.1).
     - ``+test=stall`` and ``+test=sparse``, several slices in one run. An
       entry left from an earlier slice would change the seeds or
       ``LINK_COUNT``. ``+test=passes``, tiny case, whose last slice leaves
       unlinked row 31 hits at addresses that an earlier slice linked. All
       three pass.
   * - R14
     - No rule covers a hit with candidates on one side only, so the end
       hits of a track carry no link and a track's ends are ambiguous.
     - serious
     - Fixed. The one-sided rule picks the candidate with the smallest
       first difference, in every row including rows 0 and 31. A four-row
       track gives one seed of length 4 (section 4.1).
     - ``+test=sparse``, four-row chains in rows 0 to 3 and 28 to 31, each
       giving one seed of length 4. Passes.
   * - R15
     - An asynchronous reset from the other domain cuts a configuration
       write in the middle of its cycle and leaves a register partly
       written.
     - serious
     - Fixed. The other domain's reset is synchronized into each side on
       assertion and release and used as a synchronous clear, so a write
       is done whole or not at all. The minimum reset length lets both
       sides see it (Seeder interface, section 7).
     - ``+test=reset_loop``, ``sc_rst_n`` and ``rst_n`` at the minimum
       length in each cycle of a configuration write. The register reads
       back the old or the written value, never a mix. Passes.
   * - R16
     - A hit over its slots was given one extra cycle for each further
       group of SLOTS candidates. That pairs each up group with one down
       group only, so a crowded hit can miss the best pair.
     - serious
     - Fixed. Every group of up candidates is compared with every group of
       down candidates, with the side window re-read and restored. The
       choice equals the link rule. Each group pair costs about SLOTS + 4
       cycles, and the extra cycles per crowded hit are not yet measured
       (section 4.2).
     - ``+test=dense``, crowded hits whose best pair lies beyond the first
       slot group, compared with the model, with ``OVER_COUNT`` checked
       (214 at ``SLOTS`` 3). Passes.


3 Review of release 1.2
=======================

Before the design work of release 1.2, the plan of the drop flag ECO was
reviewed in the same way, by working concrete cases through it. The
findings are listed below with the fix, or the reason why there is none,
and the run that covers each with its outcome. The outcomes are those of
run r39 on the ECO's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, outcome
   * - E1
     - Slice N drops 44 hits of an overfull bank. The next slice loads as
       soon as N's fitter has issued its last read, so the first hit of
       N+1 is accepted about 12 cycles before ``SLICE_COUNT`` counts N, and
       a single flag cleared by that hit would read 0 for N. An
       out-of-order word of N+1 dropped before N has finished would report
       a clean N as dropped.
     - serious
     - The flag is carried with its slice, in a loading flag, a fitting
       flag copied when the fit starts, and ``STATUS[2]``, which is loaded
       when ``SLICE_COUNT`` counts the slice. Software reads
       ``SLICE_COUNT``, ``STATUS`` and ``SLICE_COUNT`` until the two counts
       agree (Seeder interface, section 11).
     - ``+test=stall`` and ``+test=resets``, with held slices whose next
       slice loads and drops first, timed reads around the count and each
       reset alone with the flags set (Seeder verification plan, section
       6.2). Both pass.
   * - E2
     - The register file's flops are on chain 2, which then held 862
       flops. Stitching the flags there would give a spread of 2 between
       the ``clk`` chains and fail the floorplan check.
     - serious
     - Each flag flop joins a different one of the shortest ``clk``
       chains, between the two neighbors that lengthen its scan wire
       least.
     - Chains 0 to 7 hold 863, 862, 863, 863, 863, 863, 863 and 863 flops.
       The floorplan check passes all 793 checks on the ECO's database,
       and scan shift passes on 10 of 10 chains.
   * - E3
     - The cone attaches at register outputs. A new branch from the
       loader's first-hit pulse to the register file is long enough to
       exceed 0.9 ns of transition if the flop drives it alone. Each flag
       flop's two new scan links are hold paths like the block's worst
       hold path (+0.047 ns).
     - serious
     - ``repair_design`` and hold repair in both modes act on the new and
       changed nets only, before routing, and timing is checked after
       routing.
     - Repair found 3 slew violations, inserted 2 buffers and resized 2
       new cells, and hold repair inserted 1 buffer in each mode. The
       sign-off passes electrical on 19 of 19 items and slack on 42 of 42.
       Setup is +0.108 ns at the slow corner, and hold +0.047 ns (func)
       and +0.040 ns (shift) at the fast corner, equal to those of release
       1.1.
   * - E4
     - A flag flop on a gated ``clk`` leaf fails equivalence. The router
       also moves nets next to the changed ones, so more nets are rerouted
       than changed. Without patches the reference model, the cases and CI
       would still check the frozen design.
     - minor
     - The flags join ungated ``clk`` leaves with fewer than 8 sinks each,
       and reset and scan-enable nets with a free load under the fanout
       limit of 8. The goal for rerouted nets is 1% of the signal nets, and
       the ECO's record separates changed nets from moved ones. The
       reference model and the cases are patched too, and CI runs the ECO
       configuration's bench and mutants in place of the frozen design's.
       Set and clear of the loading flag cannot meet, so no requirement
       rests on a priority between them.
     - Sign-off equiv passes 6 of 6, the clock_tree and placement items of
       the frozen check pass with the except list, and goals pass 6 of 6.
       256 nets are changed, and the sign-off's ``nets_rerouted`` is 374
       against the limit of 620.

4 Review of release 1.3
=======================

Before the design work of release 1.3, the plan of the power and area
recovery ECO was reviewed in the same way, by working concrete cases
through it. The findings are listed below with the fix, or the reason why
there is none, and the run that covers each with its outcome. The outcomes
are those of runs r42, r44 and r46 on the ECO's sign-off configuration,
which is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, outcome
   * - P1
     - A buffer removal accepted at +0.100 ns of setup on placement
       estimates can read up to 0.065 ns worse when routed (run r37),
       leaving +0.035 ns. A hold path accepted at +0.030 ns can read
       -0.047 ns (0.077 ns error in shift removal, run r29), and a net
       estimated at 0.80 ns of slew can read over 0.9 ns (run r34, 0.793
       to 1.048 ns).
     - serious
     - Removals are judged on estimates with the recorded errors added:
       setup at least +0.165 ns, hold and removal at least +0.107 ns, and
       slew within 70% of the limit. A removal whose routed result misses
       a target is undone by restoring the buffer under its own name and
       place.
     - Run r42 judged 4,793 removals and 2,362 resizes so, and its checks
       in fresh sessions of each mode undid 19 and 201 of them. Routed,
       setup at the slow corner read -0.414 ns on 5 endpoints and 15 pins
       up to 1.361 ns of slew, on nets of downsized wire-length buffers that
       were routed again longer than the wires that the step was judged
       on. The undo after routing put 280 changes back, and in run r43a
       setup was +0.127 ns with no pin over its slew limit (run record
       r43). In run r44, with a fresh global route of the changed nets,
       the first route read -0.503 ns and 88 slew pins, and three undo
       rounds put back 344, 53 and 5 changes and removed two diodes on
       misses. Setup is +0.060 ns, under the target of +0.100 ns, and no
       pin is over its slew limit (run record r44). In run r46, by make,
       the route of the third round left link bank 0's B_MEN at -0.024 ns
       and ``queue_length[44]`` at +0.060 ns; a last step sized up six
       cells on the two paths, and the sign-off reads +0.109 ns at the
       slow corner with no pin over its slew limit (run record r46).
   * - P2
     - Both modes hold ``scan_en`` and ``test_mode`` constant, so no timer
       sees the slew, load or fanout of their trees (about 900 leaf
       buffers for 7,247 scan flops). Removing them passes every rule and
       the sign-off, and on the tester ``scan_en`` would then switch
       thousands of pins through a few drivers.
     - serious
     - The ``scan_en`` and ``test_mode`` buffer trees keep every cell.
     - The census of the ECO's database counts 1,374 cells in the two
       trees, as in release 1.2 (run r42).
   * - P3
     - The ``sc_rdata`` and ``raw_out`` port buffers have several ns of
       slack, so removal or downsizing passes timing. The sign-off wants a
       buffer at each switching port, and a smaller input buffer cuts the
       gate area in the abstract by 1.74 times, unknown to chip
       integration's antenna check.
     - serious
     - Port buffers keep their cell and place.
     - Port buffers are not candidates in any step. The sign-off's
       electrical check passes its port-buffer items, and the abstract's
       antenna gate areas equal release 1.2's (run r42).
   * - P4
     - The link banks' ``A_DIN`` hold time is 0.982 ns at the slow corner
       and 0.337 ns at the fast one (2.9 times), while cell delays grow 2.0
       to 2.2 times, so an ``A_DIN`` path left at +0.030 ns at the fast
       corner reads -0.20 to -0.11 ns at the slow one.
     - serious
     - Hold and removal are held to +0.030 ns at every corner in both
       modes, every change is judged at the slow, typical and fast corners
       together, and no cell that drives an SRAM pin is removed or
       resized.
     - Sign-off hold and removal are at least +0.035 ns at every corner
       in both modes (shift, fast corner), with +0.122, +0.110 and +0.048
       ns in the functional mode at the slow, typical and fast corners
       (run r46). The step that sizes up cells on the last setup misses
       does not exclude cells that drive an SRAM pin; it keeps 0.107 ns
       of hold on the paths through each cell instead, and none of the
       six cells that it sized up in run r46 drives an SRAM pin.
   * - P5
     - The goal of no added cell beyond hold repair has no figure, and
       antenna repair on thousands of rerouted nets adds diodes. The 1.47
       mW to be saved must come from about 18.8 mW, since the clock network
       (17.46 mW) and the SRAMs (12.51 mW) stay, and downsizing flip-flops
       saves no clock energy.
     - minor
     - ``cells_added`` has a bound of 100 from the census, and the record
       lists the diodes and restored cells within it. Flip-flops are left
       alone. The census gives the power that each step can recover.
     - The census gives under 1 mW of recoverable power for all the
       candidates (run r41), and runs r42, r44 and r46 reached 48.40,
       48.44 and 48.44 mW, so the power goal stays open. The command
       counts no added cell; the antenna rounds added 101 diodes by the
       ECO's own count in run r44, over the census bound, and 100 in run
       r46, at the bound.

5 Review of the clock-tree step of release 1.3
==============================================

The census of run r41 showed that the first plan of release 1.3 could not
reach its power target, and the plan gained a step that resizes clock-tree
buffers in place. The finding on the first plan and the review of the new
step are listed below in the same way. The outcomes are those of run r53,
which built release 1.3 with the step, the dummy loads among its
candidates, on run r48's releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, outcome
   * - P6
     - The first plan expected the 1.47 mW from 18.8 mW of logic, buffers
       and flip-flop data activity. The census of release 1.2 gives the
       sequential group 15.39 mW, of which 15.03 mW is internal power at
       the clock pin, and the combinational group 3.38 mW, so every
       candidate of the three steps is worth under 1 mW, and the first
       build reached 48.44 mW (runs r46 and r48).
     - serious
     - A fourth step resizes the clock-tree leaves in place, since the
       tree draws 17.63 mW with every buffer a ``sg13g2_buf_16`` and its
       worst transition at 0.244 ns against 0.4 ns.
     - The tree census (run r49) bounds the saving at 4.3 mW with every
       leaf at ``sg13g2_buf_8``. The leaves alone gave 47.98 mW (run r50)
       and 47.84 mW (run r52). With 147 leaf and SRAM clock buffers and
       120 of the tree builder's dummy loads resized, run r53 reads
       46.99 mW against 47.3 mW, and the power goal passes.
   * - C1
     - Release 1.2's worst setup is +0.108 ns and worst hold +0.040 ns,
       both under the step's gates of +0.120 and +0.050 ns, so a gate on
       the worst slack fails the first level with nothing changed. With
       both leaves of the worst path at ``sg13g2_buf_2``, launch moves
       0.090 ns and capture 0.077 ns, and the slack falls to +0.095 ns.
     - serious
     - Each sibling group is judged by what it changes on the registers
       and macros below it: no pin under +0.120 ns of setup or +0.050 ns
       of hold or removal loses slack, and no pin falls under those
       figures. The whole level is judged the same way on every endpoint
       under +0.260 ns of setup and +0.200 ns of hold at the three corners,
       in each mode.
     - In run r53 the step's own sessions found no endpoint against the
       gates in either mode. Fresh sessions on the same database found 5
       functional and 7 shift endpoints against them, on ``rst_n``,
       ``scan_in`` and ``hit_data`` paths, because the SDC read again
       picks another reference register for the port budgets (run r51).
       The step predicts that move and reports it. The sign-off reads
       +0.123 ns of setup and +0.044 ns of hold (run r53).
   * - C2
     - Leaf L is resized, so register R captures 0.077 ns later. Buffer
       removal spends that slack and the routed path misses at +0.085 ns.
       Putting L back removes the 0.077 ns and deepens the miss, and L's
       other seven registers launch 0.030 ns earlier at the fast corner,
       taking a shift link from +0.055 to +0.025 ns, with nothing left to
       catch it in the last round.
     - serious
     - No tree cell is put back in any round or by the sizing-up step,
       since a put-back would move its via stack back on the routed trunk,
       which is not scripted. Each round lists the resized tree cells on
       the side that a put-back would help, launch for setup and capture
       for hold, and the rounds and the sizing-up step judge the shift
       mode too. The put-back itself, with its sinks timed in both modes,
       is not built.
     - Run r53's rounds listed no resized tree cell on the helping side of
       their 80, 13 and 1 functional misses and 3 shift misses each, so
       no put-back was needed.
   * - C3
     - From 4 to 42 fF at the slow corner, ``sg13g2_buf_16`` delay moves
       from 0.136 to 0.147 ns but ``sg13g2_buf_2`` from 0.140 to 0.228
       ns. A link-bank clock buffer (18 fF) and its 42 fF read-register
       leaf at one master drift from 7 to 57 ps apart, and hold from a
       one-register buffer into its 8-register sibling loses 0.034 ns at
       the fast corner.
     - serious
     - Siblings on one input net, SRAM clock buffers with the leaf of
       their read registers among them, take masters whose rise-delay
       changes spread over at most 10 ps at the slow corner (late) and the
       fast corner (early). A register on the input net itself counts
       with no change.
     - In run r50 the 58 groups with a resized member spread by at most
       10.0 ps late and 4.1 ps early. In run r53 the 92 driver groups with
       a resized dummy load spread by at most 9.9 ps late and 4.3 ps
       early, and the sign-off reads 99.3 ps of register clock transition
       at the typical corner against 150 ps. The rule does not reach one
       level up: the smaller leaf inputs made some trunk buffers up to
       13.8 ps faster than their siblings (run r53).
   * - C4
     - A resize keeps the origin, but pin A moves 7.9 to 9.8 um, and every
       leaf's input net is a trunk. A held trunk keeps its old wire and
       leaves the new pin open, and a lower-metal stub from the old via
       stack uses most of the 10 um allowance.
     - serious
     - The tree step removes the old via stack and extends the trunk on
       the trunk rule to above the new pin, then stacks down to it, with
       every new shape at the trunk spacing from other nets. A member with
       no free ruled track takes a larger buffer. The route step holds the
       joined trunks like every other trunk and routes only the output
       nets of the resized cells again.
     - On run r50's database the sign-off's routing check found two cut
       shorts, second Via4 cuts that the step drew on trunk junctions. The
       step now takes the existing via there (run r51). On run r53's
       database, with 166 moved pins joined to their trunks (147 leaf and
       SRAM clock buffers and 19 dummy loads), the trunk check passes with
       368 trunk nets and one pin stub of 3.76 um, and routing passes.
   * - C5
     - The input gate area falls from 1.4508 um2 (``sg13g2_buf_16``) to
       0.2132 um2 (``sg13g2_buf_2``), so a 125 um run of a kept trunk to a
       ``sg13g2_buf_2`` leaf reads a ratio of 235 against 200, and the
       ECO route holds kept trunks as special nets during antenna repair,
       so no diode is placed.
     - serious
     - Each joined input net is checked by the kit's antenna rules with
       the new gate, and every ratio must stay within 70% of its limit
       (the flow's antenna margin of 30%), or the member takes a larger
       buffer.
     - No joined pin was refused for its antenna ratio in runs r50 and
       r53, and the sign-off's antenna check passes.


6 Finder rate with neighbor rows at unlike pads
===============================================

A case found after release 1.3 shows that the rate rule of finding R1 does
not hold for every pad distribution. It is listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, outcome
   * - F1
     - 32 rows of 32 hits, none over its slots, with rows 0 mod 4 at pads
       0 to 62, rows 2 mod 4 at pads 192 to 254 and the odd rows at every
       eighth pad. Each row is read three times, the four single-port
       banks are busy in every cycle, and a center whose candidates lie
       late in a neighbor row waits for them. The slice loads in 1,641
       cycles instead of 1,024, and slices of random pads in 1,034 to
       1,042.
     - serious
     - None found within the nine macros and the size check's 48,000
       cells. Deeper queues, faster passing and more read-ahead of the
       present finder do not reach 1,024 cycles on every such slice below
       48,000 cells (run record r54). Row stores that serve the three roles
       must give any center its window in one cycle, so they are
       registers, and a row holds up to 256 hits. The three rows of a slot
       and the row being loaded then take 18,432 flip-flops, and a trial
       of such stores with two window ports synthesizes to 109,180
       cells (run record r58). A copy in the SRAMs gives one word a cycle,
       as the banks do, and in a slice of rows 4 to 7 at 256 hits no word
       is free for row 6 while row 7 is the center. The rule and the
       slices that miss it are stated (section 4.2).
     - The bench's rate runs at 3, 4 and 5 slots, run apart from release
       1.2's runs. Open: 1,641, 1,036, 1,034 and 1,042 load cycles against
       1,024 at 3 slots, and 1,597 to 1,619 and 1,030 to 1,035 at 4 and 5
       (run record r58). The slowest slice of the cycle budget, in
       ``+test=uneven``, passes in 6,319 cycles against 6,400.
