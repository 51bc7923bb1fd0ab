==========================================================
r39 Release 1.2 drop flag, functional ECO on release 1.1
==========================================================

1. Runs
=======

Run r39 is the first run of the release 1.2 ECO (Seeder specification,
section 15) on release 1.1's final database, the build of run r38, which
every release 1.1 stage of this commit reports unchanged. It was made in
parts while the ECO script was written, and its parts are listed below.

======  ==========  ========  ====================================================
Run     Commit      Threads   What ran
======  ==========  ========  ====================================================
r39     d87d7c5     8         ``make eco1`` on run r38's final database, then the
                              GDS, ``signoff run signoff/seeder-eco1.toml``, the
                              own checks and ``make views`` for the ECO's name
r39b    ec69f09     8         ``make eco1`` again into a folder of its own with
                              the script as fixed in section 4; its DEF, chain
                              report and change counts equal those of r39, and
                              its stamp now stands for r39's database
r39c    ec69f09     default   ``signoff run signoff/seeder-eco1.toml`` with
                              ``--record`` on r39's database, then with
                              ``--release``
======  ==========  ========  ====================================================

The ECO stage took about 45 minutes in run r39b, beside other runs, and
the sign-off command 25 minutes on the ECO's database.

2. What the ECO changed
=======================

The patched RTL, synthesized by the frozen script, has 7,247 registers,
three more than release 1.1, and 42,892 logic cells against 42,571. The
other 321 cells come from ABC, which restructures logic far from the change
when the netlist changes, so only the cones of the changed registers are
taken from the ECO's netlist:

::

    cones: 5 targets (3 new), 164 cone cells, 45 boundary nets
    eco1: the changed registers' cones in release 1.1 hold 94 cells
    eco1: 167 cells added, 24 swept

The five targets are ``u_reg_port.rdata_hold[0]`` and ``[2]``, the read
data of ``ID`` bit 0 and ``STATUS`` bit 2, and the three flag registers.
Every boundary net is a register output of release 1.1. The flags joined
the clk chains and the nets below.

=================  =====  ==============  ================  ===============================
Register           Chain  After position  More scan wire    Clock leaf
=================  =====  ==============  ================  ===============================
``drop_loading``   0      695             0.0 um            ``clknet_4_12__leaf_clk_regs_register_35``
``drop_fitting``   2      725             16.8 um           ``clknet_4_12__leaf_clk_regs_register_34``
``drop_shown``     3      854             32.6 um           ``clknet_leaf_54_clk_regs``
=================  =====  ==============  ================  ===============================

The clk chains then hold 863, 862, 863, 863, 863, 863, 863 and 863 flops.
Repair of the 252 changed nets found 3 slew violations and added two
buffers and resized two new cells; hold repair added one buffer in the
functional mode and one in the shift mode. The router cleared 256 of
62,177 signal nets (0.41%) and went 668, 296, 282, 0 in four iterations.
One antenna round (2 nets) routed clean.

=====================================  ========  ===========
Figure                                 r39       Goal
=====================================  ========  ===========
cells added                            171
cells removed (swept)                  24        at most 94
start cells moved or resized           0         0
nets with changed pins                 256
nets rerouted (sign-off)               374       at most 620
=====================================  ========  ===========

The sign-off's ``nets_rerouted`` counts the 256 changed nets and those that
the router moved beside them. Run r39b adds the moved nets to the change
report, by the length and count of each wire's data, and finds at least 84;
a net routed again to the same length and count is not seen there, which is
why the sign-off's count is larger.

3. Before and after
===================

The sign-off figures of release 1.1 (run r38b) and of the ECO (run r39) are
given below.

Slacks are in ns, from the sign-off's slack check.

======  ==============  ==============  ============  ============
Mode    Corner          Check           Release 1.1   Release 1.2
======  ==============  ==============  ============  ============
func    slow, derated   setup           +0.108        +0.108
func    typical         setup           +1.545        +1.545
func    fast            setup           +2.093        +2.093
shift   slow, derated   setup           +35.016       +35.014
shift   typical         setup           +37.023       +37.022
shift   fast            setup           +37.908       +37.907
func    slow            hold            +0.119        +0.119
func    typical         hold            +0.109        +0.108
func    fast            hold            +0.047        +0.047
shift   slow            hold, removal   +0.102        +0.102
shift   typical         hold, removal   +0.098        +0.098
shift   fast            hold, removal   +0.040        +0.040
======  ==============  ==============  ============  ============

The other figures are given below.

==========================================  ============  ============
Figure                                      Release 1.1   Release 1.2
==========================================  ============  ============
evolution loop, arrival at the slow corner  8.492 ns      8.493 ns
clock tree pin, worst slew                  0.244 ns      0.244 ns
power on the workload                       48.62 mW      48.77 mW
IR drop, VDD                                0.093%        0.092%
placed cells, fill aside                    61,976        62,127
==========================================  ============  ============

The worst setup path is still release 1.1's evolution loop, from
``lb_rd_data[8]`` to ``u_link_evolution.queue_length[44]``, with 8.600 ns
required. None of the changed nets lies on it.

The sign-off of the ECO ended:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 24 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        6 of 6 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for seeder-eco1
    SIGNOFF FAIL seeder-eco1 (not signed off): 30 passed; failed: record

The record rows of seeder-eco1 were then written with ``--record``, which
ended ``SIGNOFF PASS seeder-eco1: 30 passed``, and a run with ``--release``
on the same database, the patches of commit ec69f09 and the record of
commit dee7598 ended as below (run r39c).

::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS seeder-eco1: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on the ECO's database: the floorplan check (793 checks),
outline (62,127 placed cells), scan shift (10 chains), four-state reset (4
outputs), clock transitions (0.244 ns worst), trunks (368 trunk nets, one
pin stub of 3.76 um), TopMetal2 and the derated timing report.

4. Failures on the way
======================

The first ECO stopped in ``repair_design`` with RSZ-3006: the script held
every start cell with dont_touch, and a held load pin stops a buffer in
front of it. Only unchanged nets are held now, and a start cell that repair
resizes is put back (none was).

The second wrote its database as ``SIGNOFF_CORNER.odb``. The shift SDC,
read over the functional one for the shift hold repair, sources a file that
sets the global ``name``, which the script used for its output. The variable
is now ``eco_name``. The files of r39 were renamed by hand, so the stage
stamp of r39 is not valid, and run r39b repeats the stage.

The GDS stream of the ECO's name found no top cell: the stream took the
design name from the make variable ``NAME`` (``seeder-eco1``), while the
block is ``seeder``. The GDS, the TopMetal2 check and the views now take the
top module's name, which is the same in release 1.1.

The floorplan check, which had run only on the placed database, crashed on
the routed ECO's database reading wire shapes, and once fixed it traced
only 198 of 7,247 flops, since hold repair puts delay cells
(``sg13g2_dlygate4sd3_1``, 678 scan inputs) in the scan paths. It now reads
routed wires path by path and traces through the delay cells. Both changes
were seen to fail on a scratch copy of the ECO's database with one scan
input cut and one TopMetal2 wire added (chain 5 traced 665 flops, one
TopMetal2 shape).

5. Not checked
==============

The bench of run r39's sign-off ran with the testbench patch as it stood
during its writing. The final patch of commit 86ba159 passed the bench,
coverage and mutant checks on its own runs, and the clean build repeats
them all.
