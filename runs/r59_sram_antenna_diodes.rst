======================================
r59 Antenna diodes at the SRAM pins
======================================

1. Cause
========

The kit's antenna deck, changed to count a diode or a driver only from the
metal layer that joins it to the gate, finds three SRAM address nets over
the ratio limit of 200 on the GDS of commit 14b18c7, in each release. The
project's own antenna check runs that deck. On release 1.1 of commit
14b18c7, rebuilt at three threads in run r59a, it reads:

::

    FAIL   Ant.b Metal3    ratio    252.7 against 200, gate at (477.45, 1081.52) inside u_hit_bank_0.u_macro
    FAIL   Ant.b Metal3    ratio    234.3 against 200, gate at (657.45, 89.14) inside u_hit_bank_3.u_macro
    FAIL   Ant.b Metal3    ratio    223.4 against 200, gate at (669.18, 99.35) inside u_hit_bank_3.u_macro
    check-antennas: 14 gates over the limit, 6 failing, ratios up to 220 standing

The failing gates lie inside the SRAMs, behind ``A_ADDR[7]`` of hit bank 0
and ``A_ADDR[6]`` and ``A_ADDR[0]`` of hit bank 3. The router's antenna
repair and the sign-off's antenna check read the macro's abstract, which
holds neither the macro's wire nor its gates, so both passed these nets.
The SRAM LEF gives the macro's own wire up to 82 of the 200 at
``A_ADDR[7]`` of the two-port macro.

2. Fix
======

* The global route stage places an ``sg13g2_antennanp`` diode before
  routing at each SRAM input that a cell drives, in the first row past
  the halo in front of the pin, and one beside each cell input that an
  SRAM output drives, then legalizes and connects the supplies. The run
  log reads ``SRAM diodes: 732 placed, 1414 tie-held inputs left to their
  ties``.
* With the diodes in place, the router stopped with DRT-0229 on
  ``clknet_1_1_1_clk_regs``, whose global route kept a 273 um Metal4 guide
  joined only through Metal2 and Metal3. The trunk route now lifts such
  lower stretches of a trunk to Metal4 and Metal5 before it removes the
  lower guides (``trunk route: 10 lower stretches of trunks lifted to
  Metal4 and Metal5``).
* Own checks ``check-antennas`` and ``check-antennas-case`` run the deck on
  each release's GDS and on a three-gate case, whose 250 gate without a
  diode must fail alone. Both are in every release's own checks.
* Release 1.3's frozen check names the fanout buffers of load repair
  among the repair steps' data buffers. Buffer removal took 7 of them on
  the new layout.
* Release 1.3's sizing-up step takes the endpoints within 0.010 ns over
  the setup target too. Without the guard it left ``row_count[22]`` just
  over +0.100 ns by its own extraction, and the sign-off read +0.09995 ns.

3. Runs
=======

Run r59 is ``make signoff NUM_THREADS=12`` at commit cb0d55b on a new
machine's empty build folder, in which earlier makes of the same sources
had built the stages up to the global route. Their stamps matched, and r59
built everything from the trunk route on. Release 1.3's sign-off was cut
off by the end of the session. Run r59b ran release 1.3's sign-off again at
commit aa3cfcf, with the frozen check's new entry, on r59's layout. Run
r59c, at commit 2a1c90a, ran release 1.3's undo and sizing-up stage again
on r59's route (``make eco2-gds NUM_THREADS=12``), then the sign-off beside
the own checks and views, and the sign-off again with the pending row.

==============================================  ==============
Steps                                           Wall time
==============================================  ==============
release 1.1, trunk route to GDS (r59)           03:04 to 04:38
release 1.1 sign-off, own checks and views      04:38 to 06:01
release 1.2, ECO and GDS                        04:38 to 05:08
release 1.2 sign-off, own checks and views      05:08 to 06:31
release 1.3, recovery steps to GDS              05:08 to 07:44
release 1.3 sign-off (r59b)                     14:35 to 14:47
release 1.3 undo, sizing up, GDS (r59c)         14:57 to 15:54
release 1.3 sign-off beside own checks, views   15:54 to 16:37
==============================================  ==============

Release 1.3's steps ran beside run r59a at three threads until 07:28.

4. Results
==========

The verdicts are:

::

    SIGNOFF PASS seeder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN seeder-eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    own-checks seeder: 0 steps failed
    own-checks seeder-eco1: 0 steps failed
    own-checks seeder-eco2: 0 steps failed

Run r59b read ``FAIL goals`` with ``placed_cells: 56066 (at most 56000)``
and ``setup_slack_func_slow_1p08V_125C_ns: 0.099948 (at least 0.1)``.
Run r59c sizes up three cells and reads +0.1052 ns. The placed cells stay
at 56,066 and stand in the pending list. The antenna check reads the same
in each release:

::

    stands Ant.b Metal3    ratio    201.7 against 200, gate at (469.17, 857.26) outside the SRAMs
    stands Ant.b Metal3    ratio    201.7 against 200, gate at (469.17, 855.30) outside the SRAMs
    check-antennas: 2 gates over the limit, 0 failing, ratios up to 220 standing

Both entries are the input of hold delay cell ``hold28989`` on
``hb_wdata[105]``. The figures before and after are given below. Those
before are run r57's, but for the antenna check, which is run r59a's on
release 1.1 without diodes.

=========================================  ===================  ===================
Figure                                     Before               After (r59, r59c)
=========================================  ===================  ===================
antenna check, worst ratio, release 1.1    252.7, fails         201.7, passes
antenna check, releases 1.2 and 1.3        not run              201.7, passes
SRAM diodes                                0                    732
placed cells, release 1.2                  62,127               62,847
placed cells, release 1.3                  55,360               56,066 (open)
power, release 1.3                         46.99 mW             46.99 mW
standard-cell area, release 1.3            934,207 um2          938,397 um2
setup, slow corner, release 1.2 / 1.3      +0.108 / +0.123 ns   +0.126 / +0.105 ns
hold, fast corner, release 1.2 / 1.3       +0.040 / +0.044 ns   +0.027 / +0.033 ns
cells removed, release 1.3                 6,874                6,886
cells resized, release 1.3                 1,506                1,497
ECO diodes, release 1.3                    107                  105
=========================================  ===================  ===================

5. Open and unchecked
=====================

* 23 ``A_BM`` pins of the link banks, on 12 nets, have no diode on their
  own net. The global route's repair buffered these nets for slew and
  fanout after the diodes were placed, and the diodes stayed on the
  buffers' input side. The antenna check passes them in each release. A
  new route can move their ratios.
* The input diodes stand 34 um from their pins on average and 84 um at
  most, along x and y, and the register diodes 10 um and 56 um (release
  1.1).
* The 1,414 tie-held SRAM inputs have no diode of their own.
* Release 1.3 places 56,066 cells against its target of 56,000.
* The deck was run on no layout without diodes of releases 1.2 or 1.3,
  and run r59a's release 1.1 was built at three threads, not at run r57's
  twelve.
* After the global route, release 1.1 stood at -0.143 ns of setup, against
  -0.009 ns in run r59a. The ECO round closed it to +0.125 ns.
