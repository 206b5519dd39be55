023 The input queue cut, the south SRAM edge on the grid and the channel grid
==============================================================================

``make place``, ``make report-place``, ``make cts``, ``make grt`` and
``make route`` in ``build/`` at 12 threads with commit ``36956cb``, from
synthesis on, and ``.ci/run`` on a clean clone of the same commit. Three
changes, each at the cause that run 022 found:

- RTL (``7c9835b``): ``queue_low``, the empty test of the twelve input
  queues, comes from a register of the queues' next counts. Every count takes
  its next value in every cycle and all of them reset to zero, so the register
  equals the empty test of the present counts in every cycle, and the unit's
  outputs do not change. The engine's start decision no longer begins at the
  counts, which started the placed worst path of run 022 (-1.167 ns) and led
  every earlier placement's worst list.
- Floorplan (``705c593``): the south SRAM row's top edge on a 6.9 um grid
  line again, as in run 022, where no SRAM pin overflowed at global route.
- Power grid (``36956cb``, ``flow/pdn_channel.tcl``): in the channel, the
  met4 straps within 10 um of an SRAM's east or west edge keep their met5
  vias but drop their via stacks to met1, with the stacks' met2 and met3
  pads: 7 strap positions, 1,563 vias and 1,042 pads. Run 022 overflowed in
  the column of routing cells at the coefficient SRAMs' east edge, where such
  a strap crosses the channel. The placed power-grid check
  (``flow/check_placed.tcl``) failed on a first version of the script that
  left the pads (PSM-0069, unconnected met2 and met3 shapes) and passes now.

Checks of the RTL change
------------------------

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on the
working tree of ``7c9835b``: bench, coverage and mutants passed (mutants 892
s). ``.ci/run`` on a clean clone of ``36956cb`` passed every part in 2,899 s
(48 min 19 s), beside this run's clock tree and global route stages: model,
bench, coverage, mutants, placement, the placed checks with their failing
cases, the scan shift simulation of all 9 chains and sign-off's early
checks.

Placement
---------

Placed timing at the slow corner with an ideal clock, ``make report-place``,
the same in CI::

    Placed timing at ss_100C_1v60, ideal clocks, placement parasitics
    WNS 0.864 ns, TNS 0.000 ns, 0 failing endpoints
    0.864    35     u_input/g_stream[1].written_place_q[1]$_DFFE_PN0P_/Q         u_steer/head_smpcnt[36]$_DFFE_PN0P_/D

The power grid script does not move a cell: the placement with it and the
one before it (the first version of the script) gave the same report.

Clock tree stage
----------------

::

    [INFO FLW-0604] H-tree: 2 root, 7 half and 25 quarter buffers, 145 taps (by quarter 20 66 36 23)
    [INFO FLW-0664] clock balance: 37 tap pad buffers ..., sinks 3.170 to 3.931 ns
    [INFO FLW-0666] clock balance: 787 leaf pad buffers, sinks 3.566 to 3.921 ns
    clock_stages: 15207 register clock pins, latest 3.921 ns at u_steer/acc[60]$_DFFE_PN0P_/CLK, earliest 3.567 ns at u_steer/g_row[43].row_q[5]$_DFF_P_/CLK
    clock_stages: mean arrival 3.701 ns over the 15207 register clock pins

At the slow corner with placement parasitics the latest register is at 3.921
ns, 0.112 ns earlier than attempt 7c on run 019's placement, and the skew is
0.354 ns. The 4.0 ns limit is met; the 0.3 ns to spare before routing that
review row C2 asks for is not (0.079 ns). Setup repair ended at +0.298 ns
against its 0.3 ns margin, with 8 endpoints under the margin.

Global route
------------

Pin access took 574 s and the global route 511 s. The overflow fell to 2
routing cells after 30 iterations, both in the column at x 3,491.4 um at the
coefficient SRAMs' east edge (9 cells there in run 022). The router then took
the trunk rule off one net, ``clk_trunk_half_4_out``, and ended without
overflow::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_half_4_out
    Total          3070447        685098           22.31%             0 /  0 /  0

