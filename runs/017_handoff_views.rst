017 Derated timing models and a check of the hand-off views
==========================================================

Hand-off views from run 016's final database (commit ``2aa9c31``), built by
``make handoff`` and checked by ``make handoff-check`` with 4 threads.

The models carried no derate
----------------------------

The first check of the models as ``flow/handoff.tcl`` wrote them, each in a
session with one corner loaded and the derates of the corner's role in
effect, put the slow model well before the block::

    ss_100C_1v60  clk to frm_valid rise           5.5512    6.1092   -0.5580    0.0711 FAIL
    ss_100C_1v60  apb_pclk to apb_prdata[0] rise  2.3173    2.4617   -0.1444    0.0346 FAIL
    tt_025C_1v80  apb_pclk to apb_prdata[0] rise  1.2583    1.2530   +0.0053    0.0225

Two models written in one session at ss_100C_1v60, the first with the
constraints' derates and the second after every derate had been set to 1.0,
were the same to the last digit (``cell_rise`` of ``frm_valid`` from
``5.20318``), while the block's arrival at ``frm_valid`` fell from 6.109 to
5.498 ns. ``write_timing_model`` ignores ``set_timing_derate``. Its output
tables also counted the constraints' 10 fF load twice: the table starts at
the arrival with that load and adds the load again above the pin's own
capacitance, 53 ps on ``frm_valid`` at the slow corner.

Liberty ``ocv_derate`` groups and two parallel output arcs with the same
conditions had no effect on OpenSTA's arrivals in a wrapper around the model.
Two output arcs that differ only in ``sdf_cond`` are both kept: the late one
gives the setup arrival and the early one the hold arrival.

The fix
-------

``flow/handoff.tcl`` now writes each model from constraints without driving
cells and output loads and without clock uncertainty, then sets every arc
to the block's derated figure in the same session: the setup and hold time
of each input, a late and an early arc for each output with its tables
scaled to the block's arrivals at the pin's own load, and the clock tree
latencies over the registers. It extracts each corner's SPEF with the PDK's
rule set for the corner and the nominal via resistances. The slow SPEF
equals the sign-off run's ``parasitics/ss_100C_1v60.spef`` apart from the
date and the hierarchy divider.

Results
-------

``make handoff-check`` times the block and the model at each corner with
10 fF on the outputs and no uncertainty:

.. list-table::
   :header-rows: 1

   * - Arc
     - ss_100C_1v60 model / block (ns)
     - tt_025C_1v80 model / block (ns)
     - ff_n40C_1v95 model / block (ns)
   * - ``clk`` to ``frm_valid``, late rise
     - 6.1068 / 6.1091
     - 3.1645 / 3.1663
     - 2.1140 / 2.1154
   * - ``clk`` to ``frm_valid``, early rise
     - 5.2209 / 5.2232
     - 2.8631 / 2.8647
     - 1.9127 / 1.9140
   * - setup of ``smp0_data[0]``, rise
     - -1.3943 / -1.3943
     - -0.9679 / -0.9679
     - -0.6534 / -0.6534
   * - hold of ``smp0_data[0]``, rise
     - 2.2177 / 2.2177
     - 1.2542 / 1.2542
     - 0.8418 / 0.8418
   * - setup of ``apb_pwdata[0]``, rise
     - 0.1238 / 0.1238
     - -0.0301 / -0.0301
     - -0.0544 / -0.0544
   * - ``apb_pclk`` to ``apb_prdata[0]``, late rise
     - 2.4612 / 2.4617
     - 1.2526 / 1.2530
     - 0.8222 / 0.8226

All 48 figures agree within 2.6 ps, against the check's 10 ps. The slow
model's library comment lists the derates in effect::

    set_timing_derate -cell_delay -late 1.1130
    set_timing_derate -net_delay -late 1.0500
    set_timing_derate -early 0.9500

``make handoff-check-bad`` writes the slow model again with the late cell
derates at 1.05 and 1.10, without the grade, and the check fails::

    handoff_check: FAIL: ss_100C_1v60: clk to frm_valid late rise: model 5.7705 ns, block 6.1091 ns, -0.3386 ns apart, 0.0100 allowed
    handoff_check: FAIL: ss_100C_1v60: setup of smp0_data[0] rise: model -1.4795 ns, block -1.3943 ns, -0.0852 ns apart, 0.0100 allowed

In the check's wrapper with the slow model, a chip-wide late cell derate of
1.113 moved ``clk`` to ``frm_valid`` from 6.107 to 6.797 ns, and a derate of
1.0 on the block's instance brought it back to 6.107 ns. The hold time of
``smp0_data[0]`` stayed at 2.218 ns, since a cell delay derate does not
reach timing checks. The Integration chapter therefore asks the chip to set
the block's instance to 1.0.

The abstract and the models read into OpenROAD give 300 signal pins, equal
to the RTL's port bits by name and direction, 84 on the west edge, 106 on the
east edge in the MAC's order and 110 on the south edge between x 2,336.1 and
2,636.9 um, and an outline of 5,627.64 x 1,272.96 um (7,163,760.6 um2) in
the LEF and in each model. The obstructions cover 99.33 % of the outline on
met1 to met4 and end 8.5 um below the north edge. None lies on met5, where
``VDD`` and ``VSS`` are pins.

``make handoff`` took 13.6 minutes, 4.1 to 4.5 of them for each corner's
extraction and model, ``make handoff-check`` 4.2 minutes and ``make
handoff-check-bad`` 4.4 minutes, each at most 1.8 GB.

Not checked
-----------

The output tables are checked at one load, 10 fF. The models' input arcs
have no transition index, so a slow edge at the block's pins is not counted.
The resets' setup arcs hold the constraints' 10 ns bound against the
function mode's periods only. No view has been read by a chip-level flow.
