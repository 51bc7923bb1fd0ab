==================
Seeder interface
==================

This document specifies release 1.1 of the seeder. Release 1.2 changes only
the registers ``ID`` and ``STATUS``, as given in section 11. Everything else
holds for both releases.

1 Ports
=======

The seeder has three clock domains and a test interface. Its ports are
listed below. Every transfer on a valid/ready pair takes place at a rising
edge of its clock at which valid and ready are both 1. A valid output never
depends combinationally on the matching ready input.

==================  =====  =====  ============  ==================================================
Port                Dir    Width  Clock         Function
==================  =====  =====  ============  ==================================================
``clk``             in     1                    core clock, 137 MHz
``rst_n``           in     1                    core reset, active low
``link_clk``        in     1                    pass-through clock, 160.32 MHz
``link_rst_n``      in     1                    pass-through reset, active low
``sc_clk``          in     1                    slow-control clock, 40.08 MHz
``sc_rst_n``        in     1                    slow-control reset, active low
``hit_valid``       in     1      ``clk``       hit word offered
``hit_ready``       out    1      ``clk``       hit word accepted, driven by a register
``hit_data``        in     48     ``clk``       hit word
``seed_valid``      out    1      ``clk``       seed word offered, driven by a register
``seed_ready``      in     1      ``clk``       seed word taken
``seed_data``       out    64     ``clk``       seed word, driven by a register
``raw_in_valid``    in     1      ``link_clk``  raw-cluster word valid
``raw_in_data``     in     128    ``link_clk``  raw-cluster word
``raw_out_valid``   out    1      ``link_clk``  raw-cluster word valid, two edges later
``raw_out_data``    out    128    ``link_clk``  raw-cluster word, two edges later
``sc_req``          in     1      ``sc_clk``    register request
``sc_write``        in     1      ``sc_clk``    1 for a write, 0 for a read
``sc_addr``         in     8      ``sc_clk``    register index
``sc_wdata``        in     32     ``sc_clk``    write data
``sc_ack``          out    1      ``sc_clk``    register acknowledge
``sc_rdata``        out    32     ``sc_clk``    read data
``scan_en``         in     1                    scan shift enable
``test_mode``       in     1                    bypasses the reset synchronizers, enables the
                                                clock gates' test input
``scan_in``         in     10                   scan chain inputs
``scan_out``        out    10                   scan chain outputs
==================  =====  =====  ============  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.


2 Hit input
===========

The hit word format and the slice are defined in the Seeder specification,
sections 2.1 and 3. Once ``hit_valid`` is raised, ``hit_valid`` and
``hit_data`` must stay unchanged until the word is accepted.

Every accepted word is either stored or dropped, and each increments exactly
one of ``HIT_COUNT`` and ``DROP_COUNT``. The order rules compare with the
previous in-order hit, which includes a hit dropped because its bank was
full, unless it is also out of order. After such a drop of a row k hit, a
later hit of a row below k is dropped too, so every stored hit belongs to a
row that the finder has not yet passed.

``hit_ready`` is low while ``rst_n`` or its synchronizer holds the core in
reset, while the finder lags the loader by the rules of the Seeder
specification, section 3, and from the acceptance of a word marked last
until the fitter of that slice has issued its last memory read. A slice of
32 rows of 32 hits, none over its slots, whose neighboring rows hold their
hits at like pads (the workload) is accepted in 1,024 consecutive cycles.
Where the hits of a neighboring row lie at other pads, ``hit_ready`` falls
for runs of cycles and the load takes longer (Seeder specification, section
4.2).

``hit_valid`` and ``hit_data`` go only into an input register. An accepted
word reaches the loader's head register one edge later at the earliest, and
the loader holds up to three accepted words (input, skid and head registers)
while it stalls. Apart from bit 47 of an accepted word, which closes the
port at the next edge, ``hit_ready`` ignores the offer of its cycle. It falls
whenever the input register could still hold a word in the next cycle,
counting an offer that may not come, so during a stall it can fall after a
cycle without an offer.


3 Seed output
=============

Seeds leave in start-list order within a slice, and every seed of a slice
leaves before the first seed of the next. Once ``seed_valid`` is high it
stays high, with ``seed_data`` unchanged, until the seed is taken.
``SEED_COUNT`` increments at each transfer. A slice without any chain of
``MIN_LENGTH`` hits produces no seed.

