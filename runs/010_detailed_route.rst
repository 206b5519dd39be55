010 Detailed routing (not finished at the time of writing)
==========================================================

Commit ``533ebaa``, ``make route`` (7 threads) on the global route of run
009, started 03:09; this record was written while the run was still in its
antenna rounds, so it has no final database, fill, GDS or sign-off figure.

Tool lines (``5_2_route.log``)
------------------------------

::

    [INFO DRT-0199]   Number of violations = 57797.     (0th iteration, 20 min)
    [INFO DRT-0199]   Number of violations = 26679.     (1st)
    [INFO DRT-0199]   Number of violations = 3465.      (3rd)
    [INFO DRT-0199]   Number of violations = 326.       (4th)
    [INFO DRT-0199]   Number of violations = 57.        (6th)
    [INFO DRT-0199]   Number of violations = 0.         (8th, about 92 min in)
    Total wire length = 4676290 um.
    Total number of vias = 783788.
    ...                                                 (antenna repair, rerouting)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 10 net violations.
    [INFO ANT-0001] Found 11 pin violations.

Of the 0th iteration's violations, 24,178 were met1 shorts and 10,117 met1
spacing, in the dense standard-cell rows between the SRAM banks; they fell
in the same proportion as the rest.

Findings
--------

- The router reached no violations with the layer adjustments of
  ``flow/route_pre.tcl`` and without changing the placement.
- The routed wires leave 10 nets over the antenna ratio after the global
  route's repair with a 30 % margin; the flow's repair after detailed
  routing was inserting diodes and rerouting when this was written.
- Not yet run on this database: fill, GDS, the final report, the clock,
  wiring and scan checks, and ``signoff run``.
