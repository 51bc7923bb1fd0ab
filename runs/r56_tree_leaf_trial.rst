============================================================
r56 Clock-tree leaves of a smaller buffer, trial to the tree
============================================================

1. Run
======

Release 1.3 resizes the tree builder's leaves and dummy loads by ECO
(Seeder specification, section 16.4). Run r56 tried the same in the tree
stage of a new layout. Three scratch clones ran ``make cts NUM_THREADS=4``
on release 1.2's RTL: the flow as it is (A), the tree builder given
``-sink_clustering_buffer sg13g2_buf_8`` (B1), and B1 with
``-dont_use_dummy_load`` as well (B2). B1 and B2 started from A's
placement. Power is ``report_power`` on ``6_1_cts`` at the typical corner
with placement parasitics and the tool's default activity, which runs
every gated clock, so it overstates the clock group against the sign-off's
workload activity and serves only to compare the three.

2. Figures
==========

=================================  ==============  ==============  ==============
Figure                             A               B1              B2
=================================  ==============  ==============  ==============
Tree drivers                       1,440 buf_16    470 buf_16,     470 buf_16,
                                                   970 buf_8       970 buf_8
Clock group, default activity      47.6 mW         35.6 mW         32.5 mW
``clk`` setup after tree repair    -0.093 ns       -0.071 ns       -0.076 ns
Hold buffers of tree repair        529             561             557
Worst clock sink slew, slow        0.652 ns        --              0.535 ns
=================================  ==============  ==============  ==============

The worst sink slew is an estimate on placement parasitics at
``clkbuf_sram_5/A`` in both, before the routed repair.

3. Outcome
==========

B2 cuts the estimated clock power by a third with no loss of slack at the
tree, but it changes release 1.1's flow, whose scripts stay as they are so
that ``make`` rebuilds its database, and releases 1.2 and 1.3 are ECOs on
that database. It was not taken. A clone of B2 taken on to routing stopped
in the trunk route with ``DRT-0218 Guide is not connected to design`` on
a trunk that the global route had taken through Metal2 and Metal3 at a
detour buffer, With those guides lifted to the trunk layer of their
direction in a scratch copy of ``flow/trunk_route.tcl``, the trunk route
ended with 360 trunk nets, 0 violations and 0 antenna violations, and the
run was stopped in its first detailed-route iteration. A new layout with
these leaves needs that change too.