``seed_valid`` and ``seed_data`` come from an output register, backed by a
skid register and a four-entry seed buffer, so up to six seeds are held
while ``seed_ready`` is low. ``seed_ready`` only selects between register
values and reaches no other logic.


4 Pass-through
==============

A word sampled with ``raw_in_valid`` high at ``link_clk`` edge k is driven
on ``raw_out_data`` with ``raw_out_valid`` high after edge k+1, so the
receiver samples it at edge k+2. A word is never lost, repeated or
reordered, for bursts of any length and with gaps of any length. There is no
ready signal, so the path accepts one word at every edge. ``raw_out_data``
is defined only while ``raw_out_valid`` is high. The pass-through is
independent of ``rst_n`` and ``sc_rst_n``.


5 Register port handshake
=========================

The register port uses a four-phase handshake, every signal sampled at the
rising edge of ``sc_clk``:

#. The master raises ``sc_req`` with ``sc_write``, ``sc_addr`` and, for a
   write, ``sc_wdata`` valid.
#. The block performs the access and raises ``sc_ack``. For a read
   ``sc_rdata`` is valid from the same edge and is held while ``sc_ack`` is
   high.
#. The master lowers ``sc_req``.
#. The block lowers ``sc_ack``. The master starts a new request only after
   it has seen ``sc_ack`` low.

``sc_write``, ``sc_addr`` and ``sc_wdata`` must stay stable while ``sc_req``
is high. The ``sc_clk`` side copies them into hold registers when it issues
the request, and the ``clk`` side reads only those copies, qualified by the
synchronized request. The hold registers have no reset, so a reset of
either domain never changes a write that the ``clk`` side is performing.

The request takes two ``clk`` edges to cross, the access one ``clk`` cycle,
and the acknowledge two ``sc_clk`` edges and one register to return. By
design ``sc_ack`` rises four to five ``sc_clk`` cycles after ``sc_req``, and a
whole access with its return to idle takes about ten. The master must wait
for ``sc_ack`` and not count cycles.

The ``clk`` cycle in which the ``clk`` side performs an access is its access
cycle. Let s be the ``sc_clk`` edge at which the block takes the request,
which for a master that follows the steps above, with both domains out of
reset, is the first edge at which ``sc_req`` is sampled high. The access
cycle begins at the second ``clk`` edge after s (counting only edges
strictly after s) and ends at the third. A read returns every register's
value as left by the edge that begins the access cycle, so it sees each
change made at that edge or earlier and none made later. A write takes
effect at the edge that ends the access cycle.
The clocks are asynchronous, so in silicon the request's synchronizer may
miss the first ``clk`` edge after s, and the access cycle then comes one
``clk`` cycle later.


6 Registers
===========

The registers are 32 bits wide and live in the ``clk`` domain. ``sc_addr``
is the register index. The register map of release 1.1 is given below.
Section 11.1 gives the two rows that release 1.2 changes. Unused bits of a
register read 0.

=====  ===============  ======  ============  =======  ===================================================
Index  Name             Access  Reset         Bits     Content
=====  ===============  ======  ============  =======  ===================================================
0x00   ``ID``           RO      0x5EED0100    31:0     block identifier
0x01   ``PAD_WINDOW``   RW      8             7:0      pad window Wp
0x02   ``TIME_WINDOW``  RW      16            9:0      time window Wt
0x03   ``PASS_COUNT``   RW      4             2:0      evolution passes P, 1 to 4
0x04   ``MIN_LENGTH``   RW      4             5:0      minimum chain length of a seed, 4 to 32
0x05   ``STATUS``       RO      0             4:0      phase, slice in progress, bin data valid
0x06   ``BIN_ADDR``     RW      0             7:0      bin index address for a register read
0x07   ``BIN_DATA``     RO      0             15:0     bin index entry read at ``BIN_ADDR``
0x08   ``HIT_COUNT``    RO      0             31:0     hits stored
0x09   ``DROP_COUNT``   RO      0             31:0     hits accepted and dropped
0x0A   ``OVER_COUNT``   RO      0             31:0     center hits over their slots
0x0B   ``LINK_COUNT``   RO      0             31:0     links kept in the last pass of each slice
0x0C   ``SEED_COUNT``   RO      0             31:0     seeds taken at the output
0x0D   ``SLICE_COUNT``  RO      0             31:0     slices finished
=====  ===============  ======  ============  =======  ===================================================

