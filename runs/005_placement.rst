005 Placement of the current RTL
================================

Commit ``5a1e4f9`` (RTL) with the flow of the following commit, ``make place
report-place`` with ``NUM_CORES=8``. This run is the source of the placed
figures in the README.

Tool lines
----------

::

    [INFO FLW-0502] cells 802949 um2 (15362 flip-flops at scan area), macros 2276308 um2, taps 1.6% of rows
    [INFO FLW-0503] core 5607.40 x 1251.20 um (aspect 4.48), die 0.000 0.000 5627.640 1272.960
    [INFO FLW-0521] 15330 of 15330 flip-flops are scan flip-flops
    [INFO FLW-0533] pins placed: 84 west, 106 east, 110 south
    [INFO RSZ-0027] Inserted 202 sky130_fd_sc_hd__clkdlybuf4s15_1 input buffers.
    [INFO RSZ-0028] Inserted 74 sky130_fd_sc_hd__clkdlybuf4s15_1 output buffers.
    Design area 3219643 um^2 46% utilization.

Synthesis (``synth_stat.txt``): 91,565 cells including the eight SRAMs and
214 clock gates, 2.98 mm2 with the SRAMs.

Timing at ss_100C_1v60, ideal clocks, placement parasitics, derates and
0.4 ns of uncertainty (``flow/report_place.tcl``)::

    WNS 0.203 ns, TNS 0.000 ns, 0 failing endpoints
    slack    levels start                                                end
    0.203    35     u_input/g_stream[0].g_queue[3].count[1]$_DFF_PN0_/Q  u_steer/head_row[8]$_DFFE_PN0P_/D

Two pins in ``u_assemble`` have a transition of 1.01 ns against the 1.0 ns
limit; timing repair after the clock tree and at global routing handles them.

Floorplan check (``make check-floorplan``): utilization at the floorplan
45.1 %, SRAMs at their columns and orientations, no cell in a halo, 300 pins
on their edges with the east edge in the MAC's order, all 15,330 flip-flops
scan flip-flops, 214 clock gates with a test enable.

Stage times on 8 threads: synthesis 3.3 min, floorplan 1.3 min, global
placement 15.1 min, repair 2.9 min, detailed placement 3.6 min; 26.7 min in
all.

Findings
--------

- The worst path is the same as in run 003, from an input queue count to the
  steering unit's head row, now 35 levels with +0.203 ns. No RTL cut is
  needed for the placed-timing target of -0.667 ns.
- The port buffers that the flow inserts are ``clkdlybuf4s15_1`` delay
  cells. Their cost on the port paths was not measured in this run; every
  port path met its budget at placement.
- ``check_setup`` listed 30,660 unconstrained endpoints, the SCD and SCE pins
  of the scan flip-flops, which have no driver until the chains are stitched,
  and the eight idle ``clk1`` pins of the SRAMs, held at 0 by case analysis.
  The chains are stitched after global placement from the next run on, and
  the check allows the ``clk1`` pins alone.
- ``signoff run --early`` failed its ``sdc`` check in shift mode: the
  functional ports had delays in the shift SDC but no budget in the
  configuration. The shift mode now lists the functional budgets.