Timing repair at global route (margin 0.3 ns) ended at +0.016 ns with 106
endpoints under the margin; the stage's report after antenna repair gives
+0.03 ns, on the path from ``u_input/g_stream[1].written_place_q[2]`` through
the engine's start decision to ``u_steer/head_smpcnt[42]``. Antenna repair at
global route left one net with a violation after five rounds.

The register read path of review row C5 (``u_regs/addr_q`` to
``u_regs/core_ack_rdata``) has +2.696 ns at the slow corner in a session that
read this stage's database and route guides with global-route parasitics
(``read_guides``, ``estimate_parasitics -global_routing``), against -0.347 ns
after routing in run 016, where its launching register was clocked 1.26 ns
late behind a gate copy. It has far more than 0.3 ns of margin at global
route, so the RTL read path is not pipelined.

Detailed routing was started from this database although setup at global
route, +0.016 ns, was under the 0.3 ns margin that its repair aims at, the
clock has less than 0.3 ns to spare and the trunk rule is off one net:
setup is positive and nothing overflows, and the routed figures are the
first of the new clock distribution.

Detailed routing
----------------

``make route`` took 1 h 46 min at 12 threads. The router's three runs (the
flow repairs antennas after each) ended with 0 violations, and 0 antenna
violations were left::

    violations by iteration, first run   59791 24682 22821 3014 171 28 3 3 0
    second run                           4101 566 372 30 6 1 0
    third run                            476 71 27 1 1 0
    Total wire length = 4743727 um.
    Total number of vias = 825978.

Congestion map
--------------

``flow/congestion_map.tcl`` routed this run's global-route database again
with the flow's resources, at 3 threads beside the detailed route
(``runs/congestion.png``)::

    Total          3070359        687617           22.40%             0 /  0 /  0
    [INFO FLW-0623] congestion map: 101862 tiles outside the SRAMs, usage 55.6 % of their capacity, worst tile 100.0 %, 2736 tiles at 90 % or more

The densest tiles lie in the lane area west of the coefficient SRAMs and in
the scaling area east of them, and along the coefficient SRAMs' channel edge.

ECO stage
---------

``make eco NUM_CORES=12`` extracted the routed database at each corner with
the kit's rules and measured it before the repair
(``flow/slew_causes.tcl``)::

    [INFO FLW-0701] before: ss_100C_1v60: 209 pins over the transition limit, worst ANTENNA_2032/DIODE 1.791 ns
    [INFO FLW-0702] before: ss_100C_1v60: u_regs/place11645/X drives 226.1 fF, limit 198.7 fF
    [INFO FLW-0701] before: tt_025C_1v80: 12 pins over the transition limit, worst ANTENNA_2032/DIODE 1.055 ns
    [INFO FLW-0701] before: ff_n40C_1v95: 0 pins over the transition limit, worst  0.000 ns
    [INFO FLW-0703] before: setup worst slack -0.195 ns, total -1.160 ns, 9 endpoints below zero
    [INFO FLW-0705] before: ss_100C_1v60: sram        0 pins on   0 nets, worst  0.000 ns
    [INFO FLW-0705] before: ss_100C_1v60: apb_regs   43 pins on   6 nets, worst ANTENNA_2032/DIODE 1.791 ns
    [INFO FLW-0705] before: ss_100C_1v60: diode     160 pins on  13 nets, worst ANTENNA_617/DIODE 1.442 ns
    [INFO FLW-0705] before: ss_100C_1v60: other       6 pins on   3 nets, worst u_scale/_8581_/B 1.525 ns

So after detailed routing no SRAM pin is over the transition or load limits
(review row C3; run 016 had an SRAM output at 86.2 fF), and the pins over
1.0 ns at the slow corner fell from 367 (run 016) to 209, on 22 nets, 13 of
them nets with antenna diodes. In the stage's session the repair left 23
pins over the limit (worst ``u_steer/_25189_/A`` 1.335 ns), with the changed
nets still unextracted, and setup at +0.123 ns: 21 buffers added and 130
cells resized. Its first route stopped on a pin without an access point
(DRT-1231, ``u_input/g_stream[2].delay_valid[1]`` reset pin, net
``net13733``, not touched by the ECO); the stage then ran again with that
net's wiring removed as well, and its route ended with 0 router violations
and 13 antenna violations, which the stage repairs and routes again.

