==============================================================
r47 make signoff of three releases on run r45's clean build
==============================================================

1. Run
======

Run r47 is ``make signoff`` at 14 threads on a clone of commit e1cabd8,
whose build folder is run r45's: run r45 had made releases 1.1 and 1.2 by
``make signoff`` from a clean clone of commit 2944d2c in an empty build
folder, and had been stopped in release 1.3's first step. The stamps of
every stage of releases 1.1 and 1.2 matched, so make built no stage of
theirs again and ran their sign-offs, own checks and views. Release 1.3
was built by make from release 1.2's final database: the three recovery
steps, the first route, the three undo rounds, the sizing-up step, the
GDS, and then its sign-off beside its own checks and views. It is the
first run of ``make signoff`` with each release's sign-off in the
background beside the next release's ECO.

The run is not a build from a clean checkout: releases 1.1 and 1.2 come
from run r45's build at another commit, held by the content of their
stages' inputs.

==============================================  ==============
Steps of run r47                                Wall time
==============================================  ==============
releases 1.1 and 1.2, stamps matched            06:30 to 06:31
sign-offs of releases 1.1 and 1.2, own checks   06:31 to 07:27
and views, in the background
step 1, ties, and its timing in both modes      06:31 to 06:39
step 2, buffers, checks and timing              06:39 to 06:59
step 3, downsizing, checks and timing           06:59 to 07:12
first route, fill, extraction                   07:12 to 07:42
undo round 1 and its route                      07:42 to 08:11
undo rounds 2 and 3 with their routes           08:11 to 08:30
sizing up and its route                         08:30 to 08:39
GDS                                             08:39 to 08:39
sign-off beside own checks and views            08:39 to 09:13
==============================================  ==============

The steps ran beside the sign-offs of releases 1.1 and 1.2 and, from
06:33 to 06:51, beside ``bash .ci/run`` on another clone, and took 41
minutes against run r44's 31 at eight threads alone.

2. Results
==========

Release 1.3's steps and first route equal run r44's, step by step in the
timing record and in the first route's counts (93 diodes, 7,172 cells
removed and 1,338 resized before the undo, 6,397 nets routed, 1,027 moved
by the router), and its undo rounds and sizing up equal run r46's to the
count (rounds put back 344, 53 and 4 changes, removed 0, 2 and 1 diodes,
and the sizing-up step took the same six cells). The final database
holds 100 added diodes, 6,860 removed and 1,247 resized cells, as r46's.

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
48.443 mW against 47.3 mW. The sign-off figures of releases 1.1 and 1.2
equal run r40's as recorded, and release 1.3's equal run r46's: power
48.443 mW, cell area 941,227 um2, setup +0.10882 ns, hold +0.035162 ns,
37,254 timed endpoints. Each release's views loaded back 21 of 21.

Not run: ``make signoff`` from an empty build folder with release 1.3 in
it; its wall time is estimated in section 3.

3. Wall time of a clean run
===========================

Run r45 built release 1.1 to GDS in 1 h 52 min and release 1.2's ECO and
GDS in 37 min at 14 threads. Run r47 built release 1.3 in 2 h 08 min and
signed it off beside its own checks in 34 min, for 2 h 42 min in all
(06:31 to 09:13). With the sign-offs
of releases 1.1 and 1.2 in the background, one ``make signoff`` from a
clean checkout is therefore estimated at about 5 h 10 min at 14 threads
(1 h 52 min, 37 min and 2 h 42 min), which was not measured.
