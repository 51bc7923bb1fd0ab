==============================================================
r48 make signoff of three releases from an empty build folder
==============================================================

1. Run
======

Run r48 is ``make signoff NUM_THREADS=14`` on a clean clone of commit
78abd72 with an empty build folder. Make built release 1.1 from
synthesis to GDS, release 1.2's ECO on release 1.1's final database, and
release 1.3's recovery steps, first route, three undo rounds, sizing-up
step and GDS on release 1.2's final database. The sign-off, own checks
and views of releases 1.1 and 1.2 ran in the background beside the next
release's build, and release 1.3's sign-off beside its own checks and
views. Nothing else ran on the machine.

The wall times are given below.

==============================================  ==============
Steps of run r48                                Wall time
==============================================  ==============
release 1.1, synthesis to GDS                   09:55 to 11:36
(detailed route                                 10:21 to 11:15)
release 1.1 sign-off, in the background         11:36 to 12:03
release 1.1 own checks and views                12:03 to 12:38
release 1.2, ECO and GDS                        11:36 to 12:04
release 1.2 sign-off, in the background         12:04 to 12:28
release 1.2 own checks and views                12:28 to 13:07
step 1, ties, and its timing in both modes      12:04 to 12:09
step 2, buffers, checks and timing              12:09 to 12:28
step 3, downsizing, checks and timing           12:28 to 12:44
first route, fill, extraction                   12:44 to 13:22
undo round 1 and its route                      13:22 to 13:55
undo rounds 2 and 3 with their routes           13:55 to 14:14
sizing up and its route                         14:14 to 14:25
GDS                                             14:25 to 14:25
sign-off beside own checks and views            14:25 to 14:57
==============================================  ==============

The whole run took 5 h 02 min, against the estimate of 5 h 10 min in run
record r47.

2. Results
==========

The verdict lines of the run are:

::

    SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN seeder-eco2 (not signed off): 29 passed; open: goals; not applicable: lock,
      rebuilt, levels, faults
    own-checks seeder: 0 steps failed
    own-checks seeder-eco1: 0 steps failed
    own-checks seeder-eco2: 0 steps failed
    signoff: 0 steps failed

make exited with 0, since an open sign-off exits with 0. The clone has no
lock to compare, so the lock check is not applicable in all three. The
one open item of release 1.3 is the power goal on the pending list,
48.443 mW against 47.3 mW. Each release's views loaded back 21 of 21.

The sign-off figures of each release equal those of the earlier builds
in full: the ``figures`` line of each sign-off log is equal to the line
of run r45 (releases 1.1 and 1.2) and of run r47 (release 1.3). Release
1.3 reads:

::

    cell_area_um2=9.4123e+05 wire_length_um=3.9571e+06 power_mw=48.443
    setup_slack_ns=0.10882 hold_slack_ns=0.035162 timed_endpoints=37254

The undo rounds put back 344, 53 and 4 changes (272 and 72, 39 and 14, 1
and 3 removals and resizes), and the sizing-up step took the same six
cells as run r46, with the same list of swaps.

Release 1.3 is therefore built by one ``make signoff`` from a clean
checkout, and is not signed off because of power alone.
