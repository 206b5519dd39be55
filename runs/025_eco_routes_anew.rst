025 The ECO stage routes the block anew
=======================================

Run 023's ``5_route.odb`` (commit ``36956cb``, record 023) through the
ECO stage of commit ``89c15ed``, ``make eco NUM_CORES=12`` in
``build/``, then the final stage and a full sign-off. Placement, clock
tree, global and detailed route are those of run 023: their inputs did
not change, and those stages were not run again.

Why the stage routes the whole block
------------------------------------

Records 023 and 024 found that every route that the ECO stage started on
a routed database read from disk went wrong on the trunk-rule nets:

- In run 023's stage, whose routes left the trunk-rule nets free, the first
  route wrote 188 of them with one-point paths, which left them open
  (record 024; none in ``5_route.odb``).
- With the trunk-rule nets held as fixed shapes (record 024), the first
  route ended with 2 violations against held nets that it could not mend,
  and each later route failed in a new way. Three trials on that route's
  database, in sessions of their own, began with some 1,540 to 1,640
  violations and did not converge.

The detailed-route stage, in contrast, routes the block from guides alone
and then routes the changes of its antenna rounds in the same session, and
its ``5_route.odb`` has no trunk-rule net with a one-point path. The
OpenROAD build on this machine has router callbacks on the database for
new, removed, moved and resized cells and for pins connected and
disconnected (``drt::DesignCallBack`` in its symbol table); it has none for
wiring removed.

So the stage now routes as the route stage does (``flow/eco_route.tcl``):

1. Repair with the parasitics extracted from ``5_route.odb`` at each
   corner (unchanged), and legalize the new and resized cells (unchanged).
2. Remove the wiring of every signal net and route the block anew on its
   guides, with the route stage's settings (64 iterations at most), then
   the route stage's antenna rounds: ``repair_antennas`` and a route, while
   violations are left, three rounds at most.
3. In the same session, extract that routed database at each corner with
   the kit's rules (``flow/eco_extract.tcl``, as ``flow/eco.mk`` does
   before the stage), read the three SPEFs, repair once more with the same
   margins, so that the diodes of the antenna rounds are in the repair's
   view (review row C4), legalize, and route the changes in the same
   session, with antenna rounds after it.

The holding of trunk-rule nets (``flow/eco_hold.tcl``) is gone; its
count of trunk-rule nets with a one-point path stays
(``flow/trunk_segments.tcl``, ``FLW-0734``, read by ``flow/eco_gate.py``),
and so does the bar on buffers of drive 1 and 2. The list of nets to route
again after a DRT-1231 stop (``eco_access_nets.txt``) is gone too: a route
from guides alone computes every pin's access afresh.

The routed clock of run 023, closed
-----------------------------------

Record 023 measured the clock on run 023's final database, in which the
ECO stage had opened 174 trunk-rule nets, and with the flow's own
extraction (``6_final.spef``). ``flow/check_clock.tcl`` was run on
``5_route.odb``, in which no trunk-rule net is open, with the kit's
extraction of each corner that the ECO stage reads
(``build/eco/before``), func mode::

    check_clock: FAIL: ss_100C_1v60 func: insertion delay 4.640 ns at u_regs/coef_wdata[27]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: FAIL: ss_100C_1v60 func: skew 1.430 ns, latency 3.210 ns at u_input/g_stream[2].delay_data[0][47]$_DFF_P_/CLK to 4.640 ns at u_regs/coef_wdata[27]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: FAIL: ss_100C_1v60 func: slew 1.098 ns at clk_tap_97/A, 7 pins over 0.5 ns on net clk_trunk_quarter_18_out driven by clk_trunk_quarter_18 (sky130_fd_sc_hd__clkbuf_16)
    check_clock: FAIL: ss_100C_1v60 func: slew 0.697 ns at clk_trunk_quarter_17/A, 7 pins over 0.5 ns on net clk_trunk_half_4_out driven by clk_trunk_half_4 (sky130_fd_sc_hd__clkbuf_16)
    check_clock: ok: tt_025C_1v80 func: insertion delay 2.503 ns at u_coef/coef_rdata[13]$_DFFE_PN0P_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: FAIL: tt_025C_1v80 func: skew 0.779 ns, latency 1.724 ns at u_coef/product_carry[11]$_DFF_P_/CLK to 2.503 ns at u_coef/coef_rdata[13]$_DFFE_PN0P_/CLK, limit 0.6 ns
    check_clock: FAIL: tt_025C_1v80 func: slew 0.734 ns at clk_tap_97/A, 7 pins over 0.5 ns on net clk_trunk_quarter_18_out driven by clk_trunk_quarter_18 (sky130_fd_sc_hd__clkbuf_16)
    check_clock: ok: ff_n40C_1v95 func: insertion delay 1.655 ns at u_coef/coef_rdata[13]$_DFFE_PN0P_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: ok: ff_n40C_1v95 func: skew 0.510 ns, latency 1.145 ns at u_coef/product_carry[11]$_DFF_P_/CLK to 1.655 ns at u_coef/coef_rdata[13]$_DFFE_PN0P_/CLK, limit 0.6 ns
    check_clock: FAIL: ff_n40C_1v95 func: slew 0.537 ns at clk_tap_97/A, 6 pins over 0.5 ns on net clk_trunk_quarter_18_out driven by clk_trunk_quarter_18 (sky130_fd_sc_hd__clkbuf_16)

