018 ECO on the routed database: transition, load and setup
==========================================================

Run 016 routed the block clean and then missed the data transition limit
on 367 pins at ss_100C_1v60, the SRAM Liberty's load limit on one read-data
net, a buffer's capacitance limit, and setup at ss_100C_1v60 by 0.347 ns.
This record sorts those misses by cause and runs the new ECO stage
(``make eco``, ``flow/eco_route.tcl``) on a copy of run 016's
``5_route.odb``, at 4 threads. Run 016's netlist drives ``scan_out[2]``
twice (fixed at commit ``5b3714f``); the ECO leaves that as it is.

Causes of run 016's transition misses
-------------------------------------

``flow/slew_causes.tcl`` read run 016's ``6_final.odb`` with sign-off's
own parasitics (``signoff_full/parasitics/CORNER.spef``), the grade's
Liberty of each corner and ``constraints/func.sdc`` as sign-off reads it
(test controls held at 0, slow-corner derate). It gives sign-off's figures
exactly::

    [INFO FLW-0701] run 016: ss_100C_1v60: 367 pins over the transition limit, worst u_apb/place17682/A 1.697 ns
    [INFO FLW-0702] run 016: ss_100C_1v60: u_coef_odd/u_macro/dout0[25] drives 86.2 fF, limit 27.6 fF
    [INFO FLW-0702] run 016: ss_100C_1v60: place17683/X drives 357.1 fF, limit 353.4 fF
    [INFO FLW-0701] run 016: tt_025C_1v80: 1 pins over the transition limit, worst u_apb/place17682/A 1.052 ns
    [INFO FLW-0703] run 016: setup worst slack -0.347 ns, total -1.556 ns, 16 endpoints below zero

Each pin over the limit is counted once, under the first class that its
net falls in:

.. list-table::
   :header-rows: 1

   * - Class
     - Pins over 1.0 ns (ss_100C_1v60)
     - Nets
     - Worst pin
   * - Nets on SRAM pins
     - 52
     - 4
     - ``u_coef_even/u_macro/csb0``, 1.522 ns
   * - APB and register nets
     - 21
     - 3
     - ``u_apb/place17682/A``, 1.697 ns (1.052 ns at tt_025C_1v80)
   * - Other nets with antenna diodes
     - 288
     - 13
     - ``ANTENNA_3516/DIODE``, 1.161 ns
   * - Others
     - 6
     - 2
     - ``u_input/_20114_/A``, 1.026 ns

Most pins over the limit are diodes themselves. Of the 22 nets, 20 carry
antenna diodes, 415 in all, and on 18 of them there is a diode beside
nearly every load (for example 47 diodes on the 48 loads of
``u_coef_even/net14330``, which drives ``csb0``, and 48 on the 49 loads of
``hist_addr[17]``). Their drivers are mostly ``buf_2`` placement buffers
over 380 to 510 um. The global-route stage repairs transition and setup
first and inserts the diodes after (6,525 in run 016), so no repair ever
saw their load or the detailed wiring. A ``repair_design`` after the
antenna repair in ``flow/route_post.tcl`` would see them before detailed
routing; that is not tried here. The worst net, ``net17682``, runs
873 um from a ``buf_4`` to 13 loads, 11 of them diodes, in the APB and
register area; the two nets without diodes are single long nets of 1,073
and 1,179 um. The SRAM read-data net ``u_coef_odd/u_macro/dout0[25]``
drives its loads directly, since its loads lay within the 80 um at which
``flow/port_buffers.tcl`` buffers read data at the clock tree stage.

The ECO stage
-------------

``make eco`` reads ``5_route.odb`` and writes ``5_4_eco.odb``, which
``make final`` now takes in place of ``5_route.odb``:

1. OpenRCX extracts ``5_route.odb`` at each corner (``flow/eco_extract.tcl``)
   with the kit's rules of that corner (max, nominal, min) and sky130's
   resistance per cut. These are the rules and cut values that sign-off's
   extraction uses. The platform's own rules give one corner only, and
   sign-off's SPEF comes from the final database after the fill, which a
   build does not have before this stage. On run 016's database the
   stage's figures before repair equal sign-off's, line for line.
2. The session reads the three corners' Liberty, the func constraints as
   sign-off reads them and the three SPEF files, and reports the misses.
