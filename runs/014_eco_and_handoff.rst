014 The ECO for the open clock pin, the gate copies apart, and the hand-off views
================================================================================

ECO stage (``make final NUM_CORES=8``, commit ``6797045``)
-----------------------------------------------------------

``flow/eco_clock_pins.tcl`` before the fill, on the routed database of run
011::

    [INFO FLW-0631] 1 open clock pins
    [INFO FLW-0635] clk_gate_20_17/CLK joined to clknet_leaf_165_clk_tap_3_out, the clock of clk_gate_10_21 on tap 3, 6.8 um away
    [ERROR DRT-1231] Pin u_steer/trim\[81\]$_DFFE_PN0P_/RESET_B does not have access point
    [INFO FLW-0642] attempt 1 stopped at u_steer/trim\[81\]$_DFFE_PN0P_/RESET_B without an access point: u_steer/net15254 is routed again
    [INFO DRT-0199]   Number of violations = 59112.      (second attempt, first pass)

The first route stopped after its pin-access pass and five minutes of
routing on a reset pin that the ECO had not touched. With that net's wiring
removed, the second attempt routed the whole block anew: 59,112 violations
in its first pass, as many as the first pass of run 011. The run was
stopped there; the ECO gave no database. The stage now stops on a failed
route instead of trying again (``FLW-0640``), and its later checks (wiring
of the changed nets, router and antenna violations) have not run.

The cause, fixed at the clock tree
----------------------------------

``flow/htree.tcl`` put each gate copy at the centre of its registers, and
the copies ``clk_gate_10_21`` and ``clk_gate_20_17`` of two different gates
landed on the same point (2496.328, 618.528 um). It now moves a copy whose
point is taken east by one site until the point is free. On the placed
database of run 008, the copies' points before and after the change::

    same location 2496328,618528: clk_gate_10_21 clk_gate_20_17
    duplicates 1                                     (before)
    duplicates 0                                     (after)

The clock tree stage run again with the change (``do-4_1_cts`` in a scratch
folder, 4 threads, 15 minutes) leaves no clock pin open::

    CLK unconnected: 0:

``flow/check_clock.tcl`` on that tree at ss_100C_1v60 with placement
parasitics counts 15,206 register clock pins, five more than on the tree of
run 008, with the same insertion delay (5.455 ns) and skew (2.161 ns)::

    check_clock: FAIL: ss_100C_1v60 func: insertion delay 5.455 ns ... over 15206 register and 8 SRAM clock pins, limit 4.0 ns

The routed database in ``build/`` predates the change; ``make signoff`` on
the new commit runs again from the clock tree, where the ECO stage then
finds no open pin.

Hand-off views
--------------

``flow/handoff.tcl`` on the final database of run 012 (before the ECO, so
with the open clock pin), into a scratch folder: GDS, abstract LEF with
300 signal pins, netlist, SPEF, the mode SDC, and the pin order (84 west,
106 east, 110 south). The three timing models, each from a session with
one corner loaded, differ as they must: ``clk`` to ``frm_valid`` rising at
the smallest load is 5.021 ns in ``biebrza_src_ss_100C_1v60.lib`` and
1.915 ns in ``biebrza_src_ff_n40C_1v95.lib``. 11 minutes with 4 threads.

Crossings and unread inputs
---------------------------

``signoff run --only structure,crossings`` on run 012's database with the
entries of commit ``b2d6c0e``::

    OPEN  structure    6 of 7 items passed: unread inputs that are listed: 4
    OPEN  crossings    5 of 6 items passed: synchronisers, resets and qualified data pass

The item left in each is the clock gate copy without a clock, listed in
``signoff/pending``.