The fourth route left no antenna violation, and the stage ended after 4
routes and 92.3 minutes::

    [INFO FLW-0718] ECO: 0 router violations, 0 antenna violations, 0 changed nets without wiring, after 4 routes and 92.3 min
    [INFO FLW-0703] after: setup worst slack 0.108 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0701] after: ss_100C_1v60: 69 pins over the transition limit, worst ANTENNA_4854/DIODE 2.858 ns
    [INFO FLW-0701] after: tt_025C_1v80: 26 pins over the transition limit, worst ANTENNA_4854/DIODE 1.656 ns
    [INFO FLW-0705] after: ss_100C_1v60: apb_regs   18 pins on   6 nets, worst u_apb/place15963/A 2.171 ns
    [INFO FLW-0705] after: ss_100C_1v60: diode      44 pins on   6 nets, worst ANTENNA_4854/DIODE 2.858 ns
    [INFO FLW-0705] after: ss_100C_1v60: other       7 pins on   3 nets, worst place14665/A 1.168 ns
    [INFO FLW-0702] after: ss_100C_1v60: wire20888/X drives 156.3 fF, limit 81.5 fF

Setup went from -0.195 to +0.108 ns with the kit's extraction, and the
pins over 1.0 ns at the slow corner from 209 to 69, but the worst
transition rose from 1.791 to 2.858 ns, and 15 pins at the fast corner are
over the limit (none before). The repair put ``clkbuf_1`` wire buffers on
long APB and register-file nets (``wire20888`` and four more now drive 83
to 156 fF against 81.5 fF), and the three antenna rounds after it added
diodes on the rerouted nets with no repair after them. So the stage's
order, repair first and antennas after, breaks the limits it has just
repaired: review row C4 stays open, and the next change is a repair with
the extracted parasitics after the last antenna round, without the
smallest buffers.

Final stage and routed pictures
-------------------------------

``make final NUM_CORES=12`` (clock pin check, fill, final report, GDS) took
12 minutes. ``runs/routed.png`` is the routed layout of this run
(``flow/route_image.py`` on ``6_final.def``).

Routed clock, the project's checks
----------------------------------

``make check-clock clock-wiring`` on ``6_final.odb`` with the flow's
``6_final.spef``. ``flow/check_clock.tcl``::

    check_clock: ok: ss_100C_1v60 func: insertion delay 3.385 ns at u_frame_tx/tag_keep[6]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: FAIL: ss_100C_1v60 func: skew 1.427 ns, latency 1.957 ns at u_input/g_stream[0].delay_chan[0][6]$_DFF_P_/CLK to 3.385 ns at u_frame_tx/tag_keep[6]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ss_100C_1v60 func: slew at most 0.398 ns at clk_trunk_quarter_23/A over 32521 pins on 8503 clock nets, limit 0.5 ns
    check_clock: FAIL: tt_025C_1v80 func: skew 0.809 ns, latency 1.047 ns at u_input/g_stream[0].delay_chan[0][6]$_DFF_P_/CLK to 1.856 ns at u_frame_tx/tag_keep[6]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ff_n40C_1v95 func: skew 0.575 ns, latency 0.715 ns at u_input/g_stream[0].delay_chan[0][6]$_DFF_P_/CLK to 1.290 ns at u_frame1/rdata[30]$_DFFE_PP_/CLK, limit 0.6 ns
    check_clock: FAILED in 2 of 6 sessions

Insertion delay and clock transition are inside their limits at every
corner, and the transition limit is met on every clock pin (0.398 ns at
most at the slow corner; 0.618 ns in run 016). Skew is not: the taps'
register arrivals at the slow corner run from 1.96 to 2.15 ns (tap 10) to
2.64 to 2.76 ns (tap 14), although the clock tree stage balanced them
within 0.354 ns with placement parasitics. This check's arrivals are also
lower than the clock tree stage's (3.385 against 3.921 ns latest), so the
two do not time the clock alike, and which of the two sign-off agrees with
is read from its clocks check below. The balancing at the clock tree
stage rests on estimated trunk wires; the routed trunk, and the half net
that lost its rule at global route, are not what it estimated.