3. It removes the filler cells, buffers each SRAM read-data pin over its
   load limit 3 um outside the SRAM edge (``repair_design`` leaves a
   macro's output alone), runs ``repair_design`` 20% inside the limits and
   ``repair_timing -setup`` with 0.1 ns of margin, all inside
   ``global_route -start_incremental``.
4. Every cell that was not added or resized is set ``LOCKED`` for
   ``detailed_placement`` and ``PLACED`` again after it.
5. Every net whose pins changed or moved (a new, resized or moved cell, or a
   pin that moved to another net) loses its wiring (``odb::dbWire_destroy``);
   ``global_route -end_incremental`` and ``detailed_route`` with the flow's
   settings route them again.
6. Antenna violations get ``repair_antennas`` and another route, up to four
   routes. The filler cells go back in.
7. The stage prints its count of router and antenna violations and of
   changed nets without wiring (``FLW-0718``) and stops with an error if any
   is left; ``flow/eco_gate.py`` checks the count and both reports again
   (``make eco-bad`` shows it failing on a route with violations left).
8. The result is extracted again at each corner and measured with
   ``flow/slew_causes.tcl``.

A route that stops on a pin without an access point (``DRT-1231``, record
014) stops the stage with ``FLW-0714``, which names the nets and writes
them to ``eco_access_nets.txt``; ``make eco`` then runs the stage once more,
and that run removes those nets' wiring too. The stage never routes again
in the same session, since record 014's second route in one session routed
the whole block anew.

Results
-------

``make eco NUM_CORES=4`` on the copy, with the scripts of commit
``8f92591``, started at 20:51 UTC. The three extractions took 4 minutes.
Their SPEF files equal sign-off's of run 016 line for line, apart from the
date and the hierarchy divider, and the stage's figures before repair are
sign-off's::

    [INFO FLW-0701] before: ss_100C_1v60: 367 pins over the transition limit, worst u_apb/place17682/A 1.697 ns
    [INFO FLW-0702] before: ss_100C_1v60: u_coef_odd/u_macro/dout0[25] drives 86.2 fF, limit 27.6 fF
    [INFO FLW-0703] before: setup worst slack -0.347 ns, total -1.556 ns, 16 endpoints below zero

The repair and legalization took 5 minutes::

    [INFO FLW-0722] SRAM read data buffered on 1 nets: u_coef_odd/u_macro/dout0[25]
    [INFO RSZ-0034] Found 201 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 167 instances.
    [INFO RSZ-0038] Inserted 29 buffers in 55 nets.
    [INFO RSZ-0094] Found 39 endpoints with setup violations.
    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0712] 30 cells added, 173 resized, 0 removed, 107956 locked while legalizing
    [INFO FLW-0713] 576 nets changed, wiring removed from 546

The 30 new cells are 13 ``buf_6``, 9 ``clkbuf_1``, 4 ``buf_8``, 3
``buf_4`` (one of them the SRAM read-data buffer) and one ``clkbuf_2``.
``repair_design`` counts 201 slew violations because it works 20% inside
the limit. The largest move of the legalization was 81.2 um.

The first run of the stage stopped in its first route, in the router's
first pass, on a reset pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_steer/settle\[14\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR FLW-0714] ECO route 1 stopped without access to 1 pins, on nets u_steer/net15261; they are listed in
        .../eco_access_nets.txt, and the next run routes them again
    eco: routing again with the nets of eco_access_nets.txt

``u_steer/net15261`` (a ``buf_2`` to the reset pins of 15 flip-flops, 0.56
ns of transition) was not among the changed nets. The router had ripped
it up in its search and repair. The second run repeated the same repair
(576 nets, one more than the first) and its route passed that point: 4,883
violations after the first pass, none after the seventh, 30.6 minutes of
routing after 22.4 minutes of pin access::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0716] route 1: 0 router violations
    [INFO ANT-0002] Found 10 net violations.
    [INFO FLW-0717] route 1: 10 antenna violations, repair and route again
    [INFO GRT-0015] Inserted 18 diodes.

The ten nets with antenna violations include two clock nets that the ECO
did not change, ``clk_trunk_quarter_0_out`` and
``clknet_3_1__leaf_clk_tap_2_out``: the router also reroutes nets beside
the changed ones, clock trunks too.

Each antenna round then cost another full route, most of it pin access:

