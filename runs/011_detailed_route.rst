011 Detailed routing with the antenna rounds
============================================

Commit ``937ac18``, ``make route NUM_CORES=8`` on the global route of run
009 (the database of record 010, routed again from the start since the run
of record 010 was stopped in its antenna rounds). Wall time 2 h 27 min
(``Elapsed time: 2:27:09``, CPU 704 %, peak memory 7.6 GB).

Tool lines (``5_2_route.log``)
------------------------------

The first pass gave the same counts as run 010, iteration by iteration::

    [INFO DRT-0199]   Number of violations = 57797.     (0th iteration, 17.7 min)
    [INFO DRT-0199]   Number of violations = 26679.
    [INFO DRT-0199]   Number of violations = 23864.
    [INFO DRT-0199]   Number of violations = 3465.
    [INFO DRT-0199]   Number of violations = 326.
    [INFO DRT-0199]   Number of violations = 0.      (8th; first pass 76 min with pin access)
    [INFO GRT-0012] Found 89 antenna violations.       (diodes, rerouting: 28 min)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 10 antenna violations.       (second round: 24 min)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 1 antenna violations.        (third round)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Total wire length = 4675974 um.   met1 1645795, met2 1522859, met3 1221463, met4 285854
    Total number of vias = 784297.

Findings
--------

- The router ends with no violations and the antenna check with none,
  after three rounds of the flow's post-route antenna repair (up to five
  are allowed). Each round costs a pin-access pass of 9 to 10 minutes and a
  short reroute.
- The first pass is repeatable: the same database and thread count give
  the same count at every iteration as run 010 at 7 threads.
- Half the detailed routing time is the first four iterations, which
  clear the met1 shorts in the dense rows between the SRAM banks (record
  010). The congestion map of the global route (``runs/congestion.png``,
  ``make report-route``) shows where: 4,864 of the 102,440 routing tiles
  outside the SRAMs are at 85 % or more of their tracks, nearly all in the
  middle three fifths of the strip, and 11 at 100 %. The west fifth and the east
  end are nearly empty. The router counts the layer adjustments' reserve and
  blockages as used tracks, so these figures are occupancy, not wiring
  alone.