Eight trunk nets in all are over the clock transition limit at the slow
corner (0.512 to 1.098 ns). So with the nets closed and the kit's
extraction the slow corner's insertion delay misses its limit too
(4.640 ns, against the 3.385 ns of record 023), and the skew is about the
same (1.430 ns). Record 023's insertion and clock-transition figures are
not the routed clock's.

Where the time goes, from the same log's arrivals by tap at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Taps
     - Sinks
     - Earliest to latest sink (ns)
   * - 0 to 24 (quarter 0, west end)
     - 2,223
     - 3.210 to 3.664
   * - 25 to 93
     - 6,677
     - 3.244 to 3.944
   * - 94 to 98, on ``clk_trunk_quarter_18_out``
     - 651
     - 4.386 to 4.640
   * - 99 to 144
     - 5,664
     - 3.281 to 4.161

Taps 94 to 98 are 0.22 to 0.48 ns later than any other. They sit at x =
2,982 to 3,157 um, at the west end of the third quarter of the strip;
their quarter buffer stands at the quarter point, x = 4,000 um, as
``flow/htree.tcl`` places every quarter buffer of that side, and its half
buffer ``clk_trunk_half_4`` at x = 2,869 um. So the clock runs 1,132 um
east on the half net and 843 to 1,018 um back west on the quarter net
(cell origins from ``5_route.odb``).
Both nets are also routed far longer than their pins' bounding boxes
(routed length from ``dbWire``, bounding box half-perimeter of the pins,
``5_route.odb``):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Pins' half-perimeter (um)
     - Routed (um)
     - Ratio
   * - ``clk_trunk_quarter_18_out``
     - 7
     - 1,222
     - 3,799
     - 3.11
   * - ``clk_trunk_half_4_out``
     - 7
     - 1,230
     - 2,856
     - 2.32
   * - the other 32 root, half and quarter nets
     - 3 to 15
     - 435 to 1,312
     - 451 to 2,030
     - 1.02 to 1.69

The detour is the global router's: in ``5_1_grt.odb`` the guides of
``clk_trunk_quarter_18_out`` extend 2,481 um on met3 and 2,046 um on met4
(``clk_trunk_quarter_17_out``, beside it: 1,128 and 487 um). Every quarter
net of a side starts at the same quarter point and runs along the
channel's met3 at double width and spacing, beside the half nets, by the
design of ``flow/htree.tcl``; how many run side by side at the detour was
not counted. The stretch that the two nets cross is one of the most
crowded of the channel: in the congestion map of the global route
(``runs/congestion.png``, whose table ``make report-route`` writes), the
tiles of the channel's rows at y = 560 to 790 um outside the SRAMs have a
mean usage of 80 to 84 % of their capacity over all layers from x = 3,000
to 4,000 um, with 927 tiles at 90 % or more, against 41 to 52 % east of
x = 4,000 um; only x = 2,000 to 2,500 um is as full (680 tiles at 90 % or
more). ``clk_trunk_half_4_out`` is the half net whose trunk rule the
global router took off to end without overflow (record 023).

