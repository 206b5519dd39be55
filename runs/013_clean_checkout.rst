013 make signoff from a clean checkout
======================================

``git clone`` of commit ``937ac18`` into an empty folder, then
``make signoff NUM_CORES=7`` with no ``build/`` of its own, started at 06:17
UTC on a machine of 15 cores shared with run 011 (8 threads).

Stage times (``genElapsedTime.py`` over the clone's ORFS logs, seconds)::

    1_2_yosys                 175     3_5_place_dp            343
    2_1_floorplan              52     4_1_cts                 739
    2_4_floorplan_pdn          10     5_1_grt                1800
    3_3_place_gp             1091     5_2_route              9883
    3_4_place_resized         422     6_1_fill                 72
                                      6_report                615
    Total                   15275

From the clone to the GDS took 4 h 15 min of wall time; the own checks and
the scan simulation followed, and then ``signoff run``.

Every stage's database has the same SHA-1 prefix as the working build's
at 8 threads (placement ``9d9eae7d8be3``, clock tree ``abdab9dff6b3``,
global route ``0560eef20b77``, detailed route ``001d27650b1b``, fill
``07ea3ae01964``), so the flow repeats exactly from a clean checkout and at
7 or 8 threads, and this run's sign-off judges the same layout as run 012.

Not in this run: the ECO stage and the fill layers of the GDS, which came
after commit ``937ac18`` (record 014). The clone's ``make signoff`` stops
its own checks at the first failing one (the ``-k`` came later), so its
clock wiring, utilization and four-state checks did not run.
Its ``signoff run`` was stopped after 33 minutes, with the KLayout deck,
LVS and routing still running (78 minutes of deck in run 012), to give the
cores to the runs of record 014. The 26 checks that had ended gave the same
verdicts and item counts as run 012: structure 4 of 6, gatesim 19 of 24,
crossings 0 of 2, electrical 10 of 19, slack 44 of 45, equiv 5 of 6,
clocks 11 of 16, constrained 14 of 19, rtl 4 of 6, and the rest passed
(``lock`` was not applicable in the clone's folder). So ``make signoff``
from a clean checkout has run every stage and check but the deck, LVS and
routing checks, which run 012 ran on the identical layout.
