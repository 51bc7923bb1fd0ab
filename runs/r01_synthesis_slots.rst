======================================
r01 First synthesis and the slot count
======================================

1. Run
======

The RTL of commit 1b01931 was synthesized with ``make synth`` at the
default ``SLOTS=4``, and the same sources at 3 and 5 under their own build
names (``make synth NAME=seeder-slots3 SLOTS=3``). Mapping is to the slow
corner with the delay-oriented ABC script. Buffers and ties are counted
apart from the logic cells, as in ``build/NAME/1_synth.cells.txt``.

2. Result
=========

The counts of the three runs are given below. Area is Yosys's figure,
with the ABC buffers still in.

=====  ===========  ===========  =======  ==========
SLOTS  Logic cells  Flip-flops   Buffers  Area (um2)
=====  ===========  ===========  =======  ==========
3      31,111       5,506        9,178    566,967
4      34,409       5,820        10,107   614,282
5      38,148       6,271        11,248   676,341
=====  ===========  ===========  =======  ==========

The planned size is about 32,000 cells, and ``SLOTS=3`` comes nearest
(889 under, against 2,409 over at 4). The RTL default was then set to 3,
and the Makefile's ``SLOTS`` follows it.

Yosys warns of several drivers on the loop variables ``r`` in
``link_evolution`` and ``i`` in ``chain_fitter``, each shared by a
combinational and a clocked process. The mapped netlist passes
``check -assert``, but the RTL owners should give each process its own
loop variable.