Without taps 94 to 98 the spread is still 3.210 to 4.161 ns (0.951 ns),
against the 0.354 ns to which the clock tree stage balanced the taps with
placement parasitics: the taps near the quarter points arrive earlier,
and the far ones later, than the placement estimate said.

One change to the trunk was tried at the clock tree stage, in a build
folder of its own at 3 threads beside this run's sign-off, on run 023's
placement: each quarter buffer stood in the middle of its taps' stretch
of the channel instead of at the quarter point, taps west and east of the
quarter point went to different quarter buffers, a quarter buffer's load
was estimated over that stretch, and each half buffer drove the quarter
buffers of one stretch. ``flow/htree.tcl`` then built 5 half and 20
quarter buffers (7 and 25 in run 023). With placement parasitics, before
balancing, the sinks spread from 2.617 to 4.212 ns (3.072 to 3.931 ns in
run 023's clock tree stage), the balancing needed 370 tap pads (37) and
ended at 3.843 to 4.202 ns (3.566 to 3.921 ns): the half nets, now
reaching quarter buffers all along their side, took the delay that the
quarter nets had. The change was stopped there, not routed, and is not
in the repository.

Review row C2 stays open. The routed trunk has to match what the clock
tree stage balances: the detour of ``clk_trunk_half_4_out`` and
``clk_trunk_quarter_18_out`` at global route, and the spread of 0.951 ns
among the other taps, are the two things to remove, judged at global
route with parasitics near the kit's extraction.

ECO stage
---------

``make eco NUM_CORES=12`` ran the stage of commit ``89c15ed`` to its end
in 106.0 minutes, three routes in all, and its gate passed
(``flow/eco_gate.py``)::

    [INFO FLW-0703] before: setup worst slack -0.195 ns, total -1.160 ns, 9 endpoints below zero
    [INFO FLW-0701] repair: ss_100C_1v60: 23 pins over the transition limit, worst u_steer/_25189_/A 1.335 ns
    [INFO FLW-0703] repair: setup worst slack 0.123 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0712] repair: 21 cells added, 130 resized, 0 removed, 110950 locked while legalizing
    [INFO FLW-0744] wiring removed from all 106513 routed signal nets; the block is routed anew on its guides
    [INFO FLW-0716] route 1: 0 router violations
    [INFO FLW-0717] route 1: 36 antenna violations, repair and route again
    [INFO FLW-0716] route 2: 0 router violations
    [INFO FLW-0701] routed: ss_100C_1v60: 23 pins over the transition limit, worst u_steer/_25189_/A 1.354 ns
    [INFO FLW-0703] routed: setup worst slack 0.080 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0701] rerepair: ss_100C_1v60: 23 pins over the transition limit, worst u_steer/_25096_/A 1.448 ns
    [INFO FLW-0703] rerepair: setup worst slack 0.136 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0712] rerepair: 3 cells added, 14 resized, 0 removed, 111149 locked while legalizing
    [INFO FLW-0716] route 3: 0 router violations
    [INFO FLW-0718] ECO: 0 router violations, 0 antenna violations, 0 changed nets without wiring, 0 trunk-rule nets with a one-point segment, after 3 routes and 106.0 min

- Route 1, the whole block from its guides: 6 min 55 s of pin access and
  53 min 31 s of routing, 0 violations after its iterations, 4,738,651 um
  of wire and 825,768 vias (the first route of run 023's route stage:
  8 min 22 s and 57 min 7 s).
- Its antenna check found 36 nets; ``repair_antennas`` put in 62 diodes,
  and route 2, in the same session, began from 2,295 violations and ended
  with none, in 8 min 6 s. Route 3, after the second repair, began from
  713 and ended with none, in 6 min 45 s. Neither left an antenna
  violation.
- ``trunk_segments::point_segments`` finds no trunk-rule net with a
  one-point path in ``5_4_eco_route_1.odb``, ``5_4_eco_route_2.odb`` (both
  counted in sessions of their own) or the stage's final database
  (``FLW-0718``).
- ``flow/check_clock.tcl`` on ``5_4_eco_route_2.odb`` with the stage's own
  extraction of it (``build/eco/routed``) gives the figures of
  ``5_route.odb`` above within 0.012 ns (insertion 4.632 ns, skew
  1.418 ns at the slow corner; the same eight trunk nets over the clock
  transition limit). So the route from guides laid the clock as the route
  stage did.