Indices 0x0E to 0xFF read 0. Writes to read-only or unmapped indices are
ignored and acknowledged like any other write.

``PAD_WINDOW`` and ``TIME_WINDOW`` keep the low 8 and 10 bits of the written
value. ``PASS_COUNT`` and ``MIN_LENGTH`` compare the whole 32-bit written
value with their range and clamp it, as listed below.

===============  =========================  ===========
Register         Written value              Read back
===============  =========================  ===========
``PASS_COUNT``   0                          1
``PASS_COUNT``   1 to 4                     as written
``PASS_COUNT``   5 to 0xFFFFFFFF            4
``MIN_LENGTH``   0 to 3                     4
``MIN_LENGTH``   4 to 32                    as written
``MIN_LENGTH``   33 to 0xFFFFFFFF           32
===============  =========================  ===========

A slice uses the configuration (the two windows, the pass count and the
minimum length) sampled when its first hit is accepted. A register read
returns the written value at once, while a slice already begun keeps its
sampled values.

``STATUS`` has the following fields in release 1.1. Release 1.2 changes
bit 2 (section 11.1).

=====  ==============================================================================
Bits   Content
=====  ==============================================================================
1:0    phase of slice control: 0 load, 1 evolve, 2 sweep, 3 fit
2      reads 0
3      1 while a slice is between the acceptance of its first hit and its finish,
       rising at edge F+2 where F is the edge that accepts the slice's first hit
4      1 when ``BIN_DATA`` holds the entry at ``BIN_ADDR``
=====  ==============================================================================

A write to ``BIN_ADDR`` clears ``STATUS[4]`` and requests a read of that bin
index entry. The read is made in the first cycle in which the phase owner of
the bin index leaves its port idle. ``BIN_DATA`` then holds the entry and
``STATUS[4]`` is set. Between a slice's load and its sweep the bin index
holds the bin directory of the slice, and after the sweep the start list in
the entries from 0 to the number of tops less one. Software reads
``BIN_DATA`` after it has seen ``STATUS[4]`` set, and writes ``BIN_ADDR``
again only then, or when it has not written it since ``rst_n``.

The counters are 32 bits, wrap, and are cleared only by ``rst_n``. Their
increments are made as follows:

=================  ==================================================================
Counter            Increment
=================  ==================================================================
``HIT_COUNT``      one when the loader stores a hit, four edges after its acceptance, later
                   by the cycles that the loader stalls
``DROP_COUNT``     one when the loader drops a hit, four edges after its acceptance, later
                   by the cycles that the loader stalls
``OVER_COUNT``     one when the finder handles a center hit over its slots
``LINK_COUNT``     one for each link kept during the last pass of a slice
``SEED_COUNT``     one at each seed transfer
``SLICE_COUNT``    one when the last seed of a slice is taken, or when its fit ends
                   without a seed. Slices are counted in the order in which they were
                   loaded.
=================  ==================================================================

The counter values after a slice has finished depend only on the hit words,
the configuration and ``SLOTS``, never on timing.


7 Resets
========

7.1 Reset of each domain
------------------------

Each domain's reset is asserted asynchronously and released through a
two-flop reset synchronizer in its own clock. ``test_mode`` bypasses the
synchronizers. The handshake logic on each side of the register port is also
cleared by the other domain's reset, which is synchronized into its own
clock on assertion and release and applied as a synchronous clear. The
effect of each reset alone is given below.

================  =======================================================  ==================================================
Reset alone       Cleared                                                  Unaffected
================  =======================================================  ==================================================
``rst_n``         slice in progress and its seeds, all registers and       pass-through, ``sc_clk`` registers other than the
                  counters (reset values of section 6), ``hit_ready`` and  handshake
                  ``seed_valid`` low, register handshake cleared
``sc_rst_n``      register handshake on both sides, ``sc_ack`` low         seeding, registers and counters, pass-through
``link_rst_n``    pass-through valid bits, ``raw_out_valid`` low           seeding, register port
================  =======================================================  ==================================================

The memories are not cleared. Every entry that a slice reads is written by
that slice first, so no content survives a reset in the seeds. A
``BIN_DATA`` read of an entry that no slice has written since ``rst_n``
returns its old content, which is unknown after power-up.

7.2 Minimum reset lengths
-------------------------

A reset must be held low for the lengths given below, in functional mode.

