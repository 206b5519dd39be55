026 Wire buffers and hold repair in the ECO stage
=================================================

Run 023's ``5_route.odb`` (commit ``36956cb``, record 023) through the
ECO stage of commit ``8271e4d``, ``make eco NUM_CORES=12`` in ``build/``,
then ``make signoff NUM_CORES=12 SIGNOFF_CORES=12``: the final stage, the
project's checks and a full sign-off. Placement, clock tree, global and
detailed route are those of run 023, whose inputs did not change.

The change
----------

Run 025's sign-off missed hold at every corner (-0.166 ns at the slow
corner) and had 9 data pins over the 1.0 ns transition limit at the slow
corner; its ECO stage repaired no hold, and ``repair_design`` left three
long nets over the limit (record 025). The second repair pass of the ECO
stage (``flow/eco_route.tcl``, after the extraction of the stage's own
route) now also:

- puts a ``buf_8`` half way between the driver and the centre of the loads
  of each data net still over the limit at the slow corner after
  ``repair_design``, with every load, diodes included, behind it; clock
  nets are left alone, since a buffer would move their taps' arrival
  (``FLW-0723``);
- repairs hold with 0.05 ns to spare (``repair_timing -hold``) and reports
  hold at each corner before and after (``FLW-0725``). The stage times func
  mode with the slow corner's derate at every corner, so its hold repair
  sees the capture clock 6 % later at the typical and fast corners than
  sign-off does, and it does not see the shift mode.

Before the run, the pass was tried in a scratch session on run 025's
``5_4_eco.odb`` with its extracted parasitics (no legalization or route):
both new steps ran, the wire buffers went on two nets, and the hold repair
inserted 88 buffers and ended at +0.051 ns with setup unchanged.

ECO stage
---------

The first pass and its two routes repeated run 025 (21 cells added, 130
resized, 419 nets changed, 36 antenna violations after the first route and
none after the second). The second pass::

    [INFO FLW-0723] rerepair: wire buffers on 3 nets: u_steer/net10590 (14 loads, buffer at 3067.1 783.2 um), u_steer/net15482 (3 loads, buffer at 3246.7 832.3 um), u_scale/net10761 (1 loads, buffer at 3273.4 477.5 um)
    [INFO FLW-0725] rerepair: ss_100C_1v60: hold worst slack -0.165 ns, 6 endpoints below zero
    [INFO FLW-0725] rerepair: tt_025C_1v80: hold worst slack -0.178 ns, 61 endpoints below zero
    [INFO FLW-0725] rerepair: ff_n40C_1v95: hold worst slack -0.175 ns, 76 endpoints below zero
    [INFO RSZ-0032] Inserted 88 hold buffers.
    [INFO FLW-0725] rerepair: ss_100C_1v60: hold worst slack 0.377 ns, 0 endpoints below zero
    [INFO FLW-0725] rerepair: tt_025C_1v80: hold worst slack 0.111 ns, 0 endpoints below zero
    [INFO FLW-0725] rerepair: ff_n40C_1v95: hold worst slack 0.051 ns, 0 endpoints below zero
    [INFO FLW-0701] rerepair: ss_100C_1v60: 6 pins over the transition limit, worst clk_tap_97/A 1.098 ns
    [INFO FLW-0703] rerepair: setup worst slack 0.136 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0721] rerepair: added 88 sky130_fd_sc_hd__dlygate4sd3_1
    [INFO FLW-0721] rerepair: added 3 sky130_fd_sc_hd__buf_8
    [INFO FLW-0712] rerepair: 94 cells added, 14 resized, 0 removed, 111149 locked while legalizing
    [INFO FLW-0716] route 3: 0 router violations
    [INFO FLW-0718] ECO: 0 router violations, 0 antenna violations, 0 changed nets without wiring, 0 trunk-rule nets with a one-point segment, after 3 routes and 118.8 min

The stage took 118.8 minutes (106.0 in run 025; this time beside the
placement trial of record 027 at 3 threads) and 4,735,736 um of wire.
Its gate passed. The kit's extraction of ``5_4_eco.odb`` then leaves 6
pins over 1.0 ns at the slow corner, all on ``clk_trunk_quarter_18_out``
(``flow/slew_causes.tcl``, ``build/eco/after.log``)::

    [INFO FLW-0701] after: ss_100C_1v60: 6 pins over the transition limit, worst clk_tap_97/A 1.097 ns
    [INFO FLW-0701] after: tt_025C_1v80: 0 pins over the transition limit, worst  0.000 ns
    [INFO FLW-0703] after: setup worst slack 0.138 ns, total 0.000 ns, 0 endpoints below zero

Sign-off
--------

``make signoff`` took 1 h 53 min after the ECO stage (04:51 to 06:44,
beside the scratch sessions and global route of record 027 at 2 to 3
threads): the final stage 12 minutes, the project's checks and the scan
simulation 18 minutes, and the sign-off run 82 minutes (file times in
``build/``). The sign-off run
ended::

    SIGNOFF FAIL biebrza_src (not signed off): 26 passed; failed: slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The one failure is the pending row for hold, under which nothing fails
