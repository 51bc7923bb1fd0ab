======================
Seeder specification
======================

1 Design
========

The seeder builds track seeds for one readout sector of the TPC tracking
ASIC. It takes the clusters of the sector as hit words from the cluster
finder on its west edge, links the hits of neighboring pad rows by a
cellular automaton, fits every chain of sufficient length and sends a 64-bit
seed word to the track follower on its east edge. The cluster finder's
128-bit raw-cluster bus passes through the block in two register stages,
from the west edge to the east edge, on its own clock. A slow-control
register port on the south edge holds the configuration and the counters.

The block is one flat hardened macro with top module ``seeder`` on IHP
SG13G2, built from the kit's standard cells and nine of its SRAM macros. It
is not partitioned, because the evolution loop spans all four link banks and
a partition boundary would cut the tightest path of the block. All seeding
logic runs on ``clk`` at 137 MHz. The ports, the registers and the resets
are specified in the Seeder interface.

Work is done slice by slice. A slice is the sequence of hit words up to and
including one marked last, at most 1,024 stored hits in 32 pad rows. Each
slice passes through four phases:

#. Load. The hit loader stores the hits in four hit banks and writes the
   bin index. The neighbor finder follows the loader row by row and writes a
   link entry for every stored hit.
#. Evolve. The evolution unit runs one to four passes over the link
   entries. A pass drops every down link that is not reciprocal and sets the
   chain length of each hit.
#. Sweep. The top sweep finds the chain tops of sufficient length and
   writes them to the start list.
#. Fit. The fitter walks each listed chain, fits pad and time against the
   row and queues one seed per chain for the output.

The next slice is loaded as soon as the fitter has issued its last memory
read, so the fit arithmetic and the seed output of one slice overlap the
load of the next.

The units are one module per file. Their cell counts are given below,
each marked with its source. Count A is a synthesis of every module with
its hierarchy kept and no buffering, made on the RTL before commit 8a4abd4.
Count B is a synthesis of the neighbor finder with its pair array at
``SLOTS`` 3, made on commit 8a4abd4. Counts A predate the seed output
registers and the later evolution changes, and a synthesis with kept
hierarchy counts fewer cells than the flow, so the units add up to less than
the design.

==================  ==================================================  ===================================================  ==========  ======
Unit                Modules                                             Work                                                 Cells       Source
==================  ==================================================  ===================================================  ==========  ======
Hit loader          ``hit_loader``                                      accepts and drops hits, writes banks and bin index   2,373       A
Bin crossbar        ``bin_crossbar``                                    maps rows onto hit banks, holds the read registers   285         A
Neighbor finder     ``neighbor_finder``, ``pair_array``,                stream queues, candidate windows, slot control,      20,300      B
                    ``pair_evaluator``                                  SLOTS x SLOTS pair costs, link writes
Evolution unit      ``link_evolution``                                  passes, forwarding, top sweep, start list            3,199       A
Fitter              ``chain_fitter``, ``row_table``,                    chain walkers, tables, fit, seed buffer              6,873       A
                    ``length_table``, ``shared_multiplier``
Register port       ``reg_port``, ``reg_file``                          handshake, configuration, counters                   1,235       A
Slice control       ``slice_control``                                   phase sequencing, configuration snapshot             196         A
Pass-through        ``raw_passthrough``                                 two ``link_clk`` register stages                     258         A
Wrappers            ``sram_1p_256x32``, ``sram_1p_256x16``,             kit macros and cells                                 309         A
                    ``sram_2p_256x32``, ``clock_gate``,
                    ``sync_2ff``, ``reset_sync``
Top                 ``seeder``                                          phase multiplexers of the memory requests            440         A
Sum of the units                                                                                                             35,468
Design              all                                                 flow run r10, ``SLOTS`` 3                            39,929
==================  ==================================================  ===================================================  ==========  ======

The parameter ``SLOTS`` sets the candidate slots per side of the finder. It
is 3 by default and legal from 3 to 5. It was chosen at the first synthesis
(flow run r01, RTL of commit 1b01931) as the value that brings the logic
cells, buffers and ties aside, nearest to the planned 32,000. The counts of
that run are given below.

=====  ===========
SLOTS  Logic cells
=====  ===========
3      31,111
4      34,409
5      38,148
=====  ===========

The design has since grown to 42,892 logic cells at ``SLOTS`` 3 (table
below), about 10,900 above the planned 32,000. Most of the growth is in the
finder's stream queues, which hold the row reads while the pair evaluation lags
behind them (section 4.2), and it is accepted because the rate needs it.
With queues of 8 entries and side windows of SLOTS + 3 hits the finder
takes about 16,100 cells instead of 20,300, but the workload then loads in
1,045 cycles, over the limit of 1,024 (finder simulated alone on the
workload case, commit 8a4abd4 with the smaller depths).

The planned size is about 32,000 standard cells. The sign-off's size check
allows 1.5 times that, 48,000 cells, in the synthesized netlist, and counts
the netlist's cells with buffers and ties aside. The synthesized netlists
are measured below (``signoff run --only size`` on each, at commit
ffb1800). The check passes in every release. The buffers come from the
synthesis mapping step and are removed by the floorplan step before
placement.

===========  ============  =======  ====  ==========  ======================
Release      Logic cells   Buffers  Ties  All cells   Size check (48,000)
===========  ============  =======  ====  ==========  ======================
1.1          42,571        12,747   2     55,320      pass
1.2 and 1.3  42,892        12,683   2     55,577      pass
===========  ============  =======  ====  ==========  ======================


2 Data formats
==============

Bit 0 is the least significant bit of every format. Bits marked zero are
written as zero and ignored on reading.

2.1 Hit word
------------

The hit word is the 48-bit ``hit_data`` of one cluster.

=======  ==========  =============================================
Bits     Field       Content
=======  ==========  =============================================
47       last        last hit of the slice
46:42    row         pad row, 0 to 31
41:34    pad         pad, 0 to 255
33:24    time        time bin, 0 to 1023
23:12    charge      charge, 0 to 4095
11:8     flags       cluster flags
7:0      reserved    ignored
=======  ==========  =============================================

2.2 Stored hit
--------------

A stored hit is one 32-bit entry of a hit bank. Only the top four bits of
the charge are kept, as the charge class.

=======  ==============  ============================
Bits     Field           Content
=======  ==============  ============================
31:24    pad             from the hit word
23:14    time            from the hit word
13:10    charge class    charge[11:8]
9:6      flags           from the hit word
5:1      row             from the hit word
0        zero
=======  ==============  ============================

2.3 Link entry
--------------

A link entry is one 32-bit entry of a link bank, at the same bank and
address as its hit. The up neighbor lies in the bank of row r+1 and the down
neighbor in the bank of row r-1, so an 8-bit address suffices for each.
An invalid pointer is written with address 0.

=======  ============  ==================================================
Bits     Field         Content
=======  ============  ==================================================
31       up_valid      the up pointer is set
30:23    up            address of the up neighbor in the bank of row r+1
22       down_valid    the down pointer is set
21:14    down          address of the down neighbor in the bank of row r-1
13:8     length        chain length, 1 to 32
7        covered       a hit of row r+1 keeps this hit as its down neighbor
6:2      row           row of the hit
1:0      zero
=======  ============  ==================================================

2.4 Bin index entry
-------------------

The bin index holds one 16-bit entry for every row and angular bin, at
address row x 8 + bin, where bin is pad[7:5]. An entry gives the first and
the last bank address of the row's hits in that bin. An empty bin is written
as first = 0xFF and last = 0x00, so that first is greater than last. A bin
of all 256 hits of a bank is then held exactly (first 0x00, last 0xFF).

=======  =======  ======================================
Bits     Field    Content
=======  =======  ======================================
15:8     first    address of the first hit of the bin
7:0      last     address of the last hit of the bin
=======  =======  ======================================

2.5 Start list entry
--------------------

After the last evolution pass the start list overwrites the bin index from
address 0 upward, one 16-bit entry per chain top. Entries above the last
top keep their bin index content.

=======  ========  =============================
Bits     Field     Content
=======  ========  =============================
15:10    length    chain length of the top
9:8      bank      bank of the top
7:0      address   address of the top
=======  ========  =============================

2.6 Seed word
-------------

The seed word is the 64-bit ``seed_data`` of one chain. Slopes are signed
Q5.6 numbers in units of 1/64 pad or time bin per row, counted upward.

