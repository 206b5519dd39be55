028 The placement at density 0.30 routed
=========================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clean clone of commit
``0a8440f`` at ``/var/cache/biebrza_r028``, whose ``build/`` held run 027's
results through global route. Run 027 built them from the same inputs as
``0a8440f`` (its target density 0.30 given on the command line, the value
that ``flow/config.mk`` carries from ``b8555cd``; the other flow files are
the same), so the stage stamps were written for ``0a8440f``'s files and the
stages from synthesis to global route were not run again. Detailed routing,
the ECO stage, the final stage, the project's checks and the sign-off ran in
this run. The stages before detailed routing ran from a clean clone in CI
(placement, ``.ci/run`` on ``3746b25``) and in run 027 (clock tree and
global route).

Record 027 judged this placement through global route: no overflow after
10 extra iterations, the trunk rule kept on every net, the worst trunk net at
1.40 times its pins' half-perimeter, setup +0.205 ns at the end of the
global-route repair. Two conditions for starting detailed routing were not
met there: setup at least 0.3 ns at global route, and the clock at its
targets with 0.3 ns to spare (3.954 ns of insertion at the clock tree
stage). The run was started anyway, since the global-route estimate could
not show the routed clock, which was the open question of record 027.

Detailed routing
----------------

The route stage (``do-5_2_route``) took 1 h 15 min at 12 threads (1 h 46 min
in run 023). The first route started at 51,862 violations (59,791 in run
023) and ended at 0 after 5 optimization passes; the antenna rounds found 91
and then 2 violations and routed them to 0. Wire: 5,439,379 um, against
4,742,226 um in run 023, as the cells are spread over more of the strip.

Routed clock before the ECO stage
---------------------------------

``flow/check_clock.tcl`` on ``5_route.odb`` with the ECO stage's
extraction of it (OpenRCX with the kit's rules, ``build/eco/before/``), func
mode, slow and typical corners, in a scratch folder::

    check_clock: ok: ss_100C_1v60 func: insertion delay 3.675 ns at u_regs/g_stream[1].appid_word[6]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: ok: ss_100C_1v60 func: skew 0.599 ns, latency 3.077 ns at u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK to 3.675 ns at u_regs/g_stream[1].appid_word[6]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ss_100C_1v60 func: slew at most 0.477 ns at clk_tap_8/A over 34182 pins on 9342 clock nets, limit 0.5 ns
    check_clock: ok: tt_025C_1v80 func: insertion delay 1.942 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: ok: tt_025C_1v80 func: skew 0.285 ns, latency 1.657 ns at u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK to 1.942 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: tt_025C_1v80 func: slew at most 0.306 ns at clk_tap_8/A over 34182 pins on 9342 clock nets, limit 0.5 ns

Routed at density 0.50 (run 025, kit's extraction of the ECO stage's
route), the same checks gave 4.632 ns of insertion and 1.418 ns of skew at
the slow corner, and two trunk nets over the clock transition limit. With
the channel no longer packed, the routed taps keep the balance of the clock
tree stage: this is the cause that record 027 named. The skew at the slow
corner is 1 ps inside its limit.

``flow/clock_wiring.tcl`` on the same database still finds 2,899 trunk
segments off met3 and met4 at double width (11,302 um on 676 nets, 1,725 on
met2 and 1,174 on met1), most of them on the local clock nets that the check
counts as trunk by their loads; 3,221 in run 026.

The ECO stage's extraction of ``5_route.odb`` (``FLW-0701``, ``FLW-0703``)
has one data pin over 1.0 ns at the slow corner (``u_steer/s4_raw[24]$_DFF_P_/D``,
1.073 ns), none at the typical and fast corners, and setup +0.171 ns at the
slow corner.

ECO stage
---------

``make eco`` (within ``make signoff``) took 101.5 minutes at 12 threads
(118.8 in run 026) and passed its gate::

    [INFO FLW-0703] before: setup worst slack 0.171 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0712] repair: 12 cells added, 101 resized, 0 removed, 114792 locked while legalizing
    [INFO FLW-0744] wiring removed from all 108912 routed signal nets; the block is routed anew on its guides
    [INFO FLW-0717] route 1: 36 antenna violations, repair and route again
    [INFO FLW-0716] route 2: 0 router violations
    [INFO FLW-0701] routed: ss_100C_1v60: 0 pins over the transition limit, worst  0.000 ns
    [INFO FLW-0703] routed: setup worst slack 0.125 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0723] rerepair: wire buffers on 0 nets:
    [INFO FLW-0725] rerepair: ss_100C_1v60: hold worst slack 0.488 ns, 0 endpoints below zero
    [INFO FLW-0725] rerepair: tt_025C_1v80: hold worst slack 0.228 ns, 0 endpoints below zero
    [INFO FLW-0725] rerepair: ff_n40C_1v95: hold worst slack 0.120 ns, 0 endpoints below zero
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0712] rerepair: 1 cells added, 33 resized, 0 removed, 114916 locked while legalizing
    [INFO FLW-0718] ECO: 0 router violations, 0 antenna violations, 0 changed nets without wiring, 0 trunk-rule nets with a one-point segment, after 4 routes and 101.5 min
    [INFO FLW-0720] 5_4_eco.odb written: 13 cells added, 134 resized, 0 removed

