==========================================================
r40 Clean build of releases 1.1 and 1.2
==========================================================

1. Run
======

Run r40 is one ``make signoff`` at fourteen threads from a clean checkout
of commit ec69f09 into an empty build folder. It builds and signs off
release 1.1, then makes release 1.2 by the ECO on release 1.1's final
database and signs it off. Its steps took the wall times below.

==============================================  ==============
Steps                                           Wall time
==============================================  ==============
release 1.1, synthesis to global route          12:26 to 12:54
release 1.1, trunk route and detailed route     12:54 to 13:48
release 1.1, ECO round, final database, GDS     13:48 to 14:08
release 1.1, sign-off command                   14:08 to 14:28
release 1.1, own checks and views               14:28 to 14:57
release 1.2, copy, synthesis, ECO, GDS          14:57 to 15:13
release 1.2, sign-off command                   15:13 to 15:30
release 1.2, own checks and views               15:31 to 15:57
==============================================  ==============

The two sign-offs and the end of the run read:

::

    SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    eco1-signoff: 0 steps failed
    signoff: 0 steps failed

2. Results
==========

Release 1.1 repeats run r38. Its detailed route went from 20,235 violations
to 0, as in r38, and its sign-off figures equal the recorded ones: setup
+0.108 ns at the slow corner, hold +0.047 ns (func) and +0.040 ns (shift),
48.62 mW and 0.093% of drop on VDD.

Release 1.2 repeats run r39. Its DEF equals r39's, made at eight threads,
and so do its counts: 171 cells added, 24 removed, no start cell moved,
256 nets with changed pins and 374 rerouted in the sign-off's count. The
router went 668, 296, 282 and 0, and its antenna round 79, 3, 3 and 0. Its
sign-off gives setup +0.108 ns, hold +0.047 ns (func) and +0.040 ns
(shift), 48.77 mW and 0.092% of drop, and the record check finds every
figure within 2% of the record of run r39. Every own check passed on both
databases, and both sets of views loaded back (21 of 21 each).

3. Not run
==========

The lock check is not applicable in a checkout that stands alone. The
kit's extra DRC rules were not run on either release, since the block has
over 10,000 cells. ``signoff run --release`` was not repeated on r40's
databases, and rests on run r39c for release 1.2 and run r38c for release
1.1.