=======  ==============  ===========================================================
Bits     Field           Content
=======  ==============  ===========================================================
63:59    row             row of the start hit, the top of the chain
58:57    bank            bank of the start hit
56:49    address         address of the start hit
48:43    length          chain length n, 4 to 32
42:34    x               centred pad of the start hit, pad - CENTRE[row], signed
33:24    time            time of the start hit
23:12    pad slope       signed Q5.6, saturated to -2048 to 2047
11:0     time slope      signed Q5.6, saturated to -2048 to 2047
=======  ==============  ===========================================================


3 Hit loader
============

The hit loader accepts one hit word per cycle. The source must send the hits
of a slice row-ascending and, within a row, with the pad non-decreasing.
Bank b (0 to 3) holds the rows with row % 4 = b, and the hits of a bank are
stored consecutively in acceptance order from address 0. Every accepted hit
is either stored at its bank's fill pointer (counted in ``HIT_COUNT``) or
dropped (counted in ``DROP_COUNT``). A hit is dropped when one of the
following holds:

* its bank already holds 256 hits,
* its row is lower than the row of the previous in-order hit of the slice,
* its row equals that row and its pad is lower than the previous in-order
  hit's pad.

The previous in-order hit is the latest accepted hit of the slice that was
not dropped for its order. A hit dropped because its bank is full still
counts as in order, unless it is also out of order, so its row is taken as
reached and a later hit of a lower row is dropped. A dropped hit marked last
still ends the slice.

The loader keeps the hit count of every row (the row table, 32 entries of
9 bits) and the fill level of each bank for the later phases.

During the load every entry of the bin index for rows 0 to 31 is written,
including the empty bins and the rows without hits. No entry of an earlier
slice is therefore ever read.

The finder needs rows c-1, c and c+1 to handle center row c, and row c+3
shares a bank with row c-1. The loader and the finder are held in step by
the following rules:

* Row k is complete when the oldest accepted word not yet stored or dropped
  belongs to a later row, or when the slice's last hit has been accepted.
* The finder starts center row c once row c+1 is complete. Rows 30 and
  31 are started after the last hit and after all 256 bin index entries
  have been written.
* The loader accepts a hit of row k only while the finder has no read left
  to issue on a row of k-4 or below.

Accepted words pass an input register and wait in a skid and a head
register until they are stored or dropped. The loader stalls with the word
in its head register, and a word of a later row there completes the earlier
rows, so the two never wait for each other. The words in the input and skid
registers are not counted, which only delays a completion.

The finder reads the row table through a register of the target row's count,
to which it adds the loader's hit bank write of the previous edge. The
register follows the current target, so a slot is never entered in the cycle
after another. Row completion reaches the finder without that delay, because
one more cycle there holds the loader on its row floor in the workload.

Because the finder's tail waits for the last bin index write, a slice of
one hit takes about 260 cycles to load. In the workload the directory
writes are done about 3 cycles after the last hit.

While the finder handles a center hit of row c over its slots (section
4.2), it re-reads rows c-1 and c+1 and lowers its row floor to c-1 for that
time. The loader then holds its hits, so a loader write never meets a
re-read.


4 Neighbor finder
=================

4.1 Link rule
-------------

The finder writes one link entry for every stored hit of rows 0 to 31. The
windows are the registers ``PAD_WINDOW`` (Wp) and ``TIME_WINDOW`` (Wt). For
a center hit c of row r with pad pc and time tc, the up candidates are the
hits u of row r+1 with \|pu - pc\| <= Wp and \|tu - tc\| <= Wt. The down
candidates are the hits d of row r-1 within the same two windows. Row 31 has
no up candidates and row 0 no down candidates.

When both sides have candidates, the finder picks the pair (u, d) closest to
a straight line, that is, with the smallest cost

    \|pu - 2 pc + pd\| + \|tu - 2 tc + td\|.

A tie goes to the smaller u address and then to the smaller d address. Both
pointers are written valid.

When only one side has candidates, the one-sided rule applies. The finder
picks the candidate with the smallest first difference \|p - pc\| + \|t - tc\|,
a tie going to the smaller address. Only that side's pointer is written
valid. The rule is the same in every row, so a hit of row 0 with up
candidates gets an up pointer and a hit of row 31 with down candidates gets
a down pointer. Without it the end hits of a track would carry no link, and
a track of four rows would leave a chain of two.

When neither side has candidates, both pointers are invalid.

Every link entry is written with length 1, covered 0 and its row, in every
slice. The finder's tail therefore includes center row 31, and no link entry
of an earlier slice is read by the evolution unit.

As an example, take one isolated track with hits in rows 10 to 13 at pads
100, 102, 104 and 106 and equal times. The row 10 hit gets only an up
pointer, the row 13 hit only a down pointer, and the hits of rows 11 and 12
both. After evolution the row 13 hit is an uncovered top of length 4, which
gives one seed of length 4 with a pad slope of 0, since x is 47 in every row.

4.2 Rate and slots
------------------

Each side window slides along its pad-sorted row by one read per cycle. A
center row c of n(c) hits takes at least max(2, n(c-1), n(c), n(c+1))
cycles, and exactly that where the candidates of each center arrive in step
with the center, as in the workload, whose neighboring rows hold their hits
at like pads. Such a slice of 32 rows of 32 hits with no hit over its slots
loads in 1,024 cycles without a loader stall.

The rule does not hold for every pad distribution. Each row is read three
times, once for each role, and in a slice of rows of 32 hits the four
single-port banks are then busy in every cycle, so the reads of a row fall
in its own slot at one hit a cycle. A center whose candidates lie later in
a neighboring row than the center lies in its own row waits for them. The
reads of rows c-1, c and c+1 enter three stream queues of 14 entries, each
side window holds SLOTS + 4 hits and passes over at most two hits a cycle,
and the streams run at most one slot ahead of the centers, which hides
short waits only. The slices below have no hit over their slots and load
slower than the rule, in the bench's rate runs at each allowed ``SLOTS``
(run record r58).

==============================================  ============  ============  ============
Slice, 32 rows of 32 hits                       ``SLOTS`` 3   ``SLOTS`` 4   ``SLOTS`` 5
==============================================  ============  ============  ============
Rows 0 mod 4 at pads 0 to 62, rows 2 mod 4 at   1,641         1,619         1,597
192 to 254, odd rows at every eighth pad,
``PAD_WINDOW`` 2
Random pads, ``PAD_WINDOW`` 0                   1,036         1,032         1,030
Random pads, ``PAD_WINDOW`` 1                   1,034         1,031         1,030
Random pads, ``PAD_WINDOW`` 2                   1,042         1,035         1,032
==============================================  ============  ============  ============

The rate on these slices is open and stands in the pending list. Their
seeds and counters are those of the model, and their cycles
from the last hit to the last seed stay within the budget of section 11.2.

The pair array evaluates SLOTS up candidates against SLOTS down candidates
in one cycle. A center hit is over its slots when more than SLOTS hits of
the row above, or of the row below, lie inside its pad window (before the
time check). ``OVER_COUNT`` counts such center hits once each. A hit over
its slots takes extra cycles, in which every group of SLOTS up candidates is
compared with every group of SLOTS down candidates, the side window being
re-read and then restored for the next center hit. Its choice is exactly the
link rule above, so the result never depends on SLOTS or on timing. Each
pair of groups costs about SLOTS + 4 cycles, so a crowded hit with g(u) up
groups and g(d) down groups takes about g(u) x g(d) x (SLOTS + 4) cycles.
The number of extra cycles for a crowded hit is not yet measured.


5 Evolution unit
================

5.1 Pass rule
-------------

``PASS_COUNT`` (P, 1 to 4) passes are run. Each pass walks every stored hit
in row order, row 0 first and ascending address within a row, which is pad
order. The pass works in place, so a hit sees the values written earlier in
the same pass. For a hit h of row r:

* If h has a valid down pointer to d, h keeps the link when d's up pointer
  is valid and equals the address of h. A kept link sets the length of h to
  d's length plus one, using d's length as already updated in this pass, and
  sets d's covered flag. A link that is not kept is dropped (down_valid
  cleared) and the length of h is set to 1.
* If h has no valid down pointer, its length is set to 1.
* The write of h clears its own covered flag. The hit above sets it again
  later in the same pass if it keeps h.
* Up pointers are never changed.

``LINK_COUNT`` adds the number of links kept in the last pass of each slice.

5.2 What a pass changes
-----------------------

The first pass removes every down link that is not reciprocal. A kept link
is reciprocal by the rule, and it stays so because up pointers never change.
The lengths are final after the first pass too, because the walk is in row
order and each length is taken from the lower hit's length already updated.
A second pass thus finds every down link reciprocal, keeps it, writes the
same length and sets the same covered flags, so it changes nothing. The
same holds for any pass on a slice whose links are already reciprocal and
whose lengths are already set. Passes 2 to P only cost cycles.

