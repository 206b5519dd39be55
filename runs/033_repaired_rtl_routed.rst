033 The repaired RTL routed and signed off
==========================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in the clone of run 032
(``/work/r032``, ``build/`` under ``/var/cache/biebrza_r032``), checked out
at commit ``0f04e7d``, whose ``build/`` held run 032's results through global
route (``5_1_grt.odb``). ``0f04e7d`` differs from run 032's ``c9afb34`` in
the trunk stage's iteration cap (``flow/trunk_route.tcl``, ``31b5f1d``), the
bench's APB reset length and documents, so the stage stamps from synthesis
to global route were unchanged and those stages were not run again; ``make``
started at the trunk stage. The trunk stage, detailed routing, the ECO stage,
the final stage and the project's checks ran in ``make signoff``. Its sign-off
run failed ``crossings`` in the shift mode and was stopped (below); the
sign-off run of this record is ``signoff run signoff/biebrza_src.toml -j 12
--record --out build/signoff_full`` at commit ``a372a7a`` on the same build,
whose flow inputs are ``0f04e7d``'s.

Stage times
-----------

At 12 threads, on an otherwise idle machine but for a CI run of 31 minutes
beside the detailed route::

    trunk stage       18:12 to 18:47   34.6 min  (3 routes of at most 10 iterations)
    detailed route    18:47 to 19:27   39 min, with filler cells
    ECO repair        19:27 to 19:32   extraction of three corners and the repair phase
    ECO trunk route   19:32 to 20:03   30.4 min
    ECO route         20:03 to 20:43   3 routes, extraction and rerepair (the stage counts 74.3 min from its repair phase)
    ECO after         20:43 to 20:48   gate, extraction of three corners, transition causes
    final stage       20:48 to 20:56
    own checks        20:56 to 21:20   clock check with an extraction for each corner, wiring, utilization, four-state reset, scan shift

Trunk stage
-----------

The iteration cap of 10 (``31b5f1d``) ended each trunk route at its floor,
where run 032 had routed on for 23 more iterations without a change::

    [INFO FLW-0751] 1191 trunk-rule nets, 1191 of them without wiring; 108726 other signal nets set aside (380325 pins, 931598 guides)
    [INFO FLW-0752] 7 trunk-rule nets with antenna violations, repair and route again
    [INFO FLW-0752] 2 trunk-rule nets with antenna violations, repair and route again
    [INFO FLW-0753] trunk route: 12 router violations, 0 antenna violations, 0 trunk-rule nets without wiring, 0 with a one-point segment; layers put back to met1-met4, clock met3-met4; 34.6 min

The 12 are four faults, each reported by all three routes
(``5_1_trunk_drc.rpt``), all met3 spacing against the trunk rule's 0.6 um.
Their shapes, read from ``5_1_trunk.odb`` in a scratch session:

- three on ``clk_trunk_quarter_2_out`` at x = 309.88 to 313.19 um,
  y = 559.43 to 559.51 um: the net's own overlapping 0.6 um pieces step by
  0.08 um there (tops at 559.43 and 559.60 um, a bottom at 559.51 um). The
  boxes lie in the inner corners of one merged polygon, with no gap between
  two pieces.
- one between ``clk_tap_139_out`` (to x = 4,014.03, y = 93.29 um) and
  ``clk_local_pad_406_out`` (from x = 4,014.35, y = 93.37 um): corners
  0.32 um apart in x and 0.08 um in y, 0.33 um diagonally, above met3's own
  0.3 um minimum and below the trunk rule's 0.6 um. Record 031 found the same
  kind of fault.

The ECO stage routes the trunk again, and its trunk route left only a fault
of the second kind, at the same place (``5_4_eco_trunk_drc.rpt``)::

    [INFO FLW-0753] trunk route: 2 router violations, 0 antenna violations, 0 trunk-rule nets without wiring, 0 with a one-point segment; layers put back to met1-met4, clock met3-met4; 30.4 min

``flow/clock_wiring.tcl`` checks the trunk's layers and widths, not the
spacing between trunk wires, so it does not see this fault. Whether the final
layout meets met3's own spacing there is sign-off's DRC to say (below).

Detailed route and ECO stage
----------------------------

The route stage held the trunk's wiring as 35,981 fixed shapes and routed
the block around it: violations by iteration 49,994, 20,916, 18,441, 1,561,
148, 5, 0; antenna rounds of 101, 15 and 1 diodes; 5,313,288 um.

