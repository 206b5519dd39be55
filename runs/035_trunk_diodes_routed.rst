035 The quarter split routed and taken through sign-off, with the trunk's diodes sized on its wiring
====================================================================================================

``make final NUM_CORES=14`` in ``/work/main`` (``build/`` under
``/var/cache/biebrza_main``), on run 034's build, whose stages through global
route (``5_1_grt.odb``) were built from the same flow inputs (``bc88184``):
their stamps were unchanged and they did not run again. The trunk stage ran
with ``f77c7d8``'s ``flow/trunk_route.tcl``; ``69000d4`` changed only the
text of its ``FLW-0758`` line. Then, on the final database, the project's
checks (``make -k check-clock clock-wiring check-utilization xcheck``, 4
threads) beside ``signoff run signoff/biebrza_src.toml -j 11 --record --out
build/signoff_full``, then ``make scan-sim`` and ``make check-grade-runs``:
the steps of ``make signoff``, run side by side.

Stage times
-----------

At 14 threads::

    trunk stage       22:01 to 22:12   10.2 min  (4 routes)
    detailed route    22:12 to 23:07   with filler cells
    ECO repair        23:07 to 23:16   extraction of three corners and the repair phase
    ECO trunk route   23:16 to 23:28   12.4 min
    ECO route         23:28 to 01:04   5 routes, extraction, rerepair, gate (105.9 min from the repair phase)
    final stage       01:04 to 01:14
    own checks        01:15 to 01:41   beside sign-off
    sign-off          01:15 to 02:30   4,506 s at 11 threads, beside the checks and the scan simulation

Trunk stage
-----------

Run 034's trunk stage was stopped after more than two hours with 24 to 52
violations. Its first route's report (``5_1_trunk_drc.rpt``) put 22 of its
24 violations on ``clk_trunk_quarter_3_out`` near x = 310, y = 560 um. A
scratch session on ``5_1_grt.odb`` found 44 antenna diodes of that net
within 20 um of ``clk_tap_3_pad_1/A``, the ``clkbuf_4`` pad ahead of tap 3 at
the end of a quarter net 1,000 um long. The global-route stage's antenna
repair (``flow/route_post.tcl``: five rounds with a 30 % margin, on the
global router's estimate) had put 282 diodes on 121 trunk-rule nets. At the
trunk rule's double width and spacing the router could not reach all those
pins, and its later iterations ran on one thread for up to 33 minutes each.

``flow/trunk_route.tcl`` now removes the diodes of each trunk-rule net
without wiring before its route, and its own antenna rounds size them on
the detailed wiring (one ``diode_2`` lifts met3's side-area limit from 400
to 2,774). The other diodes are numbered again, since the repair names a new
diode after the count of diodes in the block: the first try of this run,
without that, crashed in the repair on a name already taken::

    [INFO FLW-0758] 282 antenna diodes of the global-route stage removed from 121 trunk-rule nets without wiring; 5239 of the 5240 other diodes renumbered
    [INFO FLW-0751] 1238 trunk-rule nets, 1238 of them without wiring; 108833 other signal nets set aside (380526 pins, 932778 guides)
    [INFO FLW-0752] 69 trunk-rule nets with antenna violations, repair and route again
    [INFO FLW-0752] 7 trunk-rule nets with antenna violations, repair and route again
    [INFO FLW-0752] 1 trunk-rule nets with antenna violations, repair and route again
    [INFO FLW-0753] trunk route: 0 router violations, 0 antenna violations, 0 trunk-rule nets without wiring, 0 with a one-point segment; layers put back to met1-met4, clock met3-met4; 10.2 min

The first route reached 0 violations at its eighth iteration; the antenna
rounds added 97, 10 and 1 diodes, 108 in all against the 282 removed. Run
033's trunk stage had ended with 12 router violations after 34.6 minutes.

Detailed route and ECO stage
----------------------------

The route stage held the trunk's wiring as 35,456 fixed shapes: violations by
iteration 50,313, 21,148, 18,654, 1,772, 117, 19, 8, 8, 0; antenna rounds of
115 and 3 diodes; 5,315,558 um.

The ECO stage on the kit's extraction of ``5_route.odb`` at each corner::

    [INFO FLW-0703] before: setup worst slack -0.066 ns, total -0.066 ns, 1 endpoints below zero
    [INFO FLW-0701] before: ss_100C_1v60: 44 pins over the transition limit, worst ANTENNA_477/DIODE 1.474 ns
    [INFO FLW-0753] clock trim: 15321 sinks, latency 3.351 to 3.908 ns, skew 0.557 ns, target 0.530 ns
    [INFO FLW-0756] clock trim: 1 buffers sized down, skew 0.557 to 0.544 ns, latency 3.364 to 3.908 ns
    [INFO FLW-0703] repair: setup worst slack 0.198 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0712] repair: 20 cells added, 108 resized, 0 removed, 114715 locked while legalizing
    [INFO FLW-0758] 108 antenna diodes of the global-route stage removed from 69 trunk-rule nets without wiring; 118 of the 5358 other diodes renumbered
    [INFO FLW-0753] trunk route: 0 router violations, 0 antenna violations, 0 trunk-rule nets without wiring, 0 with a one-point segment; layers put back to met1-met4, clock met3-met4; 12.4 min
    [INFO FLW-0725] rerepair: ff_n40C_1v95: hold worst slack 0.094 ns, 0 endpoints below zero
    [INFO FLW-0703] rerepair: setup worst slack 0.230 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0718] ECO: 0 router violations, 0 antenna violations, 0 changed nets without wiring, 0 trunk-rule nets with a one-point segment, after 5 routes and 105.9 min
    [INFO FLW-0720] 5_4_eco.odb written: 26 cells added, 129 resized, 0 removed
    eco_gate: PASSED
    [INFO FLW-0703] after: setup worst slack 0.224 ns, total 0.000 ns, 0 endpoints below zero