Because a hit keeps at most one down link and only its down neighbor's up
pointer can point to it, each hit is covered by at most one hit. The kept
links therefore form disjoint chains, each with exactly one uncovered top.

5.3 Pipeline
------------

The walk takes one hit per cycle. For the hit h whose own read is issued in
cycle t, the pipeline runs as follows:

=========  =============================================================================
Cycle      Action
=========  =============================================================================
t          own read of h on port B of the bank of row r
t+2        h's entry captured, down read of d on port B of the bank of row r-1
t+4        d's entry captured, keep decision, length, forwarding, write of h on port A
           of bank r and covered write of d (bit mask on bit 7) on port A of bank r-1
=========  =============================================================================

The path from the registered read of d through the crossbar, the down
pointer compare, the length increment and the forwarding into the write port
is one cycle and cannot be pipelined further without a bubble. The walk
takes no bubble at a row boundary, and the passes run back to back. The
first pass starts with two cycles that find the lowest occupied row, and the
pipeline drains after the last, so the workload's four passes take
4 x 1,024 + 8 = 4,104 cycles. The walk reads the row counts from a copy of
the loader's row table in the evolution unit, taken on every clock edge,
because the row table lies across the die. The counts do not change from the
end of the load to the end of the passes, and an assertion in the unit
holds the copy equal to the row table while it walks.

Four hazards are handled in the pipeline:

* A down neighbor written in either of the two cycles before t+4 is not yet
  in the bank when its read is issued. Its entry is forwarded from the
  write.
* A down read issued in the same cycle as a covered write to the same bank
  and address returns undefined data from the two-port bank, and forwarding
  cannot repair it. The collision is detected by address compare and h then
  drops its down link. This equals the rule, because the covered write means
  that d already points up to another hit.
* When the own read of the next hit would fall on the bank of a down read
  issued in the same cycle, the own read waits one cycle. This happens only
  where the walk skips rows (for example a down read of row 4 against an own
  read of row 8), at most once for each skipped row.
* When the own read of the next hit would meet a write of the same bank and
  address in the same cycle, the own read waits one cycle. This happens
  only in very small slices, where the walk wraps to the start of the next
  pass before the last write of the pass is done.


6 Top sweep and start list
==========================

After the last pass the sweep reads the four link banks in parallel at
address a = 0, 1, and so on up to the highest bank fill level less one. The
hit at bank b and address a, with a below bank b's fill level, is a top when
its covered flag is 0 and its length is at least ``MIN_LENGTH``. Tops are
appended to the start list in order of address and, within one address, of
bank 0 to 3. A four-record queue holds one record per sweep address, with
up to four tops each. The sweep issues a read only while fewer than four
records are queued or in flight, and one start-list entry is written per
cycle. The sweep of 256 addresses takes 260 cycles when no record waits.

Because the chains are disjoint and ``MIN_LENGTH`` is at least 4, a slice of
at most 1,024 hits has at most 256 tops, which fits the 256 entries of the
bin index.


7 Fitter
========

7.1 Chain walk
--------------

Seeds are produced in start-list order. Two walkers take alternate entries
(entry 0 walker A, entry 1 walker B, and so on), and the fit stage takes
their results in the same alternation. A walker follows the chain from its
top T (row R, bank b, address a, length n) along the down pointers for n
hits, reading the stored hit and the link entry of each. Each walker issues
one read every two cycles, so a pair of entries takes two cycles for each
hit of its longer chain. The two walkers together walk one hit per cycle
only where alternate chains are of equal length.

7.2 Fit arithmetic
------------------

The row table holds CENTRE[row] = 33 + 2 x row. For each walked hit, top
first, the fitter forms x = pad - CENTRE[row] (signed) and t = time. It keeps
the running sum S of x and the sum B of the running sums (B += S after x is
added to S), and St and Bt likewise for the time. After n hits B - S equals
the sum of x_i x i, with i the row offset from the bottom of the chain, so
no multiply per hit is needed. The per-length tables hold

    K(n) = floor(12 x 2^24 / (n (n^2 - 1)) + 1/2)

    K'(n) = floor(6 x 2^24 / (n (n + 1)) + 1/2)

and the slope is computed in exact integers as

    P = K(n) (B - S) - K'(n) S

    slope = floor((P + 2^17) / 2^18), saturated to -2048 to 2047.

The same is done for the time with St and Bt. Below saturation the result
lies within one unit of the least-squares slope of x against the row in
Q5.6, and can differ from that slope rounded half up where the exact value
lies near a half. For n
from 4 to 32 \|P\| stays below 2^34, and K(4) = 3,355,443 and
K'(4) = 5,033,165 are the largest constants. The shared pipelined multiplier
does the four multiplies of a chain and none per hit, and works on one chain
while the walkers follow the next.

As a worked example, a chain of four hits whose x values are 16, 14, 12 and
10 from the top gives S = 52, B = 140 and B - S = 88. Then
P = 3,355,443 x 88 - 5,033,165 x 52 = 33,554,404 and the pad slope is
floor(33,685,476 / 262,144) = 128, that is, 2.0 pads per row. Times of 700,
705, 710 and 715 from the top give a time slope of -320.

The seed carries the row, bank and address of T, the length n, the x and
the time of T and the two slopes.

7.3 Seed output
---------------

Finished seeds enter a four-entry seed buffer. The head entry moves into
the output register, which drives ``seed_valid`` and ``seed_data``, or into
a skid register when the output register holds a seed that is not taken.
Up to six seeds are held in all. The next values of the output register are
formed ahead, and ``seed_ready``, which arrives late in the cycle, only
selects between two of them and clears the skid register. The output
register adds one cycle between the fit and the port. The fitter starts no
further chain while the buffer has no room for its seed.


8 Register port
===============

The register port is a four-phase handshake on ``sc_clk``. The registers
behind it are in the ``clk`` domain. The ``sc_clk`` side copies the
direction, address and write data into hold registers as it raises its
request, which crosses to ``clk`` through a two-flop synchronizer, so the
crossing of the hold registers is qualified by the request. The ``clk`` side performs the access
in one cycle and raises its acknowledge, which crosses back through a
two-flop synchronizer. Read data are loaded into an ``sc_clk`` register when
the synchronized acknowledge rises.

Each side's handshake logic is also cleared by the other domain's reset.
That reset is synchronized into the side's own clock on assertion and on
release and is used as a synchronous clear, so a write strobe is never cut
in the middle of a cycle. The register map, the handshake and the reset
behavior are specified in the Seeder interface, sections 5 to 7.


9 Pass-through
==============

The raw-cluster bus passes through two ``link_clk`` register stages. Stage 1
loads ``raw_in_data`` when ``raw_in_valid`` is 1, and stage 2 loads stage 1
when stage 1 is valid. Each data stage is clock-gated by the valid bit at
its own input, so a burst of any length and with any gaps leaves unchanged,
two ``link_clk`` edges after it entered. Stage 1 is placed at the west edge
and stage 2 at the east edge, with the stage 2 clock gate beside stage 2, so
the stage 1 valid bit crosses the die like the data.


10 Memories
===========

The nine macros are the kit's, each behind a wrapper module. The sizes are
those of the kit's abstracts.

======================  ==================================  ================  ===========================
Instance                Macro                               Size (um)         Ports used
======================  ==================================  ================  ===========================
``u_hit_bank[0..3]``    RM_IHPSG13_1P_256x32_c2_bm_bist     416.64 x 118.78   one read or write a cycle
``u_bin_index``         RM_IHPSG13_1P_256x16_c2_bm_bist     236.80 x 118.78   one read or write a cycle
``u_link_bank[0..3]``   RM_IHPSG13_2P_256x32_c2_bm_bist     702.83 x 136.97   port A writes, port B reads
======================  ==================================  ================  ===========================

Each wrapper registers the macro's data output in a flop placed at the
macro's pins. A read whose address is driven in cycle t is therefore usable
in cycle t+2. The link banks' port A takes a bit mask, used for the covered
write. A read and a write of one address in the same cycle of a two-port
bank give undefined data, and the design never depends on such a read. The
delay inputs are tied high, the bit masks of the single-port macros are all
ones and the BIST inputs are inactive.


11 Pipeline and cycle budget
============================

11.1 Memory owners
------------------

Slice control moves through the phases LOAD, EVOLVE, SWEEP and FIT, and the
top multiplexes the memory requests by phase. The owners are given below.
The register port's bin read uses the bin index in any cycle in which the
owner leaves it idle.