The ECO stage, on the kit's extraction of ``5_route.odb`` at each corner::

    [INFO FLW-0703] before: setup worst slack 0.131 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0701] before: ss_100C_1v60: 36 pins over the transition limit, worst u_steer/place13650/A 1.425 ns
    [INFO FLW-0753] clock trim: 15321 sinks, latency 3.314 to 3.847 ns, skew 0.533 ns, target 0.530 ns
    [INFO FLW-0756] clock trim: 1 buffers sized down, skew 0.533 to 0.529 ns, latency 3.318 to 3.847 ns
    [INFO FLW-0703] repair: setup worst slack 0.184 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0712] repair: 17 cells added, 110 resized, 0 removed, 114761 locked while legalizing
    [INFO FLW-0716] route 1: 0 router violations
    [INFO FLW-0717] route 1: 42 antenna violations, repair and route again
    [INFO FLW-0725] rerepair: ff_n40C_1v95: hold worst slack 0.108 ns, 0 endpoints below zero
    [INFO FLW-0703] rerepair: setup worst slack 0.163 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0712] rerepair: 5 cells added, 18 resized, 0 removed, 114920 locked while legalizing
    [INFO FLW-0718] ECO: 0 router violations, 0 antenna violations, 0 changed nets without wiring, 0 trunk-rule nets with a one-point segment, after 3 routes and 74.3 min
    [INFO FLW-0720] 5_4_eco.odb written: 22 cells added, 128 resized, 0 removed
    eco_gate: PASSED
    [INFO FLW-0703] after: setup worst slack 0.175 ns, total 0.000 ns, 0 endpoints below zero

No hold delay cell was needed, and no pin is over the transition limit after
the stage at any corner. The final stage found no open clock pin. Its report:
setup +0.411 ns and hold +0.105 ns, 176,253 instances with fill (114,943
cells and 61,302 taps outside fill and decap).

The project's checks on the final database
------------------------------------------

``build/signoff_own_checks.log`` and ``build/signoff_scan.log``:

- ``flow/check_clock.tcl``, each corner on its own extraction
  (``make check-clock``: RC max at the slow corner, nominal at typical, min
  at fast), func mode:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Insertion delay (ns)
       - Skew (ns)
       - Highest clock transition (ns)
     * - ss_100C_1v60
       - 3.848
       - 0.530 (3.318 at ``u_hist3/u_macro/clk0`` to 3.848)
       - 0.506 at ``clk_tap_81/A``, missed
     * - tt_025C_1v80
       - 2.050
       - 0.275
       - 0.325
     * - ff_n40C_1v95
       - 1.351
       - 0.171
       - 0.236

  The check fails at the slow corner in both modes::

      check_clock: FAIL: ss_100C_1v60 func: slew 0.506 ns at clk_tap_81/A, 5 pins over 0.5 ns on net clk_trunk_quarter_13_out driven by clk_trunk_quarter_13 (sky130_fd_sc_hd__clkbuf_16)

  ``clk_trunk_quarter_13`` is already the largest clock buffer and drives
  five tap inputs. A scratch session on the same extraction read the worst
  transition of every H-tree net: the quarter nets range from 0.173 to
  0.506 ns (``clk_trunk_quarter_19_out`` 0.484, ``clk_trunk_quarter_1_out``
  0.470 ns), the half nets 0.388 to 0.439 ns. The mend is to split the
  quarter's taps between two buffers in the H-tree (``flow/htree.tcl``), a
  change to the clock tree stage and every stage after it; it was not made
  in this run. Listed in ``signoff/pending``.
- ``flow/clock_wiring.tcl``: passed. 1,191 trunk nets, 87,620 um on met3 and
  67,638 um on met4 at 0.6 um, none off met3 and met4
  (``runs/033_clock_wiring.rpt``).
- ``flow/check_utilization.tcl``: passed, 45.07 % at the floorplan, 49.67 %
  final.
- ``flow/xcheck.py``: passed.
- Scan shift of the final netlist: ``scan_sim: PASSED: 9 chains, lengths
  1914 1914 1914 1914 1914 1914 1914 1915 124``.

Scan enable in the shift mode
-----------------------------

