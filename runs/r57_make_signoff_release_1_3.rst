==========================================================
r57 make signoff of three releases with the outline fix
==========================================================

1. Run
======

Run r57 is ``make signoff NUM_THREADS=12`` on a clean clone of commit
e6e1a54 with an empty build folder. The commit differs from run r55's
only in the outline check, which now shows the placed cells against the
planned size (run record r55). Nothing else ran on the machine.

The wall times are given below, read from the build folder's files.

==============================================  ==============
Steps of run r57                                Wall time
==============================================  ==============
release 1.1, synthesis to GDS                   15:02 to 15:59
release 1.1 sign-off, own checks and views      15:59 to 16:31
release 1.2, ECO and GDS                        15:59 to 16:10
release 1.2 sign-off, own checks and views      16:10 to 16:43
release 1.3, recovery steps to GDS              16:10 to 17:23
release 1.3 sign-off beside own checks, views   17:23 to 17:44
rate run                                        17:44 to 17:44
==============================================  ==============

The whole run took 2 h 42 min, against 3 h 12 min for run r55, which
had CI beside it.

2. Results
==========

The verdict lines of the run are:

::

    SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    own-checks seeder: 0 steps failed
    own-checks seeder-eco1: 0 steps failed
    own-checks seeder-eco2: 0 steps failed
    SIGNOFF PARTIAL seeder-rate (not signed off): 1 passed; open: bench; not run: ...
    signoff: 0 steps failed

make exited with 0. The clone has no lock to compare, so the lock check
is not applicable. Release 1.3's size check passes 2 of 2 items and its
goals 10 of 10. Each release's views loaded back 21 of 21.

The ``figures`` line of each release equals that of run r55, and release
1.3's equals run r53's:

::

    cell_area_um2=9.3421e+05 wire_length_um=3.9562e+06 power_mw=46.991
    setup_slack_ns=0.1228 hold_slack_ns=0.043765 timed_endpoints=37254

The outline check reads, for release 1.3:

::

    standard cells placed            55360    more than 0              ok
    standard cells not placed        0        0                        ok
      all but fill                   55360    planned about 32000      +23360 on the plan
      logic cells and inverters      42640    planned about 32000      +10640 on the plan
    check_outline: PASS

The rate run is open on the pending list with 1,641, 1,036, 1,034 and
1,042 load cycles against 1,024 (run record r54). Apart from that miss,
release 1.3 is built and signed off by one ``make signoff`` from a clean
checkout. The earlier releases are signed off in the same run.