=========================  ================  ================  ================  ================
Memory                     LOAD              EVOLVE            SWEEP             FIT
=========================  ================  ================  ================  ================
Hit banks                  bin crossbar                                          fitter
Bin index                  bin crossbar                        evolution unit    fitter
Link banks, port A         neighbor finder   evolution unit    evolution unit
Link banks, port B                           evolution unit    evolution unit    fitter
=========================  ================  ================  ================  ================

Port A of the link banks stays with the evolution unit during the sweep, so
that a late covered write of the last pass is not lost.

The LOAD phase of the next slice starts when the fitter has issued all its
memory reads. The fitter's arithmetic and seed output may still be busy
then, and the next FIT phase waits until every seed of the earlier slice has
been taken, so the seeds of each slice leave in order.

11.2 Cycle budget
-----------------

The budget runs from the acceptance of a slice's last hit to the acceptance
of its last seed, for a slice of at most 1,024 hits with no hit over its
slots, four passes and ``seed_ready`` high. It must not exceed 6,400
cycles. Three slices are budgeted below. The slowest known slice has 28
chains of 32 hits alternating in the start list with 28 chains of four hits
in rows 28 to 31, and the four free places of each bank are taken by
unlinked hits of rows 28 to 31, so rows 28 to 31 hold 60 hits each and
every other row 28. A slice with 256 hits in each of rows 28 to 31 forms
256 chains of four hits. The workload has 32 rows of 32 hits and 20 chains
of 32 hits. The phases are derived from the design below, and only the
totals are measured by the testbench.

=============  ==================================================  ====================  =====================  ================
Phase          Rate                                                Slowest slice         Rows 28 to 31 full     Workload
=============  ==================================================  ====================  =====================  ================
Finder tail    center rows 30 and 31, about 20 of pipeline         60 + 60 + 20 = 140    256 + 256 + 20 = 532   32 + 32 + 20 = 84
Evolution      one hit a cycle, 8 of setup and drain               4 x 1,024 + 8         4,104                  4,104
                                                                   = 4,104
Top sweep      one address a cycle, 4 of pipeline                  256 + 4 = 260         260                    260
Fitter walks   two cycles for each hit of the longer chain of a    28 x 64 + 6 = 1,798   128 x 8 + 6 = 1,030    10 x 64 + 6 = 646
               pair of entries, 6 of pipeline
Seed output    fit of the last chain, output register              about 11              about 11               about 11
Total                                                              about 6,313           about 5,937            about 5,105
=============  ==================================================  ====================  =====================  ================

The totals are measured by the testbench in the bench check of the sign-off
command, from commit 6a44276 onward. The figures below are the latest. The
slice figure of each case grew by one cycle with the seed output register
(commit f52e59b) and by one more with the hit input register (commit
b9700a3). The slice with full rows 28 to 31 loads 26 cycles slower from
commit d9f6554, because the finder enters the 28 empty rows at one slot
per two cycles. The slowest slice joined the bench after release 1.2.

========================  ===========  =====================  =======================
Case                      Load cycles  Last hit to last seed  Run
========================  ===========  =====================  =======================
Workload                  1,024        5,118                  ``+test=workload``
Rows 28 to 31 full        1,207        5,945                  ``+test=uneven``
Slowest slice             1,024        6,319                  ``+test=uneven``
Uneven rows (28 and 36)   1,136        4,993 to 4,999         ``+test=uneven``
========================  ===========  =====================  =======================

The phase sums fall short of the totals by about 10 cycles, which are spent
in the phase changes of slice control, so the slowest slice takes 6,319
cycles and leaves 81 of the 6,400. The evolution's own-read stalls (section
5.3) add at most one cycle for each skipped row in each pass, 124 cycles for
four passes. The slowest slice has a hit in every row and so no such stall.
A slice with empty rows has no chain across them, so its longest chains, and
with them its walks, are shorter. This bound on slices with empty rows rests
on that reasoning, not on a run. With 256 hits in each of rows 28 to 31,
center row 30 can start only after the last hit, and center row 31 follows
it, so the tail holds 512 center hits.

The testbench's workload run prints ``FIGURE slice_cycles N``, the cycles
from the acceptance of the slice's last hit to that of its last seed, and
``FIGURE load_cycles N``, the cycles from the first hit accepted to the
last, both ends counted. The specification's limits hold them at 6,400 and
1,024.


12 Floorplan
============

12.1 Outline
------------

The outline is a 2:1 rectangle with its long side east-west, fixed at RTL
freeze. Its core area follows from the starting utilization of 52%, counted
as the standard cells of the netlist that enters global placement and the
macros over the core area. Buffers that the timing-driven placement adds
are repair, so the placed and routed utilizations are reported beside it
and not judged against 52%.

=====================================  ==========================
Quantity                               Value
=====================================  ==========================
Macros (nine, from the abstracts)      611,200 um2
Standard cells, after scan and repair  680,000 um2 (estimate)
Cells and macros                       1,291,200 um2
Core area at 52%                       2,483,000 um2
Core, 2:1                              2,230 x 1,115 um
=====================================  ==========================

The width is the square root of twice the area (2,228.5 um), rounded up to
2,230 um. The macros take 24.6% of the core and the cells 27.4%. The first
synthesis replaces the cell estimate before the outline is fixed.

The flow sizes the outline the same way from the synthesized cells, each
flip-flop counted at its scan twin. At RTL freeze (run r25) this gave
768,770 um2 of cells and a die of 2,340 x 1,170 um, which is now fixed
(``DIE_SIZE``). The core lies 10 um inside the die, snapped to the rows and
sites, at 2,319.84 x 1,145.34 um from (10.08, 11.34) um, with an area of
2,657,006 um2.

12.2 Macro placement
--------------------

The macros stand along the north and south core edges and in a link column
near the east edge, with their pins toward the logic. Their placement is
given below.

=================================  =====================================================  ==================
Place                              Macros, west to east or north to south                 Orientation
=================================  =====================================================  ==================
North row, flush with the core     ``u_bin_index``, ``u_hit_bank[0]``, ``u_hit_bank[1]``  R0, pins south
South row, flush with the core     ``u_hit_bank[2]``, ``u_hit_bank[3]``                   MX, pins north
Link column, east face 200 um      ``u_link_bank[0]`` flush north, channel A,             R0, MX, R0, MX
from the core's east edge          ``u_link_bank[1]``, gap of 60 um, ``u_link_bank[2]``,
                                   channel B, ``u_link_bank[3]`` flush south
=================================  =====================================================  ==================

The north row is 1,070 um long and the south row 833 um, and the link
column spans x = 1,327 to 2,030 um. The four link banks stand 548 um tall,
so with the 60 um gap each of channels A and B is about 253 um high. Banks 0
and 1 face each other across channel A, banks 2 and 3 across channel B, and
banks 1 and 2 stand back to back at the gap, whose center is at the core's
mid-height.

The loader sits by the west pins, the crossbar along the hit banks' pin
edges and the pair array in the middle of the band between the rows. The
evolution unit sits at the west face of the link column at mid-height, with
its read registers in channels A and B at the bank pins. The fitter sits
beside the evolution unit, and the seed buffer and the second pass-through
stage in the 200 um band east of the link column. The register port logic
sits by its south pins, between ``u_hit_bank[3]`` and the link column.

Every SRAM output is captured by a register at its pin. After the first
placement pass these registers are set in up to four rows just outside the
macro's 20 um halo, each as near its pin as the rows allow, and are held
there while the rest of the logic is placed. The floorplan check measures
the distance from each output pin to the input pin of the cell that it
drives, along x and y, and fails beyond 60 um: the halo, four rows of
3.78 um and one register's width of 16.8 um along the edge. In run r27,
placed without this step, the farthest read register stood 1,200 um from
its pin, and three link bank outputs drove more than their 64 fF limit.

Each SRAM input that a cell drives has an antenna diode
(``sg13g2_antennanp``) in the first row outside the halo in front of its
pin, and each cell input that an SRAM output drives has one beside its
cell. At ``SLOTS`` = 3 these are 524 diodes at SRAM inputs, the 13 clock
pins among them, and 208 at read registers, added before global routing
and legalized with the other cells. The router's antenna check and the
sign-off's do not see the wire and gates inside a macro, and the SRAM
views give the macro's own wire up to 82 of the ratio limit of 200
(``A_ADDR[7]`` of the two-port macro), so a net that passes those checks
can break the rule in the GDS. The global route's repair then buffers 12
bit-mask nets of the link banks for slew and fanout, and the diodes of
their 23 ``A_BM`` pins stay on the buffers' input side, so that these
pins have no diode on their own net (run r59). The input diodes stand
34 um from their pins' centers on average and 84 um at most, and the
register diodes 10 um and 56 um (run r59, release 1.1). The 1,414 inputs
that tie cells hold have no diode of their own, because a tie's output
diffusion of 0.30 or 0.39 um2 is above the kit's step of 0.16 um2, as a
diode's is. In releases 1.1 and 1.2 each tie stands beside its pins, and
in release 1.3 a shared tie lies within 40 um of each of its loads
(section 16.3). The project's antenna check runs the
kit's antenna deck on the GDS with the macros' own layout, and counts a
diode or a driver only from the metal layer at which it joins the gate.
A ratio up to 220 stands, and one over it fails.