A scratch session for each corner on ``6_final.odb``, with that corner's
extraction from ``make check-clock`` and ``constraints/shift.sdc``
(``report_checks -from scan_en``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup to ``clk`` (ns)
     - Setup to ``apb_pclk`` (ns)
     - Hold, ``clk`` (ns)
     - Hold, ``apb_pclk`` (ns)
   * - ss_100C_1v60
     - +10.02 (``ptp_east[54]``)
     - +21.48
     - +1.54
     - +2.34
   * - ff_n40C_1v95
     - +22.76
     - +27.01
     - +0.49
     - +0.80

Sign-off's own figures for the shift mode are below.

The stopped sign-off run
------------------------

``make signoff``'s ``signoff run`` failed one item of ``crossings``::

    FAIL  crossings    8 of 9 items passed, 823 s
            fail unlisted/shift: 5375 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to u_rst_apb.stage[1] (apb_pclk), rst_n (asynchronous) to u_steer.write_row[5] (clk), rst_n (asynchronous) to u_sync_core_rst.first (apb_pclk).

``constraints/shift.sdc`` now holds ``scan_mode`` alone by case analysis, and
with ``scan_en`` free the search takes capture's functional paths too. In
the shift mode ``scan_mode`` passes the raw resets past both ``reset_sync``
cells, so they reach every flip-flop. Run 029's shift mode held ``scan_en``
at 1 and so never searched those paths. ``a372a7a`` adds an entry of scheme
``other`` for the shift mode, with the tester's duty to hold both resets
through a pattern written in the Integration chapter's Scan section.
``signoff run --only crossings`` passed with it on this database. The
sign-off run was then stopped during its DRC deck, 45 minutes in, and
started again whole at ``a372a7a``.

``a372a7a`` also lists in ``signoff/pending`` what a run would fail besides:
``signoff run --only placement,goals`` on this database gave ``core_area_um2``
7.0187e+06 against the project's goal of 7,015,980 um2. The floorplan sizes
the core at 45 % over the synthesized cells (``FLW-0502``: 804,391 um2 at scan
area, against 802,949 um2 at the RTL freeze), so the repaired RTL's outline is
5,331.40 x 1,316.48 um of core (7,018,681 um2) and 5,351.64 x 1,338.24 um of
die (7,161,811 um2, within the locked 7,163,800 um2).

Sign-off
--------

``signoff run signoff/biebrza_src.toml -j 12 --record --out
build/signoff_full`` at ``a372a7a``, 21:41 to 22:30 (2,928 s), beside the
hand-off build and checks of 4 threads::

    PASS  drc          3 of 3 items passed, 2911 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail core_area_um2: 7.0187e+06 (at most 7.016e+06) [open: ...]
    SIGNOFF OPEN biebrza_src (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench (16 of 16),
equiv, coverage (99.01 % of lines, 98.10 % of branches), placement,
crossings (10 of 10, with the shift-mode entry), grid, mutants (30 of 30,
control 19 of 20), gatesim (24 of 24), macros, antenna, parasitics,
electrical, slack (45 of 45), corners, power, rtl, clocks, constrained, sdc,
ir, lvs, routing and drc. So the KLayout deck found nothing in the GDS, and
the trunk's 0.33 um corner spacing of the trunk stage is within met3's own
rule. Figures from ``report.json`` (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup slack, func (ns)
     - +0.175
     - +4.212
     - +5.339
   * - Setup slack, shift (ns)
     - +0.692
     - +5.117
     - +6.791
   * - Hold slack, both modes (ns)
     - +0.451
     - +0.278
     - +0.150
   * - Mean clock arrival at ``clk`` registers (ns)
     - 3.308
     - 1.807
     - 1.202

Power 171.9 mW on the workload at tt_025C_1v80 (80.8 mW SRAMs at 8 mW each,
an estimate; 63.3 mW clock); static IR drop 1.431 % (25.8 mV); port
registers' clock spread 0.266 ns; register clock slew 125.2 ps at typical;
0 DRC and 0 router violations; 5,472,710 um of wire; 90,849 synthesized
cells, 86,863 without buffers and ties, 114,943 placed. ``make
check-grade-runs`` on the run's files: ``check_grade_runs: PASSED: 6 timing
runs``.

Hand-off views
--------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` on
this run's ``6_final.odb`` (``/work/r032``, 21:47 to 22:04, 4 threads):
views written in 10 min; 48 model arcs at three corners within 0.6 ps of the
block's own timing (``clk`` to ``frm_valid`` late rise 4.9981 ns model,
4.9986 ns block at ss_100C_1v60); 300 LEF pins equal to the RTL's ports, on
their edges and in the MAC's order; 5,351.64 x 1,338.24 um in LEF and models;
obstructions over 99.20 % of the outline on met1 to met4, none on met5. The
slow model without the grade misses by 0.2754 ns on ``clk`` to ``frm_valid``,
as ``make handoff-check-bad`` requires.

Pictures
--------

``runs/routed.png`` is this run's final layout (``flow/route_image.py``),
``runs/congestion.png`` the congestion map of run 032's global route
(``flow/congestion_map.tcl`` and ``flow/congestion_image.py``, as ``make
report-route`` runs them, at 3 threads beside the sign-off run: 102,055
tiles outside the SRAMs, 57.7 % of their capacity used, 780 tiles at 90 % or
more) and ``runs/placed.png`` run 032's placement.

Reports committed
-----------------

``runs/033_worst_paths.txt`` (``flow/path_excerpts.py`` on the sign-off
run's timing reports), ``runs/033_grade_runs.rst`` (``make
check-grade-runs``: ``PASSED: 6 timing runs``) and
``runs/033_clock_wiring.rpt``.

Not run
-------

``signoff run --release``, since ``signoff/pending`` is not empty; a new
clean clone of one commit from synthesis to sign-off (this run reused run
032's stages through global route, built from the same flow inputs).
