031 The trunk held while the rest is routed
==========================================

``make route NUM_CORES=14`` and then ``make signoff NUM_CORES=10
SIGNOFF_CORES=12`` in run 030's clone at ``/var/cache/biebrza_r030``,
checked out at commit ``7c177d9``, with run 030's results through the trunk
stage in ``build/`` (its detailed route and every later result removed).
``7c177d9`` puts back ``ba9fc8c``'s trunk stage, route script and two-phase
ECO stage, and adds the hold (``flow/trunk_hold.tcl``, from record 024's ECO
hold, ``flow/route_detail.tcl`` holding the trunk-rule nets before the
flow's detailed-route script, ``flow/route_release.tcl`` giving their wiring
back as that script's post-route step, and the ECO stage holding the trunk
in each of its routes and antenna repairs). The trunk stage's files and
stamp are those of run 030, so its ``5_1_trunk.odb`` was used as it was;
``make`` started at the detailed route stage.

This record has the detailed route stage and the part of the ECO stage
that ran before this record was written. The ECO stage, the final
stage, the project's checks and the sign-off were started at 01:46 and had
not ended; their results are for the next record.

Detailed route stage
--------------------

00:49 to 01:42 at 14 threads, 53 minutes (run 029: 75 minutes at 12
threads)::

    [INFO FLW-0731] held the wiring of 964 trunk-rule nets as 31980 fixed shapes
    ... router violations by iteration: 50510 21725 18529 1729 92 10 8 8 0
    [INFO GRT-0012] Found 93 antenna violations.
    [INFO GRT-0015] Inserted 137 diodes.
    ... 2830 431 311 13 1 1 0
    [INFO GRT-0015] Inserted 6 diodes.
    ... 222 20 6 0
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0733] released the wiring of 964 trunk-rule nets
    [INFO FLW-0735] route: 0 trunk-rule nets without wiring, 0 with a one-point segment
    [INFO ANT-0002] Found 0 net violations.

The antenna repair ran with the trunk held, as record 024's ECO did after
the held pins' access points were cleared; it put no diode on a trunk-rule
net. The router's own total, 5,301,531 um, leaves out the held trunk's
142,159 um (routing and pin access in the report below), which it counts
as fixed shapes.

``flow/clock_wiring.tcl`` on ``5_route.odb`` (filler cells in place), as
``make clock-wiring`` runs it::

    clock_wiring: 9342 clock nets: 964 trunk (964 by loads), 8378 leaf
    clock_wiring:   trunk  met3       0.600      78367.9       4188.6
    clock_wiring:   trunk  met4       0.600      59288.2        314.1
    clock_wiring:   leaf   met1       0.140     123522.6       3950.9
    clock_wiring:   leaf   met2       0.140     118858.0       2350.4
    clock_wiring:   leaf   met3       0.300      24873.3        485.8
    clock_wiring:   leaf   met4       0.300      10186.5         36.8
    clock_wiring: vias on trunk nets: L1M1_PR_MR 3821, M1M2_PR 3821, M2M3_PR 3823, M3M4_PR 3073
    clock_wiring: ok: every trunk segment outside pin access is on met3 or met4 at twice the default width
    clock_wiring: PASSED

Against run 029 (``runs/029_clock_wiring.rpt``): 2,888 trunk segments,
11,273 um, on met1 and met2 there; none here. Each trunk pin is reached by
a via stack from li1 to met3 (3,821 to 3,823 vias of each cut up to met3).

A spacing fault the route does not see
--------------------------------------

The trunk stage ended with one router violation, reported three times
(``5_1_trunk_drc.rpt``): met3 spacing between ``clk_local_pad_84_out`` and
``clk_local_pad_353_out`` at (3960.21, 1027.27) to (3960.53, 1027.35). The
held route ends with 0 violations, but it does not route either net, and it
did not show whether it checks two held nets against each other. In
``5_route.odb`` the two met3 rectangles are still there: the corner of
``clk_local_pad_84_out``'s vertical piece at (3960.21, 1027.35) and that of
``clk_local_pad_353_out``'s horizontal piece at (3960.53, 1027.27), 0.32 um
apart in x and 0.08 um in y, 0.33 um corner to corner. That clears met3's
0.3 um minimum spacing, but not the trunk rule's 0.6 um. So the trunk stage
can leave spacing faults between trunk nets that no later route mends, and
``flow/clock_wiring.tcl`` checks width and layer only, not the spacing
between trunk wires. Not mended in this session.