Hold needed no delay cell this time (88 in run 026), since the routed clock
no longer puts some capture registers 0.5 ns behind their launch. The kit's
extraction of ``5_4_eco.odb`` (``build/eco/after.log``) has no pin over
1.0 ns at any corner and setup +0.130 ns at the slow corner.

``flow/check_clock.tcl`` on ``5_4_eco.odb`` with that extraction, func
mode, in a scratch folder: insertion 3.681 ns, skew 0.605 ns (over by 5 ps)
and clock transition 0.475 ns at the slow corner; 1.943, 0.286 and 0.304 ns
at the typical corner. The ECO stage's route from guides moved the skew by
6 ps.

Final stage and the project's checks
------------------------------------

The final stage (fill, final report, GDS) took about 17 minutes. The
project's checks on ``6_final.odb`` with the flow's extraction
(``build/signoff_own_checks.log``)::

    check_clock: ok: ss_100C_1v60 func: insertion delay 3.532 ns at u_regs/g_stream[0].dst_mac_hi_word[9]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: FAIL: ss_100C_1v60 func: skew 0.615 ns, latency 2.917 ns at u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK to 3.532 ns at u_regs/g_stream[0].dst_mac_hi_word[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ss_100C_1v60 func: slew at most 0.428 ns at clk_tap_8/A over 34182 pins on 9342 clock nets, limit 0.5 ns
    check_clock: ok: tt_025C_1v80 func: skew 0.291 ns, latency 1.621 ns at u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK to 1.911 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ff_n40C_1v95 func: skew 0.196 ns, latency 1.129 ns at u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK to 1.325 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: FAILED in 1 of 6 sessions
    clock_wiring: 2877 trunk segments off met3 and met4 at double width, 11233.9 um, on 675 nets; by layer: met2 1709, met1 1168
    clock_wiring: 1584 of these segments lie near a pin but are longer than a stub of 3 tracks
    check_utilization: final 49.62% of the core's 7012020 um2: cells 1126515 um2 (114962), taps 76597 um2 (61219), macros 2276308 um2 (8); fill and decap 3337202 um2 (473784) not counted, +4.56 points since the floorplan
    check_utilization: PASSED
    xcheck: PASSED

The scan shift simulation of the final netlist passed all 9 chains
(``build/signoff_scan.log``).

The skew at the slow corner misses by 15 ps. The earliest sinks are under
tap 2 (x 273 um, near the west end) from 2.917 ns, the latest under taps
125 to 131 (x 3,737 um) up to 3.532 ns, and the sinks under one tap spread
by about 0.25 ns. Insertion delay and clock transition are met at every
corner and mode (run 026: 4.312 ns and 0.917 ns at the slow corner).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 026 (density 0.50)
     - Run 028 (density 0.30)
   * - Insertion delay, slow / typical / fast (limit 4.0 ns)
     - 4.312 / 2.411 / 1.683 ns
     - 3.532 / 1.911 / 1.325 ns
   * - Skew, slow / typical / fast (limit 0.6 ns)
     - 1.268 / 0.728 / 0.518 ns
     - 0.615 / 0.291 / 0.196 ns
   * - Clock transition, slow (limit 0.5 ns)
     - 0.917 ns at ``clk_tap_97/A``
     - 0.428 ns at ``clk_tap_8/A``
   * - Trunk segments off met3 and met4 at double width
     - 3,221, 11,956.7 um on 607 nets
     - 2,877, 11,233.9 um on 675 nets
   * - Utilization (floorplan / final)
     - 45.06 / 49.10 %
     - 45.06 / 49.62 %

Hand-off views
--------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` in
the run's folder, on its ``6_final.odb``. The views took 15 minutes (293,
243 and 318 s for the three corners' models). The check passed: 300 LEF
pins equal to the RTL's ports and on their edges, 5,346.58 x 1,338.24 um,
met1 to met4 obstructed over 99.20 % of the outline and met5 free, and the
48 arcs of the three models within 1.4 ps of the block's own timing (10 ps
allowed). The slow model written without the grade fails, as it must::

    handoff_check: FAIL: ss_100C_1v60: clk to frm_valid late rise: model 4.6894 ns, block 4.9642 ns, -0.2747 ns apart, 0.0100 allowed
    handoff_check: FAIL: ss_100C_1v60: setup of smp0_data[0] rise: model -0.7198 ns, block -0.6225 ns, -0.0973 ns apart, 0.0100 allowed

Sign-off's figures
------------------

A release run compares its figures with ``runs/signoff.csv`` and cannot
write it. The figures were recorded by a run of the checks that give them,
in a clean clone of ``b559a8a`` (``0a8440f`` with the pending rows for
transition and the port registers' spread removed) with ``build/`` linked
to this run's: ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record
-j 6``, 40 minutes, every check passed::

    figures: bench_instant_cycles=192 synth_cells=90956 die_area_um2=7.155e+06 core_area_um2=7.012e+06 cell_area_um2=1.1265e+06 wire_length_um=5.4389e+06 power_mw=169.27 period_ns=13.333 setup_slack_ns=0.12981 hold_slack_ns=0.15221 timed_endpoints=88672 exceptions=9 excepted_endpoints=11488 max_delays_ns=10

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 028
   * - Setup, func: slow / typical / fast
     - +0.138 / +4.120 / +5.232 ns
     - +0.130 / +4.159 / +5.189 ns
   * - Setup, shift, slow
     - +0.182 ns
     - +0.717 ns
   * - Hold, both modes: slow / typical / fast
     - +0.372 / +0.209 / +0.110 ns
     - +0.474 / +0.274 / +0.152 ns
   * - Wire, sign-off's count
     - 4,735,737 um, 826,517 vias
     - 5,438,946 um, 834,253 vias
   * - Power, workload at tt_025C_1v80 (SRAMs an estimate at 8 mW each)
     - 164.2 mW, clock 55.9 mW
     - 169.3 mW, clock 60.8 mW
   * - Cells placed, cell area
     - 111,257, 1,091,055 um2
     - 114,962, 1,126,515 um2

The worst setup and hold path of each mode and corner are in
``runs/028_worst_paths.txt`` (``flow/path_excerpts.py`` on that run's
timing reports). The worst setup path at the slow corner runs from
``u_regs/addr_q[1]`` to a clock gate's enable, as in run 026.
``runs/routed.png`` is this run's final layout (``flow/route_image.py`` on
``6_final.def``); the congestion map ``runs/congestion.png`` is run 027's
global route, which this run routed.

Sign-off in ``make signoff``
----------------------------

``make signoff``'s own sign-off run (``signoff run -j 12 --record --out
build/signoff_full``, in the clone of ``0a8440f``, whose pending file still
had the rows for data transition and the port registers' spread) took 87
minutes, 12:23 to 13:50, beside the figure run above and the release run
below, and ended::

    FAIL  electrical   19 of 20 items passed, 1672 s
            fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row biebrza_src:electrical:slew/*/ss_100C_1v60: remove the row
    FAIL  clocks       16 of 17 items passed, 2169 s
            fail pending/port_skew/*: nothing fails under the pending row biebrza_src:clocks:port_skew/*: remove the row
    SIGNOFF FAIL biebrza_src (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed apart from those two rows, which ``b559a8a`` had
removed. ``lock`` was not applicable in that folder, which has no locked
limits beside it; the release run below compared them. Its recorded figures
equal the figure run's (``runs/signoff.csv`` the same to the last digit).
From its items:

- clocks: port registers' spread 0.311 ns at the slow corner (mean 3.170 ns,
  earliest ``u_input/g_stream[0].delay_data[0][7]`` at 2.859 ns), 0.154 ns
  typical, 0.097 ns fast, 0 of 401 port registers over 0.5 ns; register clock
  pins' transition 121.6 ps at the typical corner against 150 ps;
- electrical: no pin over a transition or capacitance limit at any corner or
  mode, worst data transition ``u_steer/s4_raw[31]$_DFF_P_/D`` 0.883 ns slow;
- IR drop 1.412 % on VDD (25.4 mV) and 1.256 % on VSS (22.6 mV); power
  169.3 mW; both estimates with 8 mW per SRAM;
- LVS: 649,973 instances, 116,810 nets and 302 ports compared, no opens or
  shorts; DRC deck (236 rules) clean and the GDS holds the database's shapes;
  routing check and antennas pass;
- equivalence, RTL comparison, all 24 gate-level runs, bench (16 of 16),
  coverage (99.07 % lines, 98.13 % branches), mutants (30 of 30, control 20
  of 20), crossings, structure, SDC and outline goals pass.

The grade check read every timing run of ``build/signoff_full`` and passed
(6 timing runs).

A fix for the skew, judged in a scratch session
-----------------------------------------------

The skew at the slow corner is set by a few early sinks: seven sinks lie
within 50 ps of the earliest, against 119 within 50 ps of the latest. Six
flip-flops ``u_input/g_stream[0].delay_data[0][...]`` at 2.917 ns are
driven by ``clk_leaf_29`` (``clkbuf_8``, 6 loads, under tap 2), and the
clock pin of ``u_hist2/u_macro`` at 2.920 ns by ``clk_leaf_1`` (``clkbuf_8``,
one load, under tap 1); the next sink is at 2.992 ns. The latest sinks are
behind clock gate copies under taps 125 to 131.

On a scratch copy of the final database, with the routed SPEF kept for every
net, ``flow/check_clock.tcl`` at the slow corner (func) gives:

.. list-table::
   :header-rows: 1

   * - Change
     - Skew, slow
     - Insertion, slow
   * - none (run 028)
     - 0.615 ns
     - 3.532 ns
   * - ``clk_leaf_29`` and ``clk_leaf_1`` from ``clkbuf_8`` to ``clkbuf_4``
     - 0.559 ns
     - 3.532 ns
   * - ``clk_leaf_29`` to ``clkbuf_4`` and ``clk_tap_1`` from ``clkbuf_16`` to ``clkbuf_8``
     - 0.565 ns
     - 3.532 ns

With the first change the SRAM clock pin's transition rises from 0.206 to
0.328 ns (0.475 ns when the touched nets are estimated from placement
instead), and the typical and fast skews fall to 0.262 and 0.182 ns; the
worst setup and hold slacks of the block did not move in that session.
The changed cells were not legalized, their pins were not routed again and
nothing was extracted again, so this is no result of the flow. Put as a
scripted step of the ECO stage, with its route and extraction, it is the
next change to try for the skew.

The release run
---------------

``signoff run signoff/biebrza_src.toml --release -j 8 --out
build/signoff_release`` in a clean clone of ``b0f183e`` at ``/work/rel``,
whose ``build/`` links to this run's, 13:01 to 14:25 (a first start at
13:00 in a folder without the locked limits beside it was stopped after 34
seconds, since ``lock`` would not have been compared there)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 1686 s
    PASS  clocks       16 of 16 items passed, 2251 s
    PASS  drc          3 of 3 items passed, 4972 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS biebrza_src: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed with the release bars applied, and its figures equal
the recorded ones. ``flow/check_grade_runs.py`` on its timing runs passed
(6 timing runs); its table is ``runs/028_grade_runs.rst``. The clock wiring
report of the release database is ``runs/028_clock_wiring.rpt``.

The block is still not signed off in full, since two of the project's own
checks miss: the clock skew at the slow corner (0.615 ns against 0.6 ns) and
the trunk wiring (2,877 segments on met1 and met2). Both stay in
``signoff/pending``.