``flow/clock_wiring.tcl``: 4,946 trunk segments off met3 and met4 at double
width (1,382 in run 016), 26,028 um in all, 2,300 on met1 and 2,646 on met2,
1,930 of them near a pin but longer than a stub, on 609 nets: 2,262 on local
nets, 1,412 on tap nets, 685 on quarter nets, 204 on half nets, 14 on the
root nets and 287 on pads. The trunk rule sets width and spacing on met3
and met4 only, and the router is free to take met1 and met2 for these nets,
which it did wherever the upper layers were busy. A minimum routing layer
of met3 for the trunk nets is the next change to try.

Sign-off, timing groups only
----------------------------

``signoff run signoff/biebrza_src.toml -j 12 --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,structure``
on this run's final database, 18 minutes. The other checks (function,
equivalence, layout decks, power and IR) were not run on it, so this is not
a sign-off of run 023. ``runs/023_worst_paths.txt`` holds the worst setup
and hold path of each mode and corner (``flow/path_excerpts.py``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - every setup and hold item of both modes and three corners passes:
       setup +0.108 ns slow, +4.513 typical, +5.417 fast (func); hold
       +0.202 ns slow, +0.077 typical, +0.020 fast. The only failing item
       is the pending row of run 016's setup miss, under which nothing fails.
   * - clocks
     - register clock slew at typical 123.7 ps against 150 ps (341 ps in
       run 016); port registers' spread 0.902 ns slow and 0.527 ns typical
       against 0.5 ns (missed), 0.342 ns fast, worst
       ``u_frame_tx/skid[0][34]`` at 3.264 ns against a mean of 2.362 ns
       (slow); ``apb_pclk`` 0.017 ns.
   * - electrical
     - 69 pins over 1.0 ns at the slow corner (worst
       ``ANTENNA_4854/DIODE`` 2.858 ns), 26 typical, 15 fast; 5 pins over
       their load limit at the slow corner (``wire20888/X`` 156.3 fF
       against 81.5 fF), 1 typical. The same as the ECO stage's figures.
   * - parasitics
     - fails at every corner: 174 of 106,932 loaded nets have no or partial
       parasitics, ``apb_pclk`` and clock local nets among them. In the
       slow corner's SPEF, ``clk_local_2_out`` has one load whose
       resistors join only a stub that does not reach the driver's tree.
       Whether the routed wiring is open there or the extraction misses a
       junction of the trunk rule's wide wires was not found; LVS, which
       would tell, was not run.
   * - structure
     - passes but for the two pending rows of run 016's twice-driven
       ``scan_out[2]``, under which nothing fails now.
   * - corners, sdc, constrained, exceptions
     - pass.

The mean clock arrival of the port registers (sign-off's figure, from which
the port budgets count) is 2.362 ns at ss_100C_1v60, 1.279 ns at
tt_025C_1v80 and 0.862 ns at ff_n40C_1v95 in this run; they rest on the
clock nets whose parasitics are partial.

Sign-off, routing
-----------------

``signoff run --only routing,lvs -j 12`` on the same database, in a run of
its own. The routing check answers the question of the partial
parasitics: the 174 nets are open in the layout::

    fail opens: 174 of 107224 signal nets open: apb_pclk (clkbuf_0_apb_pclk/A on li1 at 2706.883 60.885 um does not reach port apb_pclk), clk_local_13_out (clk_leaf_15/A on li1 at 32.903 766.020 um does not reach clk_leaf_3/A), ...
    fail rules/Min_Area/met3: 260 ..., apb_pclk at 2783.460 58.820 um, clk_local_103_out at 2929.510 844.900 um and 257 more
    fail rules/Min_Area/met4: 177 ..., clk_local_112_out at 3683.220 288.660 um and 174 more

All of them are nets with the trunk rule (``apb_pclk``'s root and clock
local nets), and the met3 and met4 pieces under the minimum area lie on
the same nets, although the router counted no violation. The wiring of
five of them (``apb_pclk`` and four clock local nets) differs between
``5_route.odb`` and ``6_final.odb`` in its length and shape count (for
``clk_local_13_out`` 233 and 258 wire lengths, 88 and 95 shapes, from
``dbWire``), so the ECO stage's routes rewired them; whether they were
already open in ``5_route.odb`` was not checked. The LVS check of that run had not
ended when this record was written.