The second repair did not lower the count at the slow corner: its own
figures, read before the changed nets were routed again, are 23 pins.
The makefile's measure of the final database, extracted again at each
corner (``flow/slew_causes.tcl``)::

    [INFO FLW-0701] after: ss_100C_1v60: 9 pins over the transition limit, worst u_scale/_8581_/B 1.145 ns
    [INFO FLW-0701] after: tt_025C_1v80: 0 pins over the transition limit, worst  0.000 ns
    [INFO FLW-0701] after: ff_n40C_1v95: 0 pins over the transition limit, worst  0.000 ns
    [INFO FLW-0703] after: setup worst slack 0.134 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0705] after: ss_100C_1v60: diode       8 pins on   2 nets, worst u_steer/place15482/A 1.121 ns
    [INFO FLW-0705] after: ss_100C_1v60: other       1 pins on   1 nets, worst u_scale/_8581_/B 1.145 ns

No output is over its load limit (``FLW-0702`` lists none; 5 in run 023),
the typical and fast corners have no pin over the transition limit (26
and 15 in run 023), and the slow corner has 9 (69). The pins left are on
long nets that the repair did not buffer. In the routed database before
the second repair, ``u_steer/net10590`` (buffer ``u_steer/place10591``,
``buf_12``, at x = 3,538 um) reaches 14 loads, 7 of them antenna diodes,
about 950 um away at x = 2,580 to 2,624 um, with 0.306 pF of wire
(1.354 ns at its loads), and ``u_scale/net10761`` (``clkbuf_8`` at
x = 3,035 um) its one load at x = 3,512 um with 0.294 pF of wire
(1.143 ns); both drivers were placed by the flow's earlier repairs far
from their loads. In a scratch session of its own on the stage's final
database with the stage's extraction of it (``build/eco/after``), the
stage's constraints and the same barred buffers, without legalizing or
routing: ``repair_design`` with the stage's margins found 31 slew
violations (within its 20 % margin), resized 1 cell, inserted no buffer
and left the 9 pins over; ``repair_design -max_wire_length 400`` after it
inserted 1,357 buffers on 1,208 nets and left 6 pins over, by the
session's count. Why ``repair_design`` inserts no buffer on these nets
was not found. Review row C4 stays open with these 9 pins; a wire
buffer on each net still over the limit after ``repair_design``, placed
half way between driver and loads, is the next change.

Final stage and sign-off
------------------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in ``build/``, on
commit ``89c15ed``, with the ECO stage above already built (content
stamps): the final stage (clock pin check, fill, final report, GDS) took
11 minutes and found 0 open clock pins; the project's own checks, the
scan shift simulation, ``signoff run --record`` and the grade check
after it took 1 h 23 min; the sign-off run's last check to end, the
KLayout deck, ended 4,114 s after the run began. So the whole
``make signoff`` ended 1 h 34 min after it started.