any more (``pending/hold/*/*: nothing fails under the pending row``);
the row is now removed. A run of the slack, electrical and clocks groups
alone with the new pending file (``signoff run --only
slack,electrical,clocks --out build/signoff_pend026``) then ended::

    PASS  slack        45 of 45 items passed, 839 s
    SIGNOFF PARTIAL biebrza_src (not signed off): 1 passed; open: clocks, electrical; not run: lock, design, ...

with only the 6 transition pins and the port registers' spread left, both
under their pending rows. No whole sign-off run with the new pending file
was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - Hold, func and shift: slow / typical / fast
     - -0.166 / -0.065 / -0.103 ns (6, 10 and 47 endpoints)
     - +0.372 / +0.209 / +0.110 ns
   * - Setup, func: slow / typical / fast
     - +0.134 / +4.123 / +5.234 ns
     - +0.138 / +4.120 / +5.232 ns
   * - Setup, shift, slow
     - +1.728 ns
     - +1.726 ns
   * - Data pins over 1.0 ns, slow corner
     - 9, worst ``u_scale/_8581_/B`` 1.145 ns
     - 6, all on ``clk_trunk_quarter_18_out``, worst ``clk_tap_97/A`` 1.097 ns
   * - Port registers' clock spread, slow / typical
     - 0.870 / 0.502 ns
     - 0.878 / 0.508 ns
   * - Register clock pins' transition, typical (sign-off's 150 ps)
     - 125.6 ps
     - 125.6 ps
   * - Power (workload, typical), IR drop VDD / VSS
     - 164.2 mW, 1.40 / 1.23 %
     - 164.2 mW, 1.40 / 1.23 %
   * - Routing check, LVS, DRC deck (236 rules), antennas
     - pass, 0 of 107,227 nets open
     - pass, 0 of 107,318 nets open
   * - Equivalence, RTL comparison, gate-level runs, bench, coverage, mutants
     - pass
     - pass

Correction: sign-off's own figure for setup in shift mode at the slow
corner in this run is +0.182 ns (its report, and ``runs/026_worst_paths.txt``);
the +1.726 ns in the table above does not match it. The figure of run 025
was not read again.

The worst setup and hold path of each mode and corner are in
``runs/026_worst_paths.txt`` (``flow/path_excerpts.py``), and the routed
picture ``runs/routed.png`` is this run's (``make report-route``). The
congestion map is run 023's global route, which this run shares.

The project's checks (``build/signoff_own_checks.log``) give the clock
of run 025 within 0.004 ns, as the trunk was not touched:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 025
     - Run 026
   * - Insertion delay, slow / typical / fast (limit 4.0 ns)
     - 4.310 / 2.410 / 1.682 ns
     - 4.312 / 2.411 / 1.683 ns
   * - Skew, slow / typical / fast (limit 0.6 ns)
     - 1.267 / 0.727 / 0.516 ns
     - 1.268 / 0.728 / 0.518 ns
   * - Clock transition (limit 0.5 ns)
     - 0.917 ns at ``clk_tap_97/A``, 0.594 ns on ``clk_trunk_half_4_out``
     - 0.917 ns at ``clk_tap_97/A``, 0.598 ns on ``clk_trunk_half_4_out``
   * - Trunk segments off met3 and met4 at double width
     - 3,221, 11,944 um
     - 3,221, 11,956.7 um
   * - Utilization, four-state outputs, scan shift of the final netlist
     - pass
     - pass (45.06 %, 9 chains)

``detailed_route`` on this machine takes layer limits for the whole block
only (``-bottom_routing_layer``, ``-top_routing_layer``; ``help
detailed_route``), so the trunk rule's nets cannot be barred from met1 and
met2 by the router's options.

Hand-off views
--------------

The views were built again from this run's ``6_final.odb`` with the
commands of ``make handoff``, ``make handoff-check`` and ``make
handoff-check-bad`` (the first two run by their recipe lines, so that the
stage stamps, which the placement change of record 027 alters, did not
start a rebuild). ``flow/handoff.tcl`` wrote the views in 14 minutes,
4.1 to 4.5 minutes a corner. The check passed::

    handoff_check: LEF macro biebrza_src, 5346.58 x 1338.24 um, 300 signal pins
    handoff_check: ok: 300 LEF pins match the RTL's ports by name and direction
    handoff_check: ok: pins on their edges and layers: 84 west on met3, 106 east on met3, 110 south on met2, 0 north
    handoff_check: ok: south pins from x 2499.4 to 2800.2 um on a 5346.6 um edge, within its middle third
    handoff_check: ok: obstruction on met1 covers 99.20 % of the outline
    handoff_check: ok: no obstruction on met5
    handoff_check: PASSED

The 48 arcs of the three models agree with the block's own timing within
0.6 ps (10 ps allowed; 2.6 ps on run 016's database, record 017). The slow
model written without the grade's derate fails, as it must::

    handoff_check: FAIL: ss_100C_1v60: clk to frm_valid late rise: model 4.8515 ns, block 5.1347 ns, -0.2832 ns apart, 0.0100 allowed
    handoff_check: FAIL: ss_100C_1v60: setup of smp0_data[0] rise: model -0.8027 ns, block -0.7157 ns, -0.0870 ns apart, 0.0100 allowed

These views are of run 026, which is not signed off.

What is left
------------

Every miss left is on the clock: the 6 transition pins and the port
registers' spread in sign-off, and the project's insertion, skew,
transition and trunk wiring checks. Their cause is the trunk's detour at
global route and the spread of the routed taps (record 025); record 027
removes the detour at global route by placing at a lower density.
