016 make signoff from a clean checkout, to its end
==================================================

``git clone`` of commit ``2aa9c31`` into an empty folder, then
``make signoff NUM_CORES=12`` with no ``build/`` of its own, started at 13:27
UTC on a machine of 15 cores, beside the clock tree trials of record 015 (2
to 3 threads). Against run 012 the flow adds the gate copies kept apart
(``flow/htree.tcl``), the port and SRAM read-data buffers
(``flow/port_buffers.tcl``), the repair margins of ``flow/repair.mk``, and
the GDS with the fill layers (``flow/gds_tech.py``); the clock tree is still
the one of runs 012 and 013 (gate copies of 24 registers, no balancing).

Stage times (``genElapsedTime.py`` over the clone's ORFS logs, seconds, and
the SHA-1 prefix of each stage's database)::

    1_2_yosys                 193                    4_1_cts                 637  7b9eda648cc5
    2_1_floorplan              56                    5_1_grt               1,964  10550ea7b7f9
    2_4_floorplan_pdn          12                    5_2_route             7,726  82266d9505e5
    3_3_place_gp            1,138                    5_3_fillcell             18  fbb9fb2578f0
    3_4_place_resized         520                    6_1_fill                 80  e28773703025
    3_5_place_dp              407  9d9eae7d8be3      6_1_merge                47
                                                     6_report                595
    Total                  13,419

From the clone to the GDS took 3 h 45 min of wall time (13:27 to 17:12).
The placement is the same database as in runs 011 to 013 (``9d9eae7d8be3``),
since nothing before the clock tree changed.

Stages
------

- Clock tree: port buffers on 7 ports, SRAM read-data buffers on 29 nets
  (the loads farther than 80 um from the pin); setup repair to +0.300 ns
  with its 0.3 ns margin, 2,278 hold buffers.
- Global route: no overflow, 21.66 % of resources, 6,382,638 um; setup
  repair from -0.934 to +0.060 ns; antenna repair 1,609 violations to 6
  with 6,525 diodes.
- Detailed route: the first pass ended with 0 violations after 1 h 0 min at
  12 threads; the flow's antenna rounds found 120, 11, 2 and 1 antenna
  violations, and the last route ended with 0 violations: 4,670,574 um of
  wire, 786,327 vias.

Own checks and scan simulation
------------------------------

``make signoff`` ran them after the GDS (``build/signoff_own_checks.log``,
``build/signoff_scan.log``)::

    check_clock: ss_100C_1v60 func: insertion delay 4.886 ns, skew 2.081 ns, slew up to 0.618 ns on 9 nets
    check_clock: tt_025C_1v80 func: insertion delay 2.681 ns, skew 1.118 ns; ff_n40C_1v95 1.861 and 0.767 ns
    clock_wiring: 2792 clock nets: 106 trunk, 2686 leaf; 115 trunk segments off met3 and met4 at double width
    check_utilization: floorplan 45.07 %, final 47.70 % (fill and decap not counted)
    xcheck: PASSED
    scan_sim: FAIL: compilation failed
        tb/scan_shift_tb.sv:46: vvp.tgt error: uwire "scan_out" must have a single driver, found (2).

Sign-off (``build/signoff_full.log``)
-------------------------------------

::

    PASS  design, size, bench (16 of 16), coverage, mutants, antenna, grid, placement,
          macros, parasitics, corners, exceptions, sdc, routing, goals
    FAIL  structure    5 of 8: a loop through port_buffer_scan_out_2_; scan_out[2] has
                       drivers that can fight; the stale pending row undriven
    FAIL  equiv        5 of 8: u_scale.mul_operand[23] differs; the loop through scan_out[2];
                       the stale pending row clocks
    FAIL  rtl          5 of 8: the same two, and the stale pending row clocks
    FAIL  crossings    6 of 7: only the stale pending row clocked/func
    FAIL  constrained  19 of 20: only the stale pending row *
    ERROR power, ir    the workload fails on the final netlist (0x0114 at cycle 70,253)
    OPEN  gatesim      17 of 24: workload, ptp_step, smpcnt_wrap, stop_restart,
                       timing_spread, backpressure and expiry_backlog fail on the final netlist
    FAIL  electrical   9 of 20: 367 data pins over 1.0 ns at ss_100C_1v60 (worst
                       u_apb/place17682/A 1.697 ns), 1 at tt_025C_1v80 (1.052 ns);
                       SRAM dout0[25] of u_coef_odd 86.2 fF (27.56 allowed); place17683/X
                       357.1 fF (353.4 allowed); the stale pending row port_buffers
    OPEN  slack        44 of 45: setup -0.347 ns at ss_100C_1v60, addr_q[3] to
                       core_ack_rdata[10]; 16 of 34,270 endpoints, 1.556 ns in all
    OPEN  clocks       11 of 16: port skew 1.463 ns slow, 0.781 typical, 0.510 fast
                       (0.5 allowed); clock slew 341 ps at tt_025C_1v80 (150 allowed)
    FAIL  lvs          10 of 11: only the stale pending row gds/wires
    FAIL  drc          3 of 4: the deck passes; only the stale pending row gds/wires
    SIGNOFF FAIL biebrza_src (not signed off): 15 passed; failed: equiv, rtl, structure,
      crossings, power, ir, drc, lvs, electrical, constrained; open: gatesim, slack, clocks

``make signoff`` ended at 18:46, 5 h 19 min after the clone: the GDS at
17:12, the own checks and scan simulation by 17:24, ``signoff run`` 82
minutes, and the grade check (``check_grade_runs: PASSED: 6 timing
runs``). The make exits 2, since the own checks, the scan simulation and
``signoff run`` failed; every step ran. ``signoff run --record`` wrote
``runs/signoff.csv``.

Worst setup and hold path of each mode and corner: ``016_worst_paths.txt``
(``flow/path_excerpts.py``). Setup misses only at ss_100C_1v60 in func mode
(-0.347 ns, 16 endpoints); hold is met everywhere, at least +0.067 ns at
ff_n40C_1v95.

Diagnosis
---------

- One fault explains the structure, equivalence, RTL comparison, gate-level,
  power and IR misses and the scan simulation that did not compile. The
  scan chain that ends at ``u_scale/g_sum[0].sum_q[37]`` leaves through
  ``scan_out[2]``, and the port's net, named ``scan_out[2]``, also fed
  functional logic through a buffer. ``flow/port_buffers.tcl`` moved the
  port to a net behind a new buffer, so the old net kept the port's name;
  the netlist writer then drives ``scan_out[2]`` both from that net's
  driver and from the buffer, a loop through the buffer and two fighting
  drivers. The comparisons find ``u_scale.mul_operand[23]`` different, and
  the workload fails at register 0x0114. Fixed at commit ``5b3714f``: an output port keeps its
  net, and the driver and other loads move ahead of the buffer. The clock
  tree stage's netlist of that commit compiles and passes all 9 scan chains
  (``make scan-sim`` on ``4_cts.odb``); nothing after it has run.
- The clock gate copy without a clock of run 012 is gone: the structure,
  crossings, equivalence and constrained checks no longer find unclocked
  registers, and the RTL comparison has no undecided registers left.
- The fill is in the GDS now (``flow/gds_tech.py``): LVS matches with it
  and the KLayout deck passes on it.
- The repair margins (``flow/repair.mk``) halved the data transition
  misses (367 pins against 722) and the setup miss (-0.347 ns against
  -0.679 ns). The worst setup path is launched behind a clock gate copy
  1.26 ns after its capture clock, the skew that the balanced tree of
  record 015 removes at the clock tree stage.
- Still open, each in ``signoff/pending``: the clock tree (skew, insertion,
  clock transition, port registers' spread, trunk wiring), setup, data
  transition, one SRAM read-data net at 86.2 fF (its loads lay within 80 um
  of the pin at the clock tree stage, so it got no buffer), and the misses
  of the twice-driven port.