================  ============================  ==============================================================
Reset             Minimum length                Reason
================  ============================  ==============================================================
``rst_n``         100 ns (4 ``sc_clk`` cycles)  the ``sc_clk`` side must sample it low at two successive edges
``sc_rst_n``      100 ns (4 ``sc_clk`` cycles)  the same length, which also spans 13 ``clk`` cycles for the
                                                ``clk`` side's synchronizer
``link_rst_n``    4 ``link_clk`` cycles         covers both pass-through stages and the reset synchronizer
================  ============================  ==============================================================

A pulse of four ``sc_clk`` periods spans four ``sc_clk`` edges. Even if the
first sample is lost to metastability, the synchronizer then sees the reset
at two edges and the synchronous clear acts at one edge at least. Inside the
``clk`` domain ``rst_n`` clears at once, so any length clears the core
itself.

7.3 Reset in the middle of a transfer
-------------------------------------

The outcome of each reset alone during a transfer is given below. A transfer
between clocks is a register access.

================  ==================  =====================================================================
Reset             Transfer            Outcome
================  ==================  =====================================================================
``rst_n``         hit words           Words accepted before the reset are lost. The first word accepted
                                      afterwards starts a new slice, whatever its row.
``rst_n``         seed words          Seeds not yet taken are lost and ``seed_valid`` falls at once.
``rst_n``         register access     A request not yet acknowledged is served after both domains are out
                                      of reset, on the reset register values. An acknowledged request is
                                      not served again. See the note below for an acknowledge already on
                                      its way.
``sc_rst_n``      register access     The access is abandoned and ``sc_ack`` falls. A write is done whole or
                                      not at all, so the register holds either its old value or the
                                      written one. A request still high after the reset is served again.
``link_rst_n``    pass-through words  Words inside the two stages are lost and ``raw_out_valid`` falls at
                                      once. Data bits are not cleared.
================  ==================  =====================================================================

Note that the ``sc_clk`` side sees ``rst_n`` through a two-flop
synchronizer. An acknowledge already in its synchronizer can therefore
still raise ``sc_ack`` at the first two ``sc_clk`` edges after ``rst_n``
falls. It belongs to an access done before the reset, and for a read
``sc_rdata`` holds the data read before the reset. From the third edge
``sc_ack`` is low until both domains are out of reset.

7.4 First access after a reset
------------------------------

An access may be offered in the first cycle after any reset ends. It is held
off, never lost, except on the pass-through, which has no ready. Let edge e
be the first edge of the domain's clock at which its reset is sampled high.

================  =====================================================================================
Reset             First access
================  =====================================================================================
``rst_n``         ``hit_ready`` stays low at least until edge e+2, so the first word is accepted at
                  edge e+3 at the earliest. A word offered earlier waits at the input.
``sc_rst_n``      ``sc_ack`` stays low until the ``sc_clk`` synchronizer has released (edge e+1) and the
                  ``clk`` side has released its synchronized clear. A request raised earlier is then
                  served once.
``link_rst_n``    Words sampled at edges e and e+1 are discarded. From edge e+2 every word passes.
================  =====================================================================================

After ``rst_n`` a register request is served in the same way once both sides
have released their synchronized clears.


8 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
given below, or it is stated that their order is free.

=======================================  ===========================================================================
Case                                     Outcome
=======================================  ===========================================================================
Register bin read against the loader's   Order free. ``BIN_DATA`` gets the entry's old or new content. The bin read
directory write of the same entry        waits for a cycle in which the loader leaves the bin index idle.
Register bin read against the sweep's    Order free, with the old or the new content, as above.
start-list write of the same entry
Register bin read against the fitter's   The fitter goes first and the bin read waits. Neither result changes.
start-list read
Configuration write during a slice       The register reads back the new value at once. A write acknowledged
                                         before a slice's first hit is accepted applies to that slice. A write
                                         requested after the first hit was accepted applies to the next slice.
                                         A write in flight while the first hit is accepted may apply to either.
Counter read while it counts             The 32 bits are taken in one ``clk`` cycle and never mix two counts.
                                         The value lies between the count when ``sc_req`` rose and the count
                                         when ``sc_ack`` rose.
Next slice while the fitter still        The next slice waits at the input (``hit_ready`` low) until the fitter
reads the hit banks                      has issued its last memory read. Its seeds follow every seed of the
                                         earlier slice.