.. list-table::
   :header-rows: 1

   * - Route
     - Pin access (min)
     - Routing (min)
     - Router violations, first pass and last
     - Antenna violations after it
     - Diodes inserted for the next route
   * - 1
     - 22.4
     - 30.6
     - 4,883 and 0
     - 10 (``FLW-0717``)
     - 18
   * - 2
     - 19.4
     - 12.5
     - 291 and 0
     - 1, on ``net22193`` (``u_coef_odd/u_macro/din0[2]``, met4)
     - 11
   * - 3
     - 22.0
     - 13.3
     - 108 and 0
     - 1, on ``u_regs/_04208_`` (a ``nor2_1`` input), a net that route 2 had left clean
     - 1

::

    [INFO FLW-0716] route 3: 0 router violations
    [INFO ANT-0002] Found 1 net violations.
    [INFO FLW-0717] route 3: 1 antenna violations, repair and route again

The stage had started its fourth and last route at 23:53 UTC, three hours
after it began, when it was stopped to end the work: each round fixed the
antenna violations that it saw and the router made a new one elsewhere.
The stage writes its database only at its end, so the run left no
``5_4_eco.odb`` and no ``5_4_eco-failed.odb``, and the figures after the
ECO were not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016 (sign-off, and the stage before repair)
     - This run
   * - Pins over 1.0 ns, ss_100C_1v60
     - 367, worst ``u_apb/place17682/A`` 1.697 ns
     - 0 in the session after repair, with the changed nets unextracted
       (``FLW-0701 repaired``); not measured after routing
   * - Pins over 1.0 ns, tt_025C_1v80 and ff_n40C_1v95
     - 1 (``u_apb/place17682/A`` 1.052 ns) and 0
     - 0 and 0 in the session after repair; not measured after routing
   * - Capacitance misses
     - ``u_coef_odd/u_macro/dout0[25]`` 86.2 fF (27.56 allowed) at ss_100C_1v60, 85.0 typical,
       75.3 fast; ``place17683/X`` 357.1 fF (353.4 allowed) at ss_100C_1v60
     - the SRAM pin now drives a ``buf_4`` 3 um away; the session still read the old net's
       parasitics (83.0 fF), so no figure; ``place17683/X`` repaired
   * - Setup at ss_100C_1v60, func
     - -0.347 ns, TNS -1.556 ns, 16 endpoints
     - +0.108 ns in the session after repair (``FLW-0703 repaired``); not measured after routing
   * - Router and antenna violations
     - 0 and 0
     - 0 router violations after each of three routes; 1 antenna violation left after route 3
   * - Cells
     - 108,129 and 61,329 taps
     - 30 added, 173 resized, 0 removed; 30 diodes added over three antenna rounds
   * - Time, 4 threads
     - -
     - 4 min extraction, 5 min repair and legalization, then 53, 32 and 35 min for
       routes 1 to 3; the stopped first run cost another 38 min

The figures of the session after repair take every net that the repair
changed without parasitics (``EST-0027``), so they are optimistic there. They
are no measurement of the routed result.

What was not run
----------------

- The stage did not reach its end, so there is no ``5_4_eco.odb``:
  transition, capacitance and setup after routing were not measured, and
  sign-off, ``make final`` (fill, GDS, DRC deck, LVS) and the gate
  ``flow/eco_gate.py`` on a real result did not run. Only ``make eco-bad``
  ran, and passed.
- The antenna rounds do not converge on this block: each route fixed what
  ``repair_antennas`` saw and left a new violation elsewhere (10, 1, 1).
  The stage also keeps nothing until its end. Writing the database after
  each route, and a repair of the SRAM input nets with more diodes before
  the first route, are the next changes to try.
- Hold after the ECO was not measured at ff_n40C_1v95; the ECO repairs no
  hold, and its new buffers only lengthen data paths.
- The project's clock checks (``flow/check_clock.tcl``,
  ``flow/clock_wiring.tcl``) did not run on ``5_4_eco.odb``. The router
  rerouted at least two clock nets that the ECO did not change and put
  antenna diodes on them, so the trunk rule and the clock transition need
  checking there.
- ``DRT-1231`` was cured by the second run on this database, but the cause
  (a reset pin that loses its access point when the router rips up an
  untouched net) is not understood, and a third stop would fail the make.
- Each route costs 22 minutes of pin access at 4 threads, however few nets
  change, so every antenna round adds about half an hour.
- The ECO took the func mode only. Its transition and capacitance limits
  are the same in shift mode, and run 016 met setup in shift mode by
  0.341 ns.
