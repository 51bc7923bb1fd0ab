==========================================================
r54 Finder rate trials on far-apart neighbor rows
==========================================================

1. Run
======

A slice of 32 rows of 32 hits, none over its slots, must load in 1,024
cycles (Seeder specification, section 4.2). The bench's rate run at commit
9801993 (``make load-rate``, sign-off configuration ``seeder-rate``) gives
on release 1.2's RTL:

::

    case rate_bands slice 0: 1024 words accepted in 1641 load cycles
    case rate_random_w0 slice 0: 1024 words accepted in 1036 load cycles
    case rate_random_w1 slice 0: 1024 words accepted in 1034 load cycles
    case rate_random_w2 slice 0: 1024 words accepted in 1042 load cycles
    BENCH FAIL

In ``rate_bands`` rows 0 mod 4 hold pads 0 to 62, rows 2 mod 4 pads 192 to
254 and the odd rows every eighth pad. The same bench with ``SLOTS`` set
to 4 and 5 in a scratch copy of ``seeder.v`` gave 1,619 and 1,597 cycles.

Run r54 tried to mend the rate in the finder. The trials ran on scratch
copies of release 1.2's finder with the depth of the stream queues, the
number of hits a side window passes over in one cycle (the skip) and the
slots of read-ahead of the streams made parameters, at ``SLOTS`` 3, with a
scratch bench and slice generator that are not kept in the repository.
Each variant loaded the ``rate_bands`` slice, 10 slices of random pads and
10 slices whose neighbor rows lie in clustered or split pad ranges, all of
32 rows of 32 hits and none over its slots. Cells are the logic cells of
the project's synthesis script (``make synth``) on the whole design.

2. Cause
========

Each row is read three times, as the down, center and up role of three
slots. In a slice of rows of 32 hits each bank takes 32 loader writes and
96 finder reads every four slots, so its single port is busy in every
cycle, and the finder cannot read ahead of a slot without holding the
loader. The side data of a slot therefore arrive at one hit a cycle from
the slot's start, in pad order. In ``rate_bands``, center 8 of row 1 (pad
64) can be decided only once row 0's last hit (pad 62, the 32nd read) has
arrived, 23 reads after the center itself. Centers arrive one a cycle and
are decided at most one a cycle, so every cycle that a center waits stays
in the load, unless the queues hold the centers and side hits that arrive
meanwhile.

3. Trials
=========

The load cycles and cells of each variant are given below. Random and
clustered are averages of 10 slices.

==============================  ============  ========  =========  ===========
Depth / skip / read-ahead       rate_bands    Random    Clustered  Logic cells
==============================  ============  ========  =========  ===========
14 / 2 / 1 (release 1.2)        1,641         1,041     1,475      42,892
14 / 2 / 2                      1,641         1,041     1,475      not made
14 / 4 / 2                      1,641         1,039     1,468      46,785
20 / 2 / 2                      1,481         1,030     1,377      46,223
32 / 4 / 2                      1,227         1,024     1,196      59,096
63 / 16 / 2                     1,031         1,024     1,052      not made
127 / 40 / 3                    1,024         1,024     1,024 to   not made
                                                        1,036
==============================  ============  ========  =========  ===========

A queue entry costs about 175 cells and each further hit of skip about
2,000. The last variant held up to 73 centers and 93 side hits at once and
still missed on some clustered slices. No variant reaches 1,024 cycles on
every slice within the size check's 48,000 cells.

A smaller change was also tried: the finder keeps the highest pad of each
recent row and does not wait for the rest of a neighbor row that lies
wholly below a center's window. It costs 386 cells at ``SLOTS`` 3 and left
the links, seeds and counters of 400 generated slices (uneven rows, pad
windows up to 12, over-slot centers) equal to release 1.2's at ``SLOTS`` 3,
4 and 5. It shortened the clustered slices by about 50 cycles on average
but left ``rate_bands`` at 1,641 cycles and the random slices unchanged, so
it was not taken.

At ``SLOTS`` 4 and 5 the buffering step of the synthesis mapping stops
(``Buffering could not be completed because the gain value (300) is too
low``) and leaves about 53,000 and 58,000 buffers, on release 1.2's RTL as
well as on the variants.

4. Outcome
==========

The rate on such slices stays open in the pending list. Meeting it for
every pad distribution needs more than the finder's queues: either each row
read once into row stores that serve all three roles, or more read
bandwidth than the four single-port hit banks give. Both change the plan's
memories or exceed the size bar, so neither was started. The rate slices
run apart from release 1.2's runs, and the slowest known slice joined the
uneven run with 6,319 cycles from the last hit to the last seed, the same
with the smaller change.

Not run: timing of any variant after placement, the formal checks of the
finder's reads, and coverage and mutants of the variants.