``seed_ready`` held low                  ``seed_valid`` and ``seed_data`` hold. The seed buffer and the skid
                                         register fill, six seeds in all, and the fitter stops. The next slice
                                         is accepted only once the fitter has issued its last read, which may
                                         wait for ``seed_ready``. Nothing is lost, and the register port and
                                         pass-through keep working.
Write to ``BIN_ADDR`` before             Not allowed, except for the first write after ``rst_n``. Software waits
``STATUS[4]`` is set                     for ``STATUS[4]``.
Each reset alone during a transfer       As given in section 7.3.
=======================================  ===========================================================================


9 Scan and test mode
====================

With ``test_mode`` high the reset synchronizers pass the reset inputs
straight through and the clock gates are enabled by their test input. The
first-access edges of section 7.4 then do not apply, and a first transfer
can be taken at any edge at which the reset input is high. With
``test_mode`` high and ``scan_en`` low the block works as in functional
mode, except that every gated register is clocked on every edge. The
pass-through data stages then load on every ``link_clk`` edge, whatever
``raw_in_valid``, while ``raw_out_valid`` still follows ``raw_in_valid`` two
edges later. The register port, the seeding and the seeds are unchanged.
With ``scan_en`` high as well, every flop shifts. Chains 0 to 7 hold the
``clk`` flops, chain 8 the ``link_clk`` flops and chain 9 the ``sc_clk``
flops, each from ``scan_in[i]`` to ``scan_out[i]`` and shifted by its own
clock at up to 20 MHz. In the RTL the chain outputs are tied low, and the
flow stitches the chains. The chain lengths of a build stand in the flow's
chain file (``reports/scan_chains.txt``), one line a flop with its chain,
position, instance and clock.


10 Integration
==============

10.1 Supply
-----------

The block's supply pins are its TopMetal1 straps, 4.0 um wide, running
north-south over the core with ``VDD`` and ``VSS`` alternating 37.8 um
apart. The block draws nothing on TopMetal2. The block's static drop is
judged with the chip's TopMetal2 grid assumed to run east-west over the
block, with straps 10.0 um wide, ``VDD`` and ``VSS`` alternating 75.6 um
apart center to center (so each net repeats every 151.2 um) and the first
``VDD`` strap centered 37.8 um above the block's south edge. The 65.6 um
between neighbors meets the kit's TopMetal2 width and spacing, and the
5.0 um spacing of lines wider than 5 um that run side by side for over
50 um. A chip strap drops onto each block strap of its own net that it
crosses, through a via array over the whole 4.0 x 10.0 um crossing, which
gives 240 feed points on ``VDD`` and 217 on ``VSS`` (run r23). A coarser
chip grid must be judged again, and the chip's own drop adds to the
block's.

10.2 Views
----------

``make views`` writes the hand-off views of the final database into
``final/views`` of the build folder and loads each one back. The views,
how each is made and what each leaves out are described in the Seeder
integration notes, section 8.


11 Release 1.2
==============

11.1 Registers
--------------

Release 1.2 gives the block a new identifier and one more status bit,
``DROPPED``, which tells whether a finished slice dropped a hit. The rows of
the register map of section 6 that it changes are given below.

=====  ===============  ======  ============  =======  ===================================================
Index  Name             Access  Reset         Bits     Content
=====  ===============  ======  ============  =======  ===================================================
0x00   ``ID``           RO      0x5EED0101    31:0     block identifier
0x05   ``STATUS``       RO      0             4:0      phase, drop flag, slice in progress, bin data valid
=====  ===============  ======  ============  =======  ===================================================

In release 1.2 ``STATUS`` has the following fields. Only bit 2 differs from
release 1.1.

=====  ==============================================================================
Bits   Content
=====  ==============================================================================
1:0    phase of slice control: 0 load, 1 evolve, 2 sweep, 3 fit
2      ``DROPPED``: 1 when the slice last counted in ``SLICE_COUNT`` dropped at least
       one hit, 0 when it dropped none or when no slice has been counted since
       ``rst_n``
3      1 while a slice is between the acceptance of its first hit and its finish,
       rising at edge F+2 where F is the edge that accepts the slice's first hit
4      1 when ``BIN_DATA`` holds the entry at ``BIN_ADDR``
=====  ==============================================================================

The hits of a slice are the words accepted from its first word to its word
marked last, both included, and the slice dropped a hit when
``DROP_COUNT`` counted one of them. The first word of a slice is always
stored. A slice's ``DROPPED`` value therefore depends only on its hit
words, never on timing or the configuration.

