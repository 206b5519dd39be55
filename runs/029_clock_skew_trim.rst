029 Skew trim in the ECO stage
==============================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clean clone of commit
``86dff13`` at ``/var/cache/biebrza_r029``, whose ``build/`` held run 028's
results through detailed routing (``5_route.odb``). ``86dff13`` differs from
run 028's ``0a8440f`` in the ECO stage's files only (``flow/eco_route.tcl``,
the new ``flow/clock_trim.tcl`` and ``flow/eco.mk``) and in documents, so
the stage stamps from synthesis to detailed routing were unchanged and
those stages were not run again; ``make`` started at the ECO stage. The ECO
stage, the final stage, the project's checks and the sign-off ran in this
run.

The cause
---------

In run 028 the clock skew at the slow corner was 0.615 ns against 0.6 ns
(``flow/check_clock.tcl`` on the final database), 0.599 ns on the kit's
extraction of ``5_route.odb`` and 0.605 ns on that of ``5_4_eco.odb``. The
41 earliest sinks of ``5_4_eco.odb``, traced up their clock paths in a
scratch session on run 028's database (kit's extraction, func mode, the
slow corner's derates)::

    3.076 u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK <- clk_leaf_29:clkbuf_8 <- clk_local_13:clkbuf_16 <- clk_tap_2:clkbuf_16
    ... five more flip-flops of clk_leaf_29 at 3.076 to 3.077 ns
    3.087 u_hist2/u_macro/clk0 <- clk_leaf_1:clkbuf_8 <- clk_local_0:clkbuf_16 <- clk_tap_1:clkbuf_16
    3.154 u_input/g_stream[0].delay_data[0][40]$_DFF_P_/CLK <- clk_leaf_33:clkbuf_8 <- clk_local_15:clkbuf_16 <- clk_tap_6:clkbuf_16
    ...
    latest:
    3.681 u_regs/g_stream[2].vlan_word[8]$_DFF_PN0_/CLK

Seven sinks behind two leaf drivers lie 0.07 ns or more before every
other: six flip-flops of ``clk_leaf_29`` under tap 2 and the ``u_hist2``
SRAM's clock behind ``clk_leaf_1`` under tap 1, both near the west end.
Their leaf drivers are ``clkbuf_8`` on short, light nets, which the tree
builder sized for the placement estimate.

The change
----------

``flow/clock_trim.tcl``, called at the start of the ECO stage's first
repair (``flow/eco_route.tcl``), on the parasitics that the stage extracts
from ``5_route.odb`` with the kit's rules. It takes the sinks and the
latency as ``flow/check_clock.tcl`` does (flip-flop clock pins and the
SRAMs' ``clk0``, late rising arrival with the constraints' derates), and
for the sinks earlier than the latest minus the target it sizes the clock
buffers above them down one drive step (``clkbuf_16`` to ``clkbuf_8``,
``clkbuf_8`` to ``clkbuf_4``), the nearest first. A step is kept only
where the skew falls, the latest arrival does not rise and the transition
at the buffer's loads stays at most 0.40 ns; otherwise the buffer is put
back. The target is 0.53 ns, which leaves 0.07 ns of the limit for the
route anew and for the difference between the kit's extraction and the
check's (0.599 against 0.615 ns in run 028). The smaller cell lies within
the old one's footprint, and the stage legalizes resized cells and then
routes the whole block anew, so the trimmed buffers' nets are routed with
all others. The second repair does not trim: its routes are incremental,
and a resized clock buffer there would reroute trunk-rule nets in a route
that does not start from an unrouted block (record 024).

The stage's lines in this run::

    [INFO FLW-0753] clock trim: 15215 sinks, latency 3.077 to 3.675 ns, skew 0.599 ns, target 0.530 ns
    [INFO FLW-0754] clock trim: round 1: clk_leaf_29 sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_4, skew 0.599 to 0.587 ns, load transition 0.150 ns
    [INFO FLW-0754] clock trim: round 1: clk_leaf_1 sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_4, skew 0.587 to 0.543 ns, load transition 0.352 ns
    [INFO FLW-0754] clock trim: round 1: clk_local_13 sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkbuf_8, skew 0.543 to 0.515 ns, load transition 0.101 ns
    [INFO FLW-0755] clock trim: round 1: clk_local_0 sky130_fd_sc_hd__clkbuf_16 kept: sized down it gave skew 0.515 ns, latest 3.675 ns, load transition 0.045 ns
    [INFO FLW-0756] clock trim: 3 buffers sized down, skew 0.599 to 0.515 ns, latency 3.160 to 3.675 ns