12.3 Pins
---------

The pins are placed by interface, as given below.

==========  ==========================================================  ======
Edge        Interfaces                                                  Pins
==========  ==========================================================  ======
West        hit input (50), pass-through in (129)                       179
East        seed output (66), pass-through out (129)                    195
South       register port (75), clocks and resets (6), test (22)        103
==========  ==========================================================  ======

The 1,115 um west and east edges give about 6 um per pin and the south edge
far more, so the pin count does not constrain the outline.

12.4 Pass-through route
-----------------------

The pass-through bus runs at mid-height. Its first stage is placed by region
within 100 um of the west edge and its second within 100 um of the east
edge. The macros block Metal1 to Metal4, so the bus crosses the link column
in the 60 um gap on Metal3 and Metal5, which run east-west at a 0.42 um
pitch. The gap holds 142 tracks on each layer, 284 in all, for the 129
signals of the bus, less the Metal5 power straps that fall into it.

12.5 Power
----------

The standard-cell rails are on Metal1. The macros' supply pins are Metal4
strips across their whole length, in bands of ``VDD!`` (the lower 47 um),
``VDDARRAY!`` (the upper 84 um) and ``VSS!`` (full height). Metal5 straps of
2 um run east-west over each macro at a pitch of 36 um, one ``VDD`` and one
``VSS`` strap each, so every band is crossed by a strap of its net in either
orientation and most of Metal5 over the link column stays free for the
signals that cross it (run r22). TopMetal1 straps run
north-south over the whole core and are the block's supply pins, onto which
the chip's TopMetal2 grid drops. The block draws nothing on TopMetal2 and
routes on Metal1 to TopMetal1. Static IR drop is at most 3% on each rail.


13 Clocking, resets and scan
============================

The block has three clocks, asynchronous to each other.

============  =====================  ===========  ==========================================
Clock         Period                 Setup        Sinks
                                     uncertainty
============  =====================  ===========  ==========================================
``clk``       7.30 ns (137 MHz)      0.22 ns      seeding logic, nine SRAMs, register file
``link_clk``  6.237 ns (160.32 MHz)  0.19 ns      the two pass-through stages
``sc_clk``    24.95 ns (40.08 MHz)   0.50 ns      register port front end
============  =====================  ===========  ==========================================

Hold uncertainty is 50 ps on each clock. A clock may stop. The seeding
needs only ``clk``, the pass-through only ``link_clk``, and a register
access waits until both ``clk`` and ``sc_clk`` run. Mode ``func`` runs the
clocks above. Mode ``shift`` runs every clock at 50 ns (20 MHz) with ``scan_en``
and ``test_mode`` high.

Slow-corner setup carries the long-life derate. Late cell delays are derated
by 1.05 x 1.06 = 1.113 at the slow corner (1.08 V, 125 C) and by 1.05
elsewhere, net delays by 1.05, and every early derate is 0.95. Hold is
checked at the fast corner on fresh parts, without the end-of-life factor.
The maximum transition is 0.9 ns on data nets and 0.4 ns on clock nets.

The clock ports stand on Metal4 at the middle of the south edge. The tree
builder gives the free ``clk`` registers and each gated clock an H-tree of
its own, buffered every 250 um, and balances them at the root. Leaves use
the default width with at most 8 sinks a buffer. The SRAM clock pins are
taken off the clock net for the tree builder and are then each driven by a
buffer of their own on the parent net of the leaf that clocks most of the
macro's read registers, so each macro and its read registers see the same
tree depth (run r17). The ``link_clk`` tree feeds the two pass-through
stages at the west and east edges and the reset synchronizer near the
middle of the south edge. A leaf whose farthest register lies more than
300 um from its buffer gives each of its registers a buffer of its own,
so that the long wire drives buffer inputs on the trunk rule. In run r29
the tree builder put a pass-through valid register and the reset
synchronizer, 1 mm apart, on one ``link_clk`` leaf, and the register's
clock transition was 263 ps at the typical corner, against 150 ps. Clock gates (``sg13g2_slgcp_1`` in
``clock_gate``) stop the loader, finder, evolution unit and fitter when
their phase is idle, and gate the two pass-through data stages.

The trunk of a tree, from the root port to the last buffer before the
leaves, carries a non-default rule of twice the minimum width and spacing
(0.40 um and 0.42 um) and is routed on Metal4 and Metal5. The macros block
Metal1 to Metal4, so a trunk cannot cross a macro upright, and no tree
buffer drives a load across a macro. A tree cell that the tree builder
leaves over a macro is moved to the macro corner with the shortest free
paths to the cells it connects, and a connection that would cross a macro
gets a buffer at each macro corner on its way around (in run r27 a buffer
in the gap between link banks 1 and 2 drove 2 mm of wire around link bank 2
and missed the clock transition limit). A trunk may have wire below Metal4
only in a connected piece that reaches one of its pins with at most 10 um
of wire. That allowance is needed because the cells' clock pins are on
Metal1, and where no via can stand on a pin under a free Metal4 track the
router reaches it with a short wire on Metal2 or Metal3.

The trunks are routed before the other nets, alone and on Metal4 and Metal5
only, with stacked vias down to their pins. The detailed route of the other
nets and the ECO round then hold each trunk as fixed shapes and put the
trunk wires back after routing. Each held shape above Metal1 is lengthened
by 0.6 um each way along its layer, to cover the router's min-area patches
of up to 0.575 um, and the Metal4 and Metal5 shapes are widened by the
extra 0.21 um of spacing of the rule. Routed together with the other nets,
the router had joined load pins of one trunk in neighbouring global-route
cells on Metal2 and Metal3, which left 90 trunks with wire below Metal4 in
run r32. Routed first and held, all 368 trunks keep to the rule in run r38,
with one pin stub of 3.76 um below Metal4.

Each domain's reset is asserted asynchronously and released through a
two-flop reset synchronizer, which ``test_mode`` bypasses. The behavior of
each reset alone and the minimum lengths are given in the Seeder interface,
section 7.

Full scan uses ten chains. Chains 0 to 7 hold the ``clk`` flops, chain 8 the
``link_clk`` flops and chain 9 the ``sc_clk`` flops, so no chain mixes
clocks or needs a lockup latch. The chains of one clock are balanced, and no
chain ends on the first stage of a synchronizer or on a flop that drives a
port. The scan ports stand in the RTL with their outputs tied low, and the
flow stitches the chains after the first placement pass. It walks each
clock's flops in columns of 150 um, north in one column and south in the
next, and cuts the walk into equal chains. The chain lengths of release 1.1,
from its scan report, are given below.

==========  ============  ======
Chains      Clock         Flops
==========  ============  ======
0 to 3      ``clk``       862
4 to 7      ``clk``       863
8           ``link_clk``  260
9           ``sc_clk``    84
==========  ============  ======

Release 1.2 adds its three flag flops to chains 0, 2 and 3, which then hold
863 flops, while chain 1 keeps 862 (section 15, run r39).

Hold is repaired in both modes. The functional constraints hold
``test_mode`` low, which shuts the reset bypasses, so a stage after the
clock tree repairs hold with the shift constraints alone. In run r27, which
lacked it, ``sc_rst_n`` reached the register port's synchronizer through
the bypass with -0.448 ns of hold slack at the slow corner. The stage works
on placement estimates with 0.15 ns of margin, since routing took 0.077 ns
from a shift-mode removal check that it had repaired to 0.05 ns (run r29),
and the shift paths have over 30 ns of setup slack. The routed ECO has a
shift-mode round of its own that repairs hold on the extracted routing. It
is kept out of the chain to the final database, which takes only the
functional round, and has not run since the rounds hold the trunks. The
functional round times the nets that it changes on placement estimates, so
it repairs setup to a margin of 0.1 ns. In run r37, without the margin, it
reached +0.010 ns on the estimate and the routed result read -0.055 ns. In
run r38, with it, the round reached +0.123 ns on the estimate and +0.108 ns
routed.