The ECO stage, as far as it ran
-------------------------------

``make signoff NUM_CORES=10 SIGNOFF_CORES=12`` from 01:46, beside a CI run.
The repair phase (``5_4_eco_repair.log``), on the kit's extraction of this
run's ``5_route.odb``::

    [INFO FLW-0703] before: setup worst slack 0.087 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0753] clock trim: 15215 sinks, latency 3.124 to 3.748 ns, skew 0.623 ns, target 0.530 ns
    [INFO FLW-0754] clock trim: round 1: clk_leaf_29 sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_4, skew 0.623 to 0.613 ns, load transition 0.150 ns
    [INFO FLW-0754] clock trim: round 1: clk_leaf_1 sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_4, skew 0.613 to 0.568 ns, load transition 0.352 ns
    [INFO FLW-0754] clock trim: round 1: clk_local_13 sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkbuf_8, skew 0.568 to 0.538 ns, load transition 0.103 ns
    [INFO FLW-0754] clock trim: round 2: clk_local_13 sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_4, skew 0.538 to 0.524 ns, load transition 0.153 ns
    [INFO FLW-0756] clock trim: 4 buffers sized down, skew 0.623 to 0.524 ns, latency 3.223 to 3.748 ns
    [INFO FLW-0703] repair: setup worst slack 0.107 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0712] repair: 8 cells added, 104 resized, 0 removed, 114824 locked while legalizing
    [INFO FLW-0744] wiring removed from all 108916 routed signal nets; the trunk and then the block are routed anew on their guides

With the trunk on via stacks and met3 and met4 only, the routed clock before
the trim spans 3.124 to 3.748 ns at the slow corner on the kit's extraction
(run 029's 5_route.odb: 3.077 to 3.675 ns, skew 0.599 ns), 0.07 ns later at
the latest sink; the trim took four steps instead of three. The trunk
route of the stage (``5_4_eco_trunk.log``)::

    [INFO FLW-0753] trunk route: 1 router violations, 0 antenna violations, 0 trunk-rule nets without wiring, 0 with a one-point segment; layers put back to met1-met4, clock met3-met4; 5.8 min

The route phase (``5_4_eco.log``) held the trunk, routed the block anew
(router violations by iteration 50,945, 21,001, 19,124, 1,608, 111, 16, 2,
2, 0), released the trunk, and then, for its first antenna round, held it
again in the same session for the repair and the next route::

    [INFO FLW-0731] held the wiring of 964 trunk-rule nets as 32017 fixed shapes
    [INFO FLW-0733] released the wiring of 964 trunk-rule nets
    [INFO FLW-0716] route 1: 0 router violations
    [INFO FLW-0717] route 1: 44 antenna violations, repair and route again
    [INFO FLW-0731] held the wiring of 964 trunk-rule nets as 32017 fixed shapes
    [INFO GRT-0015] Inserted 60 diodes.
    [INFO FLW-0733] released the wiring of 964 trunk-rule nets
    [INFO FLW-0731] held the wiring of 964 trunk-rule nets as 32017 fixed shapes

At 02:53 that second route, with the trunk held again after a release in
the same session, was in its first iteration without error; this record
was written there, and the run was not followed further.

What is not known yet
---------------------

- Whether the ECO stage's later routes, which hold the trunk again in a
  session that released it for each extraction, converge and keep the
  trunk: record 024's held ECO routes met an internal router error
  (``DRT-0053``) once, in a route that started from violations on a held
  net. The first held route of the stage ended clean (above).
- The clock's insertion delay, skew and transition with the trunk on via
  stacks and met3 and met4 only, and the timing and sign-off of the block.
