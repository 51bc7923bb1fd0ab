==========================================================
r45 Clean build of releases 1.1 and 1.2
==========================================================

1. Run
======

Run r45 is ``make signoff`` at fourteen threads on a clean clone of
commit 2944d2c, with ``build/`` linked to an empty folder, the first run
of the sign-off target that runs each release's own checks and views in
the background beside the next ECO. Releases 1.1 and 1.2 ran to the end.
Release 1.3 was stopped in its step 1 at 02:34, because the step scripts
of 2944d2c stop in the undo after routing (run records r43 and r44), so
the run ended with two failed steps, release 1.3's build and its own
checks.

==============================================  ==============
Steps                                           Wall time
==============================================  ==============
release 1.1, synthesis to global route          22:46 to 23:09
release 1.1, detailed route                     23:09 to 00:18
release 1.1, ECO round, final database, GDS     00:18 to 00:38
release 1.1, sign-off command                   00:38 to 00:56
release 1.1, own checks and views, beside       00:56 to 01:51
release 1.2, synthesis, ECO, GDS                00:56 to 01:33
release 1.2, sign-off command                   01:33 to 02:05
release 1.2, own checks and views, beside       02:05 to 02:34
release 1.3, step 1 until stopped               02:05 to 02:34
==============================================  ==============

2. Result
=========

::

    SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    own-checks seeder: 0 steps failed
    own-checks seeder-eco1: 0 steps failed

Both sets of views were present and loaded back (21 of 21 each). The
figures of both sign-offs equal run r40's, which ran at the same thread
count, to the last digit: setup +0.108254 and +0.107534 ns, hold
+0.039823 and +0.039938 ns, power 48.6173 and 48.7697 mW, cell area
1,006,449 and 1,007,720 um2. Releases 1.1 and 1.2 therefore rebuild
exactly from the current checkout, and the signed-off release 1.2
database that release 1.3 starts from is reproduced.

Release 1.3 was not built in this run, so no ``make signoff`` of all three
releases has run yet. From the wall times above and those of run r44,
the three releases take about five and a half hours at fourteen threads.
