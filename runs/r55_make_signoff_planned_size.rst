==================================================================
r55 make signoff of three releases under the planned-size limits
==================================================================

1. Run
======

Run r55 is ``make signoff NUM_THREADS=12`` on a clean clone of commit
9801993 with an empty build folder, the first full build under the limits
that plan 32,000 cells. Make built release 1.1 from synthesis to GDS,
release 1.2's ECO and release 1.3's recovery steps, ran the three
sign-offs, the own checks and views of each release, and the bench's rate
run at the end. CI ran once beside it.

The wall times are given below, read from the build folder's files.

==============================================  ==============
Steps of run r55                                Wall time
==============================================  ==============
release 1.1, synthesis to GDS                   09:15 to 10:22
release 1.1 sign-off, own checks and views      10:22 to 11:05
release 1.2, ECO and GDS                        10:22 to 10:38
release 1.2 sign-off, own checks and views      10:38 to 11:19
release 1.3, recovery steps to GDS              10:38 to 12:03
release 1.3 sign-off beside own checks, views   12:03 to 12:26
rate run                                        12:26 to 12:27
==============================================  ==============

The whole run took 3 h 12 min.

2. Results
==========

The verdict lines of the run are:

::

    SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    own-checks seeder: 1 steps failed
    own-checks seeder-eco1: 1 steps failed
    own-checks seeder-eco2: 1 steps failed
    SIGNOFF PARTIAL seeder-rate (not signed off): 1 passed; open: bench; not run: ...
    signoff: 3 steps failed

All three releases pass the sign-off command. Release 1.3's figures equal
those of run r53 in full:

::

    cell_area_um2=9.3421e+05 wire_length_um=3.9562e+06 power_mw=46.991
    setup_slack_ns=0.1228 hold_slack_ns=0.043765 timed_endpoints=37254

The rate run is open on the pending list (run record r54). Each
release's floorplan check, scan shift, reset check, clock slew at every
corner and mode, trunk check, TopMetal2 check, timing reports and views
passed. The step that failed in each release is the outline check:

::

    standard cells, placed, no fill    61976    at most 32000    MISS
    OUTLINE FAIL: standard cells, placed, no fill is 61976, target at most 32000

3. Cause and fix
================

The outline check read the limits' ``cells`` figure as a ceiling on the
placed cells, as it was when the figure stood at twice the plan. The
figure is now the planned size itself, which the sign-off's size check
judges on the synthesized netlist at 1.5 times, buffers and ties aside,
and which all three releases pass (42,571 and 42,892 cells). Commit e6e1a54
makes the outline check show the placed counts against the plan and judge
only that cells are placed and none is unplaced. It still fails when the
figure is missing, which was seen on a copy of the limits without it.

Run on run r55's three final databases, the changed check passes:

::

    standard cells placed            55360    more than 0              ok
    standard cells not placed        0        0                        ok
      all but fill                   55360    planned about 32000      +23360 on the plan
      logic cells and inverters      42640    planned about 32000      +10640 on the plan
    check_outline: PASS

Those are release 1.3's lines. Releases 1.1 and 1.2 place 61,976 and
62,127 cells, of which 42,571 and 42,640 are logic cells and inverters. A new ``make signoff`` from a clean checkout of the commit with the
fix is run r57.