``signoff run signoff/biebrza_src.toml -j 12 --record`` ended with
``SIGNOFF FAIL``: 19 checks passed; gatesim, equiv, rtl, routing, power,
ir, parasitics, slack and electrical failed, and clocks is open. This is
the first whole sign-off since run 016, and the first of the 4:1 outline,
the stage-budget clock distribution and the fix of the twice-driven
``scan_out[2]`` (commit ``5b3714f``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, rtl, gatesim, power, ir, routing, parasitics
     - every item passes but the pending rows of runs 016 and 023 under which
       nothing fails any more ("remove the row"): equivalence of the final
       netlist, comparison with the RTL, the 12 gate-level runs on the
       synthesized and on the final netlist, each from three random
       starts and all ones, power 164.2 mW on the workload
       at tt_025C_1v80 (80.8 mW of it the SRAMs' estimate, 55.9 mW
       clock), static IR drop 1.40 % on VDD (25.2 mV) and 1.23 % on VSS
       (22.2 mV), 0 of 107,227 signal nets open and 0 routing rule
       violations, and parasitics on every one of 106,935 loaded nets at
       every corner. Those rows are removed.
   * - slack
     - setup met everywhere: +0.134 ns at ss_100C_1v60 func, +4.123 ns
       typical, +5.234 ns fast, shift mode +0.180 ns slow. Hold missed
       at every corner of both modes: -0.166 ns slow (6 endpoints),
       -0.065 ns typical (10), -0.103 ns fast (47), worst
       ``u_engine/ev_missing[1]`` to ``u_regs/irq_event_q[7]``, whose
       capture clock runs through ``clk_trunk_half_4``,
       ``clk_trunk_quarter_18`` and ``clk_tap_94`` and arrives at
       4.428 ns against the launch clock's 2.866 ns (slow corner).
       ``runs/025_worst_paths.txt`` holds the worst setup and hold path
       of each mode and corner (``flow/path_excerpts.py``).
   * - electrical
     - 9 pins over 1.0 ns at ss_100C_1v60 in both modes, worst
       ``u_scale/_8581_/B`` 1.145 ns (as the ECO stage measured); no
       pin over at the typical and fast corners, no output over its load
       limit. The pending rows of the typical and fast corners' slew and
       of capacitance are removed.
   * - clocks
     - open under its pending row: port registers' spread 0.870 ns slow
       and 0.502 ns typical against 0.5 ns (0.323 ns fast passes), worst
       ``u_coef_even/rdata[15]``; register clock slew 125.6 ps at
       tt_025C_1v80 against 150 ps passes.
   * - lvs
     - passes: 642,336 instances, 114,496 nets and 302 ports compared, no
       open, short or port fault; the GDS holds every shape of the
       database.
   * - drc
     - passes: 236 KLayout rules; density was not checked.
   * - antenna, grid, macros, placement, crossings, structure,
       size, bench, coverage, mutants, corners, sdc, constrained,
       exceptions, goals, lock, design
     - pass.

A hold repair was tried in a scratch session of its own on the ECO
stage's final database, with the three corners, the stage's constraints
(slow-corner derates at every corner) and its extraction of that database
(``build/eco/after``), without legalizing or routing: worst hold -0.178 ns
before, 93 endpoints; ``repair_timing -hold -hold_margin 0.05`` inserted 6
hold buffers (RSZ-0032), and left hold at +0.051 ns and setup at
+0.134 ns. So a hold repair in the stage's second pass looks cheap. It was
not run in the stage, so sign-off's view of it, with the fast corner's own
derates, is not known.

The project's own checks on the final database:

- ``flow/check_clock.tcl`` (the flow's ``6_final.spef``) fails in all six
  sessions: insertion delay 4.310 ns at the slow corner against 4.0 ns,
  skew 1.267 ns slow and 0.727 ns typical against 0.6 ns (0.516 ns fast
  passes), and clock transition over 0.5 ns on ``clk_trunk_quarter_18_out``
  at every corner (0.917 ns slow) and on ``clk_trunk_half_4_out`` at the
  slow corner.
- ``flow/clock_wiring.tcl`` fails: 3,221 trunk segments off met3 and met4
  at double width, 11,944 um on 607 nets (1,843 on met2, 1,378 on met1),
  1,699 of them near a pin but longer than a stub (4,946 in run 023,
  whose ECO stage had rerouted the trunk nets).
- ``flow/check_utilization.tcl`` passes: 49.10 % of the core after
  routing, +4.04 points since the floorplan, 111,166 cells and 61,219
  taps.
- ``flow/xcheck.py`` passes.
- The scan shift simulation of the final netlist passes all 9 chains
  (1,900 or 1,901 flip-flops in eight, 124 in the APB chain); run 016's
  final netlist did not compile.
- The grade check of every timing run passes.

``signoff/pending`` now lists the 9 slow-corner transition pins, the port
registers' spread, the hold misses and the project's clock insertion, skew
and wiring rows, each with this run's figures. ``signoff run --only
lock,design`` passes with it, and ``signoff run --only
slack,electrical,clocks -j 3`` on the same database, with the new file,
ended ``SIGNOFF PARTIAL`` with slack, clocks and electrical open: every
miss of those three falls under its row. The checks whose stale rows were
removed were not run again with the new file.

``runs/routed.png`` is the routed layout of this run
(``make report-route``); ``runs/congestion.png``, the congestion map of
the global route, is run 023's, which this run shares (the map written
again is the same file, byte for byte).
