012 The first whole sign-off run
================================

Commit ``937ac18`` flow, ``make signoff NUM_CORES=8`` on the detailed route of
run 011: fill, final report and GDS, the project's own checks, the scan
shift simulation of the final netlist, and ``signoff run`` in full (both
modes, every corner). The first run of ``make signoff`` to its end.

Stage times (ORFS logs, seconds): fill 57, final report 581, GDS 42. The
whole of ``make signoff`` after the GDS took 93 minutes (own checks and scan
simulation 14, ``signoff run`` 79, of which the KLayout deck took 78). The
stages before them are those of runs 008 to 011 (synthesis 199, floorplan
66, placement 1,757, clock tree 513, global route 1,614, detailed route
8,829, filler cells 15).

Sign-off (``build/signoff_full.log``)
-------------------------------------

::

    PASS  lock, design, size, bench (16 of 16), coverage, mutants, antenna, grid,
          placement, macros, parasitics, corners, exceptions, sdc, power, ir, routing
    FAIL  structure    4 of 6: unread apb_paddr[1:0], ptp_time[31:30]; undriven clk_gate_20_17.CLK
    FAIL  crossings    0 of 2: 5 registers take no clock; 88 crossings with no entry
    FAIL  gatesim      19 of 24: five runs of the final netlist fail from random starts
    FAIL  electrical   10 of 19: 722 data pins over 1.0 ns at ss_100C_1v60 (worst an SRAM
                       din0, 1.516 ns); SRAM dout0[31] drives 110.6 fF (Liberty limit
                       27.56 fF); scan_in[8], scan_out[3], scan_out[8] reach logic unbuffered
    FAIL  slack        44 of 45: setup -0.679 ns at ss_100C_1v60, addr_q[0] to
                       core_ack_rdata[5]; 32 of 34,254 endpoints, 6.085 ns in all
    FAIL  equiv        5 of 6: 5 registers' clocks differ from the synthesized netlist
    FAIL  clocks       11 of 16: port skew 1.466 ns slow, 0.781 typical, 0.511 fast
                       (0.5 allowed); clock slew 346 ps at tt_025C_1v80 (150 allowed)
    FAIL  constrained  14 of 19: 5 registers clocked in no mode, 16 endpoints unconstrained
    FAIL  rtl          4 of 6: 5 registers' clocks differ; 410 next states undecided
    FAIL  lvs          9 of 10: the metal fill of the database is missing from the GDS
    FAIL  drc          2 of 3: the deck passes; the GDS lacks the database's metal fill
    SIGNOFF FAIL biebrza_src (not signed off): 18 passed

Worst setup and hold path of each mode and corner: ``012_worst_paths.txt``
(``flow/path_excerpts.py``). Setup misses only at ss_100C_1v60 in func mode
(the register read mux to ``core_ack_rdata`` and the clock gates' enables
from ``addr_q``); hold is met everywhere, at least +0.067 ns at
ff_n40C_1v95.

Project checks::

    check_clock: ss_100C_1v60 func: insertion delay 4.858 ns, skew 2.066 ns, slew up to 0.785 ns (SRAM clk0)
    check_clock: tt_025C_1v80 func: insertion delay 2.665 ns, skew 1.110 ns; ff_n40C_1v95 1.843 and 0.755 ns
    clock_wiring: 71 trunk segments off met3 and met4 at double width (tree builder's upper levels, apb_pclk root)
    check_utilization: floorplan 45.07 %, final 47.66 % (fill and decap not counted)
    xcheck: PASSED
    scan_shift: chain 3 length 1901 FAIL, first miss after edge 1901 (got x); the other 8 pass

Diagnosis
---------

- One fault explains the structure, crossings, gatesim, equiv, constrained
  and rtl misses and the broken chain 3: the clock gate copy
  ``clk_gate_20_17`` has no clock. ``flow/htree.tcl`` put it at the centre
  of its five registers, the very point where it put ``clk_gate_10_21``; the
  tree builder takes sinks by position and left the second one out (the
  gate is connected after ``htree.tcl``, open in ``4_cts.odb``). The copies are kept apart since, and the ECO stage
  ``flow/eco_clock_pins.tcl`` that was to connect the open pin on this
  routed database could not (record 014).
- The fill is in the database but not in the GDS: the kit's KLayout
  technology file has no layer for DEF fill. ``flow/gds_tech.py`` adds the
  kit's fill layers for the final stage.
- The crossings and unread inputs had no entries in the sign-off
  configuration; they are listed since.
- Still open, each in ``signoff/pending``: the clock tree (skew, insertion,
  slew, port skew), the setup misses, the data transition and SRAM output
  load, the unbuffered scan ports, and the 410 undecided registers of the
  RTL comparison.