``clk_local_13`` drives trunk-rule net ``clk_local_13_out``; the latest sink
did not move.

On the kit's extraction of the ECO stage's result (``build/eco/after/``),
``flow/check_clock.tcl`` at the slow corner, func mode, in a scratch folder
(run 028's figures: 0.605 ns skew, 3.681 ns latest)::

    check_clock: ok: ss_100C_1v60 func: insertion delay 3.684 ns at u_regs/g_stream[2].vlan_word[8]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: ok: ss_100C_1v60 func: skew 0.530 ns, latency 3.154 ns at u_input/g_stream[0].delay_data[0][40]$_DFF_P_/CLK to 3.684 ns at u_regs/g_stream[2].vlan_word[8]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ss_100C_1v60 func: slew at most 0.475 ns at clk_tap_8/A over 34182 pins on 9342 clock nets, limit 0.5 ns

The route anew moved the skew by 0.015 ns, from the trim's 0.515 ns to
0.530 ns.

ECO stage
---------

98.3 minutes in its OpenROAD session at 12 threads (101.5 in run 028).
The first repair added and resized what run 028's did, give or take three
cells; the route anew and the antenna rounds ended without violations::

    [INFO FLW-0712] repair: 12 cells added, 104 resized, 0 removed, 114789 locked while legalizing
    [INFO FLW-0716] route 1: 0 router violations
    [INFO FLW-0717] route 1: 36 antenna violations, repair and route again
    [INFO FLW-0716] route 2: 0 router violations
    [INFO FLW-0725] rerepair: ff_n40C_1v95: hold worst slack 0.119 ns, 0 endpoints below zero
    [INFO FLW-0712] rerepair: 1 cells added, 30 resized, 0 removed, 114922 locked while legalizing
    [INFO FLW-0716] route 4: 0 router violations
    [INFO FLW-0718] ECO: 0 router violations, 0 antenna violations, 0 changed nets without wiring, 0 trunk-rule nets with a one-point segment, after 4 routes and 98.3 min
    [INFO FLW-0720] 5_4_eco.odb written: 13 cells added, 134 resized, 0 removed

After the stage, with the kit's extraction, no pin is over the transition
limit at any corner and setup is +0.106 ns at the slow corner
(``FLW-0701``, ``FLW-0703``); no wire buffer and no hold delay cell was
needed.

Stage times
-----------

From 16:24 to 20:08 at 12 threads, 3 h 44 min: the ECO stage with its
extractions 109 minutes (98.3 in its OpenROAD session), the final stage 14
minutes, the project's checks and the scan simulation 19 minutes, the
sign-off run 81 minutes and the grade check 12 seconds. A scratch route
session of 3 threads (below) and, from 18:31, the figure run ran beside it.

The project's checks on the final database
------------------------------------------

``make signoff`` ran ``flow/check_clock.tcl`` in a session for each corner
and mode (parasitics from the final stage's SPEF)::

    check_clock: ok: ss_100C_1v60 func: insertion delay 3.534 ns at u_regs/g_stream[0].dst_mac_hi_word[9]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: ok: ss_100C_1v60 func: skew 0.543 ns, latency 2.992 ns at u_input/g_stream[0].delay_data[0][40]$_DFF_P_/CLK to 3.534 ns at u_regs/g_stream[0].dst_mac_hi_word[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ss_100C_1v60 func: slew at most 0.428 ns at clk_tap_8/A over 34182 pins on 9342 clock nets, limit 0.5 ns
    check_clock: ok: tt_025C_1v80 func: skew 0.261 ns, latency 1.652 ns at u_input/g_stream[0].g_queue[2].g_entry[0].entry_q[3]$_DFF_P_/CLK to 1.913 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ff_n40C_1v95 func: skew 0.183 ns, latency 1.143 ns at u_input/g_stream[0].g_queue[2].g_entry[0].entry_q[3]$_DFF_P_/CLK to 1.326 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: PASSED in 6 sessions
    clock_wiring: 2888 trunk segments off met3 and met4 at double width, 11272.5 um, on 675 nets; by layer: met2 1714, met1 1174
    clock_wiring: 1585 of these segments lie near a pin but are longer than a stub of 3 tracks
    clock_wiring: FAILED with 2888 misses
    check_utilization: PASSED
    xcheck: PASSED
    scan_sim: PASSED: 9 chains, lengths 1900 1901 1901 1901 1901 1901 1901 1901 124

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 029
   * - Skew, slow / typical / fast
     - 0.615 / 0.291 / 0.196 ns
     - 0.543 / 0.261 / 0.183 ns
   * - Insertion delay, slow / typical / fast
     - 3.532 / 1.911 / 1.325 ns
     - 3.534 / 1.913 / 1.326 ns
   * - Earliest sink, slow
     - 2.917 ns (``clk_leaf_29``'s flip-flops)
     - 2.992 ns (``clk_leaf_33``'s flip-flops)
   * - Clock transition, slow
     - 0.428 ns at ``clk_tap_8/A``
     - 0.428 ns at ``clk_tap_8/A``
   * - Trunk segments off met3 and met4 at double width
     - 2,877, 11,234 um
     - 2,888, 11,273 um
   * - Utilization, routed
     - 49.62 %
     - 49.62 %

Every project check passes but the trunk wiring. Its report is
``runs/029_clock_wiring.rpt``: of 136,875 um of trunk wiring outside pin
access, 3,018 um lie on met1 and 8,255 um on met2 at minimum width.

Sign-off
--------

``make signoff``'s own run (``signoff run -j 12 --record --out
build/signoff_full``, on ``86dff13``'s pending file) ended::

    SIGNOFF PASS biebrza_src: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in that folder, which has no locked limits
beside it; the release run below compared them. Its figures equal those of
the figure run that ``9c43498`` committed (``runs/signoff.csv`` the same to
the last digit): ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j
3`` in a clean clone of ``86dff13`` at ``/work/r029`` with ``build/``
linked to this run's, 18:31 to 19:24::

    figures: bench_instant_cycles=192 synth_cells=90956 die_area_um2=7.155e+06 core_area_um2=7.012e+06 cell_area_um2=1.1265e+06 wire_length_um=5.4391e+06 power_mw=169.26 period_ns=13.333 setup_slack_ns=0.1057 hold_slack_ns=0.15313 timed_endpoints=88672 exceptions=9 excepted_endpoints=11488 max_delays_ns=10

From the items of ``build/signoff_full``:

- slack: setup +0.106 ns at the slow corner in func mode, from
  ``u_regs/addr_q[4]`` to the enable of clock gate ``clk_gate_103_19`` (run
  028: +0.130 ns on the same kind of path), +4.157 ns typical, +5.188 ns
  fast, +0.737 ns slow in shift mode; hold +0.476 / +0.274 / +0.153 ns in
  both modes (``runs/029_worst_paths.txt``, ``flow/path_excerpts.py`` on the
  figure run's timing reports);
- clocks: port registers' spread 0.238 ns at the slow corner (mean 3.170 ns,
  ``u_input/g_stream[0].delay_data[0][17]`` at 2.932 ns), 0.120 ns typical,
  0.085 ns fast, 0 of 401 port registers over 0.5 ns; register clock pins'
  transition 121.6 ps at the typical corner against 150 ps;
- electrical: no pin over a transition or capacitance limit at any corner or
  mode, worst data transition ``u_steer/s4_raw[31]$_DFF_P_/D`` 0.883 ns slow;
- IR drop 1.412 % on VDD (25.4 mV) and 1.256 % on VSS (22.6 mV); power
  169.3 mW, 60.8 mW of it clock and 80.8 mW SRAMs; both estimates with 8 mW
  per SRAM;
- LVS: 649,981 instances, 116,810 nets and 302 ports compared, no opens or
  shorts; DRC deck (236 rules) clean and the GDS holds the database's shapes;
  routing check (5,439,070 um, 834,295 vias) and antennas pass;
- equivalence, RTL comparison, all 24 gate-level runs, bench (16 of 16),
  coverage (99.07 % lines, 98.13 % branches), mutants (30 of 30, control 20
  of 20), crossings, structure, SDC and outline goals pass.

The grade check read every timing run of ``build/signoff_full`` and passed.

Trunk wiring: what was tried in this session
--------------------------------------------

The trunk rule (``flow/route_pre.tcl``) sets width and spacing on met3 and
met4, and ``MIN_CLK_ROUTING_LAYER = met3`` holds the clock nets to met3 and
met4 at global route. On run 028's ``5_4_eco.odb`` the block's clock layer
range is met3 to met4 (``getMinLayerForClock`` 4, ``getMaxLayerForClock``
5, routing levels), and the ECO stage routed the block anew with that range
in the database, yet 2,877 trunk segments came out on met1 and met2: the
detailed router does not hold clock nets to it. ``detailed_route
-bottom_routing_layer`` is refused on this machine (``DRT-0509``:
deprecated, use ``set_routing_layers``), and ``set_routing_layers`` sets
layer ranges for all signal nets or all clock nets of the block, not for
single nets.

A scratch session of 3 threads in ``/var/cache/wire_study``, beside this run,
removed the wiring of the 964 trunk-rule nets of run 028's ``5_4_eco.odb``
and routed them again with ``set_routing_layers -signal met1-met4 -clock
met3-met4``. The router stopped after pin access, twice (with the filler
cells in place and removed)::

    [ERROR DRT-1231] Pin u_regs/src_mac_lo\[29\]$_DFF_PN0_/RESET_B does not have access point

so no route of the trunk-rule nets apart from the others was judged. This is
no attempt that the flow could take: records 023 and 024 found that routes
started in a new session on a routed database left trunk-rule nets open or
did not converge.
The miss stays in ``signoff/pending``.

Hand-off views
--------------

``flow/handoff.tcl``, ``flow/handoff_check.tcl`` and ``make
handoff-check-bad`` on this run's ``6_final.odb`` (the commands of ``make
handoff`` and ``make handoff-check``, run directly in the run's clone,
19:14 to 19:38, 4 threads): every view built, and the check passed: 48 arcs
of the three models within 1.4 ps of the block's own timing (10 ps
allowed), 300 LEF pins equal to the RTL's ports on their edges and layers,
5,346.58 x 1,338.24 um in LEF and models, met1 to met4 obstructed over
99.20 % of the outline and met5 free. The slow model written without the
grade fails, as it must::

    handoff_check: FAIL: ss_100C_1v60: clk to frm_valid late rise: model 4.6857 ns, block 4.9603 ns, -0.2745 ns apart, 0.0100 allowed
    handoff_check: FAIL: ss_100C_1v60: setup of smp0_data[0] rise: model -0.7111 ns, block -0.6139 ns, -0.0973 ns apart, 0.0100 allowed

The release run
---------------

``signoff run signoff/biebrza_src.toml --release -j 6 --out
build/signoff_release`` in a clean clone of ``9c43498`` at ``/work/rel029``
(``86dff13`` with this run's recorded figures and pending rows), whose
``build/`` links to this run's, 19:24 to 20:38, beside ``make signoff``'s
own sign-off run, the hand-off views and a CI run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 1971 s
    PASS  clocks       16 of 16 items passed, 2456 s
    PASS  drc          3 of 3 items passed, 4438 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS biebrza_src: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed with the release bars applied, and its figures equal
the recorded ones. ``flow/check_grade_runs.py`` on its timing runs passed
(6 timing runs); its table is ``runs/029_grade_runs.rst``. The clock wiring
report of the release database is ``runs/029_clock_wiring.rpt``.

The block is not signed off in full, since one of the project's own checks
misses: the trunk wiring (2,888 segments on met1 and met2). It stays in
``signoff/pending``.

Next for the trunk wiring
-------------------------

Not tried: the trunk rule could name met1 and met2 too, with a width that
makes a run on them dear to the router (the rule's width applies to every
segment of the net on that layer), so that only the via stacks at the pins
stay below met3. Whether the router's pin access then still finds an access
point at the buffers' pins, and what it does to the route's convergence,
would be judged by a route of the whole block, as the ECO stage does (some
100 minutes at 12 threads), before the rule is put into the flow.