In the ECO stage's trunk session the 108 diodes that ``FLW-0758`` names are
the trunk stage's, since the repair phase takes the wiring off every net;
``69000d4`` drops "of the global-route stage" from that line. The final
stage's report: setup +0.41 ns, no hold violation, design area
3,487,319 um2 (50 % utilization).

The project's checks on the final database
------------------------------------------

``build/signoff_own_checks.log`` (exit 0) and ``build/signoff_scan.log``:

- ``flow/check_clock.tcl``, each corner on its own extraction (``make
  check-clock``: RC max at the slow corner, nominal at typical, min at
  fast), passed in both modes at every corner:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Insertion delay (ns)
       - Skew (ns)
       - Highest clock transition (ns)
     * - ss_100C_1v60
       - 3.921
       - 0.556
       - 0.496 at ``clkbuf_0_apb_pclk/A``; taps at most 0.459 (``clk_tap_103/A``)
     * - tt_025C_1v80
       - 2.064
       - 0.268
       - 0.305
     * - ff_n40C_1v95
       - 1.370
       - 0.178
       - 0.223

  No clock pin is over the SDC's 0.5 ns limit at ss_100C_1v60, in either
  mode, over 34,850 pins on 9,653 clock nets. Run 033 had 5 pins over, at
  most 0.506 ns (``clk_tap_81/A``). The highest, 0.496 ns, is the input of
  the ``apb_pclk`` tree's root buffer, 4 ps under the limit; the core
  clock's highest is 0.459 ns. The insertion delay at the slow corner rose
  from 3.848 to 3.921 ns (limit 4.0) and the skew from 0.530 to 0.556 ns
  (limit 0.6).
- ``flow/clock_wiring.tcl``: passed. 1,238 trunk nets, 93,129 um on met3 and
  68,686 um on met4 at 0.6 um, none off met3 and met4
  (``runs/035_clock_wiring.rpt``).
- ``flow/check_utilization.tcl``: passed, 45.07 % at the floorplan, 49.69 %
  final.
- ``flow/xcheck.py``: passed.
- Scan shift of the final netlist: ``scan_sim: PASSED: 9 chains, lengths
  1914 1914 1914 1914 1914 1914 1914 1915 124``.
- ``make check-grade-runs``: ``PASSED: 6 timing runs``.

Sign-off
--------

::

    SIGNOFF OPEN biebrza_src (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the project's core area goal, as in run 033:
7,018,681 um2 against 7,015,980 um2, listed in ``signoff/pending``. Every
other check passed, ``electrical`` with 19 of 19 items, ``drc``, ``lvs``,
``antenna``, ``routing`` and ``slack`` (45 of 45) among them. Figures from
``report.json`` (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup slack, func (ns)
     - +0.224
     - +4.161
     - +5.312
   * - Setup slack, shift (ns)
     - +0.851
     - +5.193
     - +6.841
   * - Hold slack, both modes (ns)
     - +0.514
     - +0.256
     - +0.133

Power 172.2 mW; static IR drop 1.433 % (25.8 mV); 5,482,430 um of wire.

Hand-off views
--------------

``flow/handoff.tcl`` on this run's ``6_final.odb`` (run by hand with the
environment that ``make handoff`` sets, since ``make handoff`` would first
rebuild the GDS from a trunk stage whose stamp ``69000d4`` changed), then
``make handoff-check`` and ``make handoff-check-bad``, 4 threads: views
written in 12 min; 48 model arcs at three corners within 0.6 ps of the
block's own timing (``clk`` to ``frm_valid`` late rise 5.0142 ns model,
5.0148 ns block at ss_100C_1v60); 300 LEF pins equal to the RTL's ports;
5,351.64 x 1,338.24 um in LEF and models; obstructions over 99.28 % of the
outline on met1 to met4, none on met5. The slow model without the grade
misses by 0.2763 ns on ``clk`` to ``frm_valid``, as ``make
handoff-check-bad`` requires. The Integration chapter's figures are this
run's.

Reports committed
-----------------

``runs/035_worst_paths.txt`` (``flow/path_excerpts.py`` on the sign-off
run's timing reports; the worst hold path at ss_100C_1v60 in both modes ends
at ``u_frame0/u_macro``, an SRAM, whose timing view is typical only),
``runs/035_grade_runs.rst`` (``make check-grade-runs``: ``PASSED: 6 timing
runs``) and ``runs/035_clock_wiring.rpt``.

Pictures
--------

``runs/routed.png`` is this run's final layout (``flow/route_image.py`` on
``6_final.def``, as ``make report-route`` runs it). ``runs/congestion.png``
stays the congestion map of run 032's global route and ``runs/placed.png``
run 032's placement, which this run's placement repeats.

Not run
-------

``signoff run --release``, since
``signoff/pending`` is not empty. A clean clone of one commit from synthesis
to sign-off: this run reused run 034's stages through global route.