11.2 When a read sees the flag
------------------------------

The next slice is loaded while the previous one is still fitted and sends
its seeds, so the flag travels with its slice through three registers: a
loading flag, a fitting flag and ``STATUS[2]`` itself. Only ``STATUS[2]``
can be read. The edges below are rising ``clk`` edges, and a read sees a
change according to its access cycle (section 5).

==================================================  ==============================================================
Event                                               Effect on the flags
==================================================  ==============================================================
A word of the slice is accepted at edge A and       The loading flag is set at the edge at which ``DROP_COUNT``
dropped                                             counts the word: edge A+4 when the loader does not stall,
                                                    later by the cycles that it stalls.
The slice's first word is accepted at edge F        The loading flag is cleared at edge F+2, unless a drop is
                                                    counted at the same edge (the set wins). No drop of a slice
                                                    is counted before F+5.
The slice's fit starts: ``STATUS[1:0]`` becomes 3   The fitting flag takes the loading flag at edge P+1. Every
at edge P                                           drop of the slice has been counted before P, and the next
                                                    slice's first word is accepted after P+1.
``SLICE_COUNT`` counts the slice at edge K          ``STATUS[2]`` takes the fitting flag at the same edge K.
==================================================  ==============================================================

For a slice with seeds, K is T+4, where T is the edge at which the slice's
last seed is transferred at the output (``SEED_COUNT`` counts that seed at
edge T+2). For a slice without seeds, K is the edge at which its fit ends,
which no port marks. Apart from ``rst_n``, ``STATUS[2]`` changes at no
other edge than K, at which ``SLICE_COUNT`` increments. A read whose access
cycle begins at edge K or later sees the new ``SLICE_COUNT`` and the new
``STATUS[2]``, and a read whose access cycle begins before K sees the old
values of both. A read taken right after the last seed's transfer may thus
still see the previous slice's count and flag.

``STATUS[3]`` falls at edge T+2, two edges before K, unless the next slice's
first hit was accepted at edge T or earlier, so a read whose access cycle
begins at T+2 or T+3 shows the slice as finished while ``STATUS[2]`` and
``SLICE_COUNT`` still hold the previous slice's values. Software must use
the read sequence of section 11.4, not ``STATUS[3]``, to decide which slice
``STATUS[2]`` belongs to.

The next slice's fit can start at edge K-1 at the earliest, so
``STATUS[1:0]`` may read 3 for the next slice in the cycle before
``SLICE_COUNT`` counts the slice before it. Its fitting flag is then loaded
at edge K, the edge at which ``STATUS[2]`` takes the earlier slice's
flag, and the two flags stay apart.

A flag set by the loading of slice N+1 does not show in ``STATUS[2]`` until
``SLICE_COUNT`` counts N+1. This holds for an out-of-order word of slice
N+1 dropped before slice N has finished: until N+1 is counted, ``STATUS[2]``
gives slice N's flag, or that of an earlier slice if N has not been counted
yet.

11.3 Resets
-----------

``rst_n`` clears the loading flag, the fitting flag and ``STATUS[2]`` at
once, with the other registers (section 7.1). ``STATUS[2]`` then reads 0
until the first slice after the reset is counted, and the drops of a slice
cut by the reset are lost with it. ``sc_rst_n`` and ``link_rst_n`` leave all
three flags unchanged: ``STATUS[2]`` keeps the flag of the slice last
counted, and a slice being loaded or fitted keeps its own.

The three flag registers are ``clk`` scan flops, each on one of chains 0 to
7. The chain file of a build gives their places (section 9).

11.4 Reading the flag of a slice
--------------------------------

Software reads the flag of a slice as follows:

#. Read ``SLICE_COUNT``, then ``STATUS``, then ``SLICE_COUNT`` again.
#. If the two counts differ, repeat step 1.
#. When both counts are c, ``STATUS[2]`` belongs to the slice that brought
   ``SLICE_COUNT`` to c, the c-th slice counted since ``rst_n``. For c = 0
   it reads 0.

``STATUS[2]`` and ``SLICE_COUNT`` change at the same edge, and the access
cycle of the ``STATUS`` read lies between those of the two ``SLICE_COUNT``
reads, so equal counts mean that no slice was counted in between. A
``STATUS`` read alone may belong to either of two slices. The sequence
assumes that no ``rst_n`` falls within it.