14 Sizes and margins
====================

14.1 SRAM read margin
---------------------

The link banks have the slowest clock-to-output time of the three macro
types, 5.25 ns at the slow corner for the lightest load and sharpest clock
edge of the kit's model. With the derate it
becomes 5.25 x 1.113 = 5.84 ns. The clock leaves 7.30 - 0.22 = 7.08 ns, so
1.24 ns remain for the wire from the macro's output to its capture flop and
that flop's setup. At the clock slew limit of 0.4 ns the kit's table gives
about 5.39 ns, or 6.00 ns derated, which leaves about 1.08 ns. Every read is
therefore captured by a flop at the macro's output pins with no logic in
between, and the data are used in the next cycle. The macro inputs have hold
times of 0.85 ns at the slow corner and 0.34 ns at the fast corner, so the
SRAM inputs need hold buffering.

14.2 Evolution loop
-------------------

The loop of section 5.3 starts at a read register at a link bank's pins and
ends at a write port of another link bank. It has the full 7.08 ns less the
register's clock-to-output and the macro's input setup. Cell delays are
derated by 1.113, so the loop has about 6.36 ns of underated delay. The read
registers stand in channels A and B. The pin edges of banks 1 and 2 are
334 um apart, those of banks 0 and 3 841 um. The evolution unit at
mid-height halves the longest wire into two legs of about 420 um. In run
r27, routed and extracted at the slow corner, the loop's worst path from a
read register to a link bank's input had -0.309 ns, and the evolution
unit's worst path overall (into its bank-collision flag) -0.847 ns.

14.3 Wire parasitics
--------------------

The kit's extraction rules hold one RC model. Sign-off reads wire
capacitance 12% higher at the slow corner and 12% lower at the fast one,
and the flow scales its estimates and its extracted SPEF the same way, so
that repair sizes for the loads that sign-off will see. Every cut keeps the
technology LEF's resistance (20 ohms for Via1 to Via4), which the kit
flow's wire settings would lower to 2 ohms in the estimates. Before this
correlation the flow read 1 ns less setup miss than sign-off on the same
routed block (run r26).

The kit flow's wire settings give Metal5 half the capacitance of the other
layers. The extracted capacitance of run r27's routed nets was fitted by
least squares to their wire length on each layer, over the 28,264 nets
with more than 20 um of wire (``scripts/fit_wire_cap.py``, median error
10%). The result is given below in fF/um at the typical corner.

==========  ========  ========  ====================
Layer       Kit flow  Fitted    Share of routed wire
==========  ========  ========  ====================
Metal2      0.169     0.150     16.0%
Metal3      0.183     0.181     35.3%
Metal4      0.166     0.166     22.9%
Metal5      0.086     0.170     25.4%
TopMetal1   none      0.136     0.3%
==========  ========  ========  ====================

The flow takes the fitted figures for Metal5 and TopMetal1. Nets that cross
the link column run over the banks on Metal5 or detour through the east
band, and in run r27 they read 1.4 to 2.5 times their global-route
estimate once extracted. The row select of the bank-collision check, for
one, was estimated at 0.184 pF and extracted at 0.301 pF, so the repair at
global route had sized its buf_2 driver for too little load. Repair at
global route keeps a setup margin of 0.1 ns for the detours that the
detailed router adds, and a slew margin of 30%. With 10%, the 28 pins over
the slow-corner slew limit of run r32 had been estimated at 0.70 to 0.80 ns
at global route, under the 0.81 ns that the repair worked to, and read 0.92
to 1.05 ns extracted, up to 1.33 times the estimate.

14.4 Pass-through across the die
--------------------------------

The path from stage 1 at the west edge to stage 2 at the east edge spans
about 2,000 um. It has the whole ``link_clk`` period less the uncertainty,
6.237 - 0.19 = 6.05 ns, for clock-to-output, the buffered wire and setup.
With the derate this is about 5.43 ns underated, or about 2.7 ns per mm.
The stage 2 clock gate's enable takes the same route from the stage 1 valid
flop. The equal west and east branches of the ``link_clk`` tree keep the
skew between the two stages small. The path's slack is not yet measured.

14.5 Port budgets
-----------------

The port delays are the specification's limits. A port budget counts from
the mean clock arrival at the port registers, so the clock insertion delay
is not charged to it. The internal budget is the period less the setup
uncertainty and the external delay.

=======================  ============  =========  ============  ===============  ================
Ports                    Clock         Period     Uncertainty   External delay   Internal budget
=======================  ============  =========  ============  ===============  ================
``hit_*`` in and out     ``clk``       7.30 ns    0.22 ns       3.3 ns           3.78 ns
``seed_*`` in and out    ``clk``       7.30 ns    0.22 ns       4.0 ns           3.08 ns
``raw_*`` in and out     ``link_clk``  6.237 ns   0.19 ns       2.5 ns           3.55 ns
``sc_*`` in and out      ``sc_clk``    24.95 ns   0.50 ns       12.5 ns          11.95 ns
all ports, shift mode    each clock    50 ns      0.19 to 0.50  10.0 ns          39.5 to 39.81 ns
=======================  ============  =========  ============  ===============  ================

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The seed
outputs have the tightest budget, 3.08 ns, or 2.77 ns underated. They are
driven by the output registers at the east pins with no logic after them.
``seed_ready`` passes a single select gate into the output and skid
registers at the same pins (section 7.3). The hit input and
``hit_ready`` are registered at the west pins in the same way.


15 Release 1.2: drop flag
=========================

15.1 Function
-------------

Release 1.2 adds bit 2 of ``STATUS``, ``DROPPED``, and changes ``ID`` to
0x5EED0101. ``DROPPED`` reads 1 when the slice last counted in
``SLICE_COUNT`` dropped at least one hit (section 3), and 0 when it dropped
none or when no slice has been counted since ``rst_n``. ``DROP_COUNT``
counts the drops of all slices together, and the flag tells which slice
dropped.

The flag must travel with its slice, because the next slice is loaded while
the previous one is still fitted and sends its seeds (section 11.1). A
single flag cleared when a slice starts would be cleared by the next
slice's first hit before the earlier slice is counted, and a drop in the
next slice's load would be given to the earlier slice. The flag is
therefore carried by three registers in the register file, given below.

==================  =============================================  =================================
Register            Set or loaded                                  Cleared
==================  =============================================  =================================
``drop_loading``    set in the cycle in which a dropped hit is     by the registered slice-start
                    counted, by the registered event that          pulse, raised after the slice's
                    increments ``DROP_COUNT``; the set wins        first hit is accepted
``drop_fitting``    loaded from ``drop_loading`` when the slice's  by ``rst_n`` only
                    fit starts (``start_fit``)
``drop_shown``      loaded from ``drop_fitting`` in the cycle in   by ``rst_n`` only
(``STATUS[2]``)     which ``SLICE_COUNT`` counts the slice, by
                    the same registered event
==================  =============================================  =================================

Every drop of a slice is counted before its fit starts, and the next
slice's first hit is accepted only after that, so ``drop_loading`` holds
exactly the drops of the slice being loaded. The next slice's fit starts
one cycle before the earlier slice is counted at the earliest, so its
``drop_fitting`` is loaded in the same cycle as ``drop_shown`` takes the
earlier slice's flag, never before. ``STATUS[2]`` and ``SLICE_COUNT``
change in the same cycle, so software that reads ``SLICE_COUNT``,
``STATUS`` and ``SLICE_COUNT`` again, until the two counts agree, knows
which slice the flag belongs to. ``rst_n`` clears the three registers, and
``sc_rst_n`` and ``link_rst_n`` leave them alone. The cycles and the read
sequence are specified in the Seeder interface, section 11.

15.2 Functional ECO
-------------------

