=================================================================
r58 Finder rate at 4 and 5 slots, and register row stores, trial
=================================================================

1. Rate at every slot count
===========================

The rate rule of the Seeder specification, section 4.2, holds for every
``SLOTS`` from 3 to 5. ``make load-rate`` now runs the bench's rate slices
on release 1.2's RTL and on two copies whose ``SLOTS`` is 4 and 5
(configurations ``seeder-rate4`` and ``seeder-rate5``). The rate slices
have no hit over their slots at 3 slots, so the copies keep the cases of 3
slots. The runs at 4 and 5 slots end in:

::

    case rate_bands slice 0: 1024 words accepted in 1619 load cycles
    case rate_random_w0 slice 0: 1024 words accepted in 1032 load cycles
    ...
    case rate_bands slice 0: 1024 words accepted in 1597 load cycles
    case rate_random_w2 slice 0: 1024 words accepted in 1032 load cycles
    BENCH FAIL

The load cycles are given below against 1,024.

==============================  ==========  ==========  ==========
Slice                           3 slots     4 slots     5 slots
==============================  ==========  ==========  ==========
rate_bands                      1,641       1,619       1,597
rate_random_w0                  1,036       1,032       1,030
rate_random_w1                  1,034       1,031       1,030
rate_random_w2                  1,042       1,035       1,032
==============================  ==========  ==========  ==========

The seeds and counters match the model in every run, and the cycles from
the last hit to the last seed are 4,496 to 4,581. Both new runs stand in
the pending list with the run at 3 slots.

2. Row stores, trial
====================

Run record r54 named one repair: each row read once into row stores that
serve the down, center and up roles. To give any center its window in one
cycle, whatever the pads of the neighbor rows, a store must compare every
hit of its row with the window at once, so it is made of registers. The
SRAMs give one word a cycle per port, which is what the streams of the
present finder already get.

A trial module, not kept, holds four stores of ``DEPTH`` hits of pad and
time (18 bits each), filled by the loader in row order, so that rows c-1,
c and c+1 are held while row c+2 loads. Two window ports each give the
first ``SLOTS`` hits of a chosen store inside a pad window and their
count, and a third port reads one center. It has no slot control, no
over-slot path and no link writes. It was synthesized at ``SLOTS`` 3 with
Yosys (``synth``, ``dfflibmap``, ``abc -D 7300``) on the slow-corner
Liberty, and the present finder and pair array were synthesized by the
same script. That script is not the project's synthesis, which gives
42,892 cells for the whole design, so its counts compare the trial with
the present finder only.

==================================  ============  ============
Module                              Flip-flops    Cells
==================================  ============  ============
Row stores, ``DEPTH`` 32            2,466         13,994
Row stores, ``DEPTH`` 64            4,776         27,193
Row stores, ``DEPTH`` 128           9,390         53,706
Row stores, ``DEPTH`` 256           18,612       109,180
Present finder with pair array      3,578         19,743
Present pair array                  767           4,293
==================================  ============  ============

The cost grows by about 105 cells a hit of each store. A bank holds up to
256 hits and a row may fill it, so the rule for every pad distribution
needs ``DEPTH`` 256, and the stores alone then exceed the whole design's
size check of 48,000 cells. At ``DEPTH`` 32 the stores and window ports
cost about as much as the present finder without its pair array (15,450
cells by the same script), but they would meet the rule only for rows of
up to 32 hits, and longer rows would still need the streams.

3. Memories and read ports
==========================

During a slot the only free SRAM words are the link entries of rows that
are not yet linked. In a slice of rows 4 to 7 at 256 hits each, while row
7 is the center, the four hit banks are full, link banks 0 to 2 hold the
links of rows 4 to 6 and link bank 3 receives row 7's. No word is free for
a copy of row 6, the down row.

The link banks' read ports are idle while the finder runs. A copy of each
row in its own link entries, written by the loader with the hit, would give
the center and up roles a second read a cycle, but the down row's copy is
overwritten by its links one slot earlier. Two reads a cycle would not be
enough either. In ``rate_bands`` the window of center 7 of row 1 (pad 56)
closes only at row 0's hit at pad 60, its 31st, so a finder that decides
the centers of row 1 in pad order needs four reads of row 0 a cycle there.
A finder that decides centers out of pad order needs each center's window
addresses before the neighbor rows are read in full. The down windows of
row c could be recorded in row c's free link entries while row c-1 is the
center, since they are row c-1's up windows turned round, but the up
windows of row c are found only in its own slot, and a center waiting for
one side holds the other side's hits in registers. No form of it with a
bound on those registers was found.

4. Outcome
==========

No finder that meets the rate rule for every pad distribution within the
nine macros and 48,000 cells was found, and none was built. The rate runs
at 3, 4 and 5 slots stay in the pending list. A finder on registers for
rows of up to 32 hits would change the plan and need its design review,
and it would narrow the rule to such rows, so it was not started.

Not run: a row-store finder in RTL, its bench, placement or timing. The
trial's counts are of one synthesis each, with no timing repair.