Release 1.2 is made as a functional ECO on release 1.1's signed-off
database. The frozen design's RTL, model, tests and stage scripts stay as
they are. The changes to the RTL, the model and the tests are patches in
``eco/eco1``, which are applied to a copy of the sources, where the patched
model writes the test cases again. The copy is synthesized by the frozen
synthesis script. The ECO script copies the fan-in cones of the changed
registers from the ECO's netlist into release 1.1's final database,
matching the registers by name, and sweeps the gates that then drive
nothing. The three new flops are scan flops and join the ``clk`` chains,
which stay within one flop of each other (section 13). The new cells are
placed in free sites, the new nets are repaired, and the changed nets are
rerouted with the clock trunks held. In run r39 the cones held 164 cells
over 45 register outputs of release 1.1, and the sweep removed 24 of the 94
cells of the old cones. With the repair buffers the ECO added 171 cells,
moved no start cell and cleared 256 of 62,177 signal nets for the router,
0.41% (run record r39, "Release 1.2 drop flag, functional ECO on release
1.1").

16 Release 1.3: power and area recovery
=======================================

16.1 Purpose
------------

Release 1.3 recovers power and area from release 1.2 without a change of
function. It is made as an ECO on release 1.2's final database, so the
pins, outline, clock trees and trunks of release 1.2 stay, no kept cell
moves, and the RTL, testbench and design file are release 1.2's. The
targets are given below.

========================================  ===================  ===================
Figure                                    Release 1.2 (r40)    Release 1.3 target
========================================  ===================  ===================
Power on the workload                     48.77 mW             at most 47.3 mW
Standard-cell area                        1,007,720 um2        at most 960,000 um2
Placed standard cells, fill aside         62,127               at most 56,000
``clk`` setup, slow corner, derated       +0.108 ns            at least +0.100 ns
Hold and removal, every corner and mode   +0.040 ns            at least +0.030 ns
========================================  ===================  ===================

16.2 Census of release 1.2
--------------------------

The recovery steps were chosen from a census of release 1.2's final
database and of the per-instance power that its sign-off measured on the
workload (run record r41, "Census of release 1.2 for the recovery"). The
census gives every instance one role and sums cells, area and power by
role, by the sign-off's groups and by unit. Its main rows are given below.

======================================  =======  ==========  =========
Role                                    Cells    Area (um2)  Power (mW)
======================================  =======  ==========  =========
clock-tree cells                        1,779    73,478      17.608
flip-flops                              7,247    460,950     15.388
SRAM macros                             9        611,148     12.374
buffers of the placement repair         8,256    71,923      1.158
logic                                   35,387   311,035     1.041
hold delay cells                        1,512    24,745      0.567
buffers of the wire-length repair       404      6,414       0.330
port buffers                            456      6,628       0.270
``scan_en`` and ``test_mode`` trees     1,374    11,164      0.000
tie cells                               5,284    38,349      0.000
======================================  =======  ==========  =========

The clock network, the flip-flops and the SRAMs draw 45.4 of the 48.77 mW
and stay. Every cell that the recovery may touch lies in the sign-off's
combinational group, which draws 3.38 mW. A removed buffer saves its own
internal and leakage power and the switching of its input pin, while the
net that it drove keeps switching. Taken together, every candidate of the
three steps holds under 1 mW of such power (0.19 mW in data buffers, 0.34
mW in hold delay cells and 0.26 mW of internal power in the cells that
have a smaller size), so the power target of 47.3 mW cannot be reached by
these steps. The area and cell targets can: the ties give 3,956 cells and
28,711 um2, and the buffer and downsizing candidates hold 5,723 cells and
84,161 um2.

16.3 Recovery steps
-------------------

The ECO runs in steps, each in a database of its own under
``build/seeder-eco2``, and each step's result is timed at the slow, typical
and fast corners in both modes before the next step starts.

Tie sharing moves the loads of each constant onto a kept tie cell of the
same constant within 40 um, at most eight loads a tie (the fanout limit).
Ties are visited row by row from the south-west, and a tie is kept while
one of its own loads has not been taken by an earlier tie. The ties that
are left without a load are removed with their nets. No cell is added or
moved, and the constant nets are not timed.

Buffer removal takes the data buffers of the repair steps and the hold
delay cells, largest first. A buffer is removed by moving its loads onto
its input net. The removal is kept only where the joined net keeps the
fanout limit of 8 and, at every corner, setup at least +0.165 ns, hold and
removal at least +0.107 ns and every pin's slew within 70% of the 0.9 ns
limit. The joined net has no extracted parasitics until it is routed, so it
is judged on a placement estimate, and these margins add to the targets
the estimate errors measured in runs r37 (setup, 0.065 ns), r29 (removal,
0.077 ns) and r34 (slew, 30%). The timer gives a cell's output the worst
slew of all its inputs, so a slower net also slows paths that only share
the next cell's output. Each removal is therefore judged at the driver of
the joined net and at the outputs of the cells that it drives, and no
corner's worst slack that lies under the margin may get lower. A buffer
next to one already removed in the step is left, so that every removal can
be undone by itself, under the buffer's own name, cell and place.

The following cells are kept whatever their slack:

* the port buffers, cell and place, since sign-off wants a buffer at each
  switching port and the abstract's gate areas come from them;
* every cell of the ``scan_en`` and ``test_mode`` buffer trees, which
  neither mode times because both hold the two ports constant;
* the clock-tree cells and clock gates;
* the flip-flops, since the kit's smaller scan flip-flop has the same
  clock pin and only loses slack;
* every cell that drives an SRAM pin, whose slew limits and hold times
  are the block's tightest.

Downsizing gives a logic cell or a remaining data buffer the smallest cell
of its function that keeps the same margins at its output, at the outputs
of the cells that it drives, and for hold at the cells that drive it.

Steps 2 and 3 are made in the functional mode. The step's own session
leaves placement estimates on the nets of the changes that it tried and
undid, so its result is judged again with the same margins in a fresh
session of each mode, where every unchanged net has its extracted wires.
Every change that misses them there is undone, from the last change back,
and where a corner's worst slack under the margin has fallen, the changes
on the paths below the previous worst are undone too. The wires of the
changed nets, and of the nets of every resized cell, are then destroyed,
and a global route of the nets without a wire, with the routed wires
taken off its capacity, gives them new guides. The detailed route follows
with the clock trunks held as in release 1.2, and antenna repair, fill and
extraction after it. The routed result is then timed with its own
extraction, in a session of each mode. Every removed buffer whose joined
net holds a cell of a path under the targets, a pin over its slew limit or
a net over the antenna ratio is put back under its own name, cell and place, and so is every
resized cell on them, and the nets of these changes are routed again in
the same way, and an antenna diode of an earlier route that is itself on
a miss is removed and its net routed again. This undo runs three times,
each time on the result of the round before, because each route can
lengthen nets next to the ones that it routes.

A path that the route of the last round leaves under the setup target
gets no further round, since each route can make new misses, and it may
hold no change of the ECO at all, so that no undo can reach it (run r44's
third round left such a path, slowed by wires of unchanged nets). Such a
path, and every path within a guard of 0.010 ns over the target, gets
larger cells of its own function as the last change on the routed
database. The guard covers the route of the swapped cells' nets and the
sign-off's own extraction, which move a slack by some picoseconds. On the path's worst
route at the slow corner, each logic cell or data buffer that is not of a
kept role is tried at each larger drive strength of its function, in its
place and orientation, where the larger cell fits the free sites of its
row. The swap that gains the path the most slack is taken, a cell at a
time, up to six cells, until the path reaches the target and a margin of
0.030 ns for its nets' new wires. A swap is kept only where no other
endpoint falls under the target and its guard, no corner's worst setup or hold slack
falls where it lies under the target or the hold limit, no slew or load
check is added, and the paths through the cell keep a hold slack of
0.107 ns. It is judged on the routed database's own extraction at the
three corners of the functional mode, and a session of the shift mode
then undoes any swap whose paths keep less than 0.107 ns of hold there.
The nets of the larger cells are then routed again as after an undo.

16.4 Clock-tree leaves
----------------------

The clock network is the largest power group of release 1.2. The tree
census of run r49 counts 1,785 tree cells drawing 17.63 mW on the
workload, every buffer of them a ``sg13g2_buf_16``, since the tree builder
used the root buffer at every level. The leaves alone draw 10.03 mW. The
census gives the power by level below.

========  =======  ==========
Level     Cells    Power (mW)
========  =======  ==========
root      5        0.139
trunk     344      6.009
split     10       0.032
gate      6        0.021
leaf      1,083    10.033
SRAM      9        0.196
load      328      1.200
========  =======  ==========

A ``sg13g2_buf_16`` input is 17.3 fF against 8.7 fF for ``sg13g2_buf_8``
and 2.5 fF for ``sg13g2_buf_2``, and the register clock pins see 34 ps of
transition at the typical corner against the 150 ps of sign-off. With
every leaf and SRAM clock buffer at ``sg13g2_buf_8``, ``sg13g2_buf_4`` or
``sg13g2_buf_2``, the census estimates a saving of 4.3, 6.6 or 7.5 mW on
the workload. The timer's own figures are 2.8 times higher, because it
propagates the clock's full rate through the clock gates, so each cell's
saving is scaled by its power in the sign-off table over its power in the
timer.

The tree step runs after tie sharing and before buffer removal, so it is
judged on release 1.2's extraction, and the later steps see the final
clock arrivals. Its candidates are the leaf buffers and the SRAM clock
buffers, whose output nets have the default rule, and the dummy loads
that are buffers, which are treated last in this section. The trunk and split
buffers drive trunks, whose wires stay, and the root buffers and clock
gates stay as well. Each SRAM clock buffer shares its input net with the
leaf of its read registers, so the two are siblings.

Each candidate takes the smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4``
and ``sg13g2_buf_8`` whose output keeps at most 0.30 ns of transition at
the slow corner at every pin that it drives and at most 120 ps at every
sink at the typical corner. The siblings on one input net must then agree:
the change of each tree cell's rise delay against its start, at the slow
corner (late) and the fast corner (early), may spread over at most 10 ps,
where a register on the input net itself counts with no change. Until
they do, the sibling with the largest late change takes the next larger
buffer. A group is then judged by what it changes, on the registers and
macros below its input net: no data or reset pin under +0.120 ns of setup
or +0.050 ns of hold or removal may lose slack, and no pin may fall under
those figures. A group that fails moves the members that clock the
failing register up a size, and goes back to its start after twelve tries.
Before the first change, every endpoint under +0.260 ns of setup and
+0.200 ns of hold is read at the three corners, and the same gates are
applied to the whole level afterwards. The functional mode makes the
picks, and a second session in the shift mode applies them and judges
them again in the same way. The load limits are checked once for the
level. The result is timed once more in a fresh session of each mode,
and the endpoints that break the gates against the start of the step are
listed there. That last judgement cuts nothing back.

The port budgets count from the register nearest each clock's mean
arrival, which the SDC picks when it is read (Seeder integration notes,
section 6). A step's own session keeps the pick of its start, but a fresh session,
as the sign-off's, picks again on the new arrivals. About 20 registers lie
within a picosecond of the ``clk`` mean, so any change of the ``clk`` tree
picks another register, and registers of the gated trees arrive up to
0.07 ns earlier at the fast corner than their mean-level neighbours (run
r51). Every input port of ``clk`` then loses that much hold. The step
reads the new pick with the sign-off's own procedure, adds the move of
the two registers' arrivals to every port path, and reports the port
paths that would break the gates. It cuts nothing back for them, because
taking groups back one at a time did not bring the pick back (run r51).

A resize keeps the cell's origin, so its input pin moves 7.9 to 9.8 um
west or east, and each candidate's input net is a trunk. The functional
session takes a smaller buffer only where the pin can be joined to its
trunk as given below, and the shift session joins each moved pin to its
trunk before the later steps start. The old
via stack is removed, and the trunk is extended on the trunk rule to above
the new pin, by lengthening a Metal5 trunk, by a Metal5 jog from a Metal4
trunk on the pin's track or up to four tracks off it, or by a Metal4 leg
from another Metal5 segment of the net, and stacked down to the pin. Every
new shape keeps the trunk spacing of 0.42 um on Metal4 and Metal5 and the
layer's spacing below from every other shape on its layer, the output nets
of the group's resized members aside, since those alone are routed again. A member with no
such track takes the next larger buffer, and its siblings agree again. The
input net must also keep every antenna ratio within 70% of its limit with
the smaller gate, by the flow's antenna margin of 30%. The joined trunks
are held in the route step as every other trunk, and only the output nets
of the resized cells are routed again.

The tree builder's dummy loads drive nothing and serve only as
capacitance on the leaf nets and the last trunk nets. The 118 at
``sg13g2_buf_16`` and the 39 at ``sg13g2_buf_8`` draw 1.14 mW on the
workload (run r49), nearly all of it internal power, and they are
candidates as the other tree buffers below the roots are. A smaller load
changes only its driver's delay, so after the leaves each load takes the
smallest smaller buffer for which its driver's delay change agrees within
10 ps with the changes of the driver's siblings, at the slow and the fast
corner, and for which the registers and macros below the driver's input
net keep the gates above. Until the drivers agree, the load whose driver
moved earliest takes the next larger buffer, and a group that breaks a
gate moves every resized load of it up a size. The 108 loads on leaf nets
have their input nets routed again by the route step. The 49 loads on
trunks are joined to their trunks as the leaves are, with the same plan,
drawing and antenna check. The 171 inverter loads draw 0.06 mW and keep
their masters.

The undo rounds after routing put back no tree cell, since a put-back
would need the via stack moved back on the routed trunk, which is not
scripted. Each round lists the resized tree cells that a put-back could
help: on a setup miss those on the launch clock path below the common
point, on a hold or removal miss those on the capture clock path. The
undo rounds and the step that sizes up cells on the last setup misses
judge the shift mode as well as the functional mode.

16.5 Sign-off of the ECO
------------------------

``signoff/seeder-eco2.toml`` includes the same locked limits and power
file, runs release 1.2's testbench and design file, and compares the
final netlist with release 1.2's synthesized netlist. Its ``[frozen]``
table starts from release 1.2's final database and keeps the ports, logic,
pins, pin order, outline, placement and clock tree. The removed cells are
listed under ``except`` by role: the tie cells, named after the flip-flop
or SRAM pin that they held, and the data buffers and hold delay cells,
named after the repair step that made them. The nine SRAMs are listed as
well, because the clock-tree item counts a macro's tie-off pins among its
connections, and so are the resized tree cells by role: the tree
builder's leaf buffers, the last level of the ``sc_clk`` and pass-through
trees, the buffers of single and far registers and the SRAM clock buffers,
because the clock-tree item counts a changed master. The resized dummy
loads need no entry, since the item does not count a cell that drives
nothing, and an entry that matches no change fails the check (run r53). Those cells keep
their places, which the route step checks by itself, since the except
list also lifts the placement item for them. The goals are the targets of section 16.1, no start
cell moved, and at most 100 added cells. Only antenna diodes and restored
cells may be added, and the bound is three times release 1.1's diode rate
(261 diodes on 62,030 signal nets) on the nets that the ECO may route
again.

16.6 State of the recovery
--------------------------

Run r46 made the first build of the recovery on release 1.2's final
database of run r40, with the global route of section 16.3, three undo
rounds and the sizing up of the last setup misses. It shares 3,956 ties,
removes 2,066 data buffers and 838 hold delay cells, downsizes 1,245
cells and sizes up 2 (run record r46, "Release 1.3 with the last setup
misses sized up"), and run r48, one ``make signoff`` from an empty build
folder, rebuilt it with the same figures. Run r50 added the tree step of
section 16.4 with the leaves alone, and run r53 rebuilt release 1.3 with
the dummy loads among the candidates, at commit 8385416 on run r48's
releases 1.1 and 1.2. Run r53 resizes 139 leaves, 8 SRAM clock buffers
and 120 dummy loads, removes 2,918 data buffers and hold delay cells and
resizes 1,239 other cells (run record r53, "Release 1.3 with the dummy
loads resized"). Run r59c built release 1.3 on releases 1.1 and 1.2 with
the antenna diodes at the SRAM pins of section 12.2 (run record r59). The
figures of the first build, of run r53 and of run r59c are given below
against the targets.

========================================  ===================  ===================  ===================  ===================
Figure                                    Target               Run r46              Run r53              Run r59c
========================================  ===================  ===================  ===================  ===================
Power on the workload                     at most 47.3 mW      48.44 mW             46.99 mW             46.99 mW
Standard-cell area                        at most 960,000 um2  941,227 um2          934,207 um2          938,397 um2
Placed standard cells, fill aside         at most 56,000       55,367               55,360               56,066
``clk`` setup, slow corner, derated       at least +0.100 ns   +0.109 ns            +0.123 ns            +0.105 ns
Hold and removal, every corner and mode   at least +0.030 ns   +0.035 ns            +0.044 ns            +0.033 ns
========================================  ===================  ===================  ===================  ===================

Every target of the recovery is met in run r53, and its sign-off passes.
The leaves alone gave 47.98 mW in run r50 and 47.84 mW in run r52,
because most moved leaf pins have no free ruled track to their trunk,
where release 1.2's signal routing holds the Metal5 jog or the Metal4
landing pad, and a group whose member keeps its master can resize its
other members only where their delays stay within 10 ps of it. The dummy
loads on leaf nets need no trunk connection, and 101 of their 108 were
resized. The trunk and split buffers, which draw 6.0 mW, are not
candidates, because their outputs are trunks too. Run r57, one ``make
signoff`` from a clean checkout, built release 1.3 with the figures of run
r53. In run r59c every target but the placed cells is met. The 732 diodes
at the SRAM pins are among the 56,066 cells, and this goal stands in the
pending list. Release 1.3 is not signed off, because of it and because
the finder's rate miss of section 4.2 stands in the pending list too.
