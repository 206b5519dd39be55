Integration
===========

``biebrza_src`` is delivered as one hard block of 5,351.6 x 1,338.2 um (run record 035) for
the strip between the isolated-receiver row and the processor subsystem. It
takes samples from the decimator at its west edge, PTP time from the MAC and
frames to the MAC at its east edge, and APB, clocks, resets, interrupt and scan
at mid-south. This chapter lists what you receive with the block and what the
chip must provide.

The views described here were built from run 035's routed database (run
record 035): the RTL with the repairs of the design review's section "Review
of the block at its ports", the 4:1 outline, the stage-budget clock
distribution with the H-tree's quarter split by routed length, the clock
trunk routed alone on met3 and met4, and the ECO stage's skew trim. Release 1.0 (run record 029) was laid out from the RTL
before those repairs. The README states the sign-off verdict of each and what
is open.

The SRAM macro has only a typical Liberty view, so the timing of every path
into or out of an SRAM (read data after the falling edge, setup and hold at
its pins), the SRAM derates in the timing models, and every power or IR drop
figure that includes the SRAMs at 8 mW each are estimates. In the run that
the views come from, the worst hold path at the slow corner, in both modes,
ends at an SRAM (``u_frame0/u_macro``, +0.514 ns), so that figure is an
estimate; none of the other worst setup or hold paths starts or ends at an
SRAM (run record 035).

Hand-off views
--------------

``make handoff`` (``flow/handoff.tcl``) builds every view from a routed
database into ``build/handoff/``. ``HANDOFF_ODB`` names the database, by
default the flow's ``6_final.odb``, and the GDS and netlist are taken from
beside it. ``make handoff-check`` then checks the views against the block
(see Checks of the views below). The present views were built from the final
database of run 035.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``biebrza_src.gds``
     - The flow's GDS, merged with the standard cells and the SRAMs, with fill
   * - Abstract
     - ``biebrza_src.lef``
     - Signal pins on met3 (west and east) and met2 (south), supply pins ``VDD`` and ``VSS`` on met5, obstructions over li1 to met4 and none on met5
   * - Timing model
     - ``biebrza_src_ss_100C_1v60.lib``, ``biebrza_src_tt_025C_1v80.lib``, ``biebrza_src_ff_n40C_1v95.lib``
     - Function mode, propagated clocks, with the corner's derates (see Timing models)
   * - Netlist
     - ``biebrza_src.v``
     - Final netlist with the scan chains and the clock tree, without physical-only cells
   * - Parasitics
     - ``biebrza_src_ss_100C_1v60.spef``, ``biebrza_src_tt_025C_1v80.spef``, ``biebrza_src_ff_n40C_1v95.spef``
     - Extracted by OpenRCX with the PDK's maximum, nominal and minimum rules for the slow, typical and fast corner, and the nominal via resistances
   * - Constraints
     - ``biebrza_src_func.sdc``, ``biebrza_src_shift.sdc``, ``biebrza_src_common.sdc``
     - The block's own constraints for each mode. Both source the common file, which sources the sign-off tool's SDC helpers (``/opt/signoff/sdc.tcl``)
   * - Model constraints
     - ``biebrza_src_model_func.sdc``, ``biebrza_src_model_common.sdc``
     - The function mode as the timing models were written from it, without driving cells and output loads
   * - Pin order
     - ``biebrza_src.pinorder``
     - Every signal pin by edge, in order, with its direction, layer and centre in um

The abstract is written by OpenROAD and carries no antenna figures. Until the
flow adds them, check the nets into the block's inputs in the chip's GDS, since
the chip's antenna check on the abstract cannot see them.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own, with only its
corner's Liberty loaded, so that the fast model cannot carry the slow
corner's delays. The session reads the database and the corner's SPEF and
loads the function mode with the corner's derates, as the block is signed
off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, late and early
     - Nets, late and early
     - SRAMs, late and early
   * - ``ss_100C_1v60``
     - 1.113, 0.95
     - 1.05, 0.95
     - 1.166, 0.90
   * - ``tt_025C_1v80``, ``ff_n40C_1v95``
     - 1.05, 0.95
     - 1.05, 0.95
     - 1.10, 0.90

OpenROAD's ``write_timing_model`` ignores ``set_timing_derate``, so
``flow/handoff.tcl`` gives every arc of its model the block's derated figure.
Each library's ``comment`` lists the derates that were in effect.

.. list-table::
   :header-rows: 1

   * - Arc
     - Figure in the model
   * - Setup and hold of each input
     - The block's setup or hold time at the port: late data against the early capture clock, and the reverse
   * - Each output, from its clock
     - Two arcs, late and early, whose tables are scaled to the block's late and early arrival at the pin's own capacitance. They differ only in ``sdf_cond``, so that OpenSTA keeps both and times setup on the late arc and hold on the early one. A reader that merges them keeps the first, the late one.
   * - Clock tree path of ``clk`` and ``apb_pclk``
     - The earliest early and the latest late clock arrival over the block's registers

When you time the chip with the models, note the following:

* The models carry the block's derates. Set the cell derates of the block's
  instance to 1.0, late and early, or the chip's derates apply a second time.
* Clock uncertainty is left out of the models, and the chip adds its own.
* The models were written without driving cells and output loads, which the
  chip's netlist brings. The output tables count the load from the pin's own
  capacitance up.
* The tables have no input transition index, since ``write_timing_model``
  times the ports at zero transition. Every pin carries the grade's limit,
  0.5 ns on ``clk`` and ``apb_pclk`` and 1.0 ns on the others.
* The setup arcs of ``rst_n`` and ``apb_presetn`` express the constraints'
  10 ns bound on the reset paths against the function mode's periods, and
  hold at those periods only.
* Scan shift has no model. Time it with the netlist, the SPEF and the shift
  constraints.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` (``flow/handoff_check.tcl``) times the block at each
corner in a session of its own, from the database, the hand-off SPEF and the
model constraints with the corner's derates, and the corner's model in a
small wrapper netlist. Both sessions load the outputs with the constraints' 10 fF and
leave out clock uncertainty. For the arcs ``clk`` to ``frm_valid`` (late and
early), the setup and hold of ``smp0_data[0]`` and ``apb_pwdata[0]``, and
``apb_pclk`` to ``apb_prdata[0]`` (late and early), rising and falling, model
and block must agree within 10 ps. On run 035's database the 48 figures
agree within 0.6 ps at every corner (0.6 ps on run 033's, 1.4 ps on run 029's and run 028's, 0.6 ps on run 026's, 2.6 ps on run 016's). The setup and hold figures of the model are the
block's own, and the output tables are scaled at zero load and checked at
10 fF, so the check tests the scaling and the tables' slope. A slow model
without the grade's 6 % misses by 0.28 ns on ``clk`` to ``frm_valid`` on run 035's database (0.28 ns on run 033's, 0.27 ns on run 029's, 0.34 ns
on run 016's), which ``make handoff-check-bad`` shows.

The check also reads the abstract and the three models into OpenROAD. It
compares the abstract's pins with the ports of ``rtl/biebrza_src.sv`` by name
and direction, their edges and layers and the east edge's order with the pin
plan that ``flow/check_floorplan.tcl`` holds for the placed design
(``flow/pin_plan.tcl``), and the pin order file with the abstract. It
requires obstructions over at least 99 % of the outline on met1 to met4 and
none on met5, and the same 300 pins and the outline's area in every model.

Pins
----

The pin order file (``build/handoff/biebrza_src.pinorder``) lists every
signal pin by edge, in the order in which you place the neighbours: the west
and east edges from north to south, the south and north edges from west to
east. Each line gives the edge, the position on it, the name, the direction,
the layer and the pin's centre in um from the die's south-west corner. The
east edge follows the MAC's order, and the other edges are as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``smp0_*``, ``smp1_*``, ``smp2_*`` (84 pins), stream 0 northmost
   * - East
     - ``ptp_sync``, ``ptp_time``, ``frm_ready``, ``frm_valid``, ``frm_first``, ``frm_last``, ``frm_keep``, ``frm_data`` (106 pins), from north to south, buses with the most significant bit first
   * - South
     - APB group centred on x = 2,500, with ``clk``, ``rst_n``, ``irq`` and the scan ports beside it (110 pins)
   * - North
     - None

Supplies and power grid
-----------------------

The block has one supply pair at 1.8 V, ``VDD`` and ``VSS``, shared by the
standard cells and the SRAMs (whose own pins are ``vccd1`` and ``vssd1``). Its
supply pins are the met5 straps, which run east-west over the whole block and
are meant to continue the chip's straps. The block's met5 straps must have
the chip's pitch, width and offset. Until the chip gives them, the block uses
8 um straps at a 180 um pitch for each net, ``VSS`` and ``VDD`` 90 um apart,
as the abstract shows them.

The static IR drop limit of the block is 3 % of each rail, with the rails fed
at the west and east ends of each met5 strap. The chip's own drop along its
straps comes on top of that. The hand estimate of the block's met5 drop is
0.75 % at 100 mW (see the power grid section of the specification). Sign-off's
static analysis of the release database, from the workload's activity with
8 mW for each SRAM (an estimate), gives 1.433 % (25.8 mV) on the worse rail
at 172.2 mW in all (run record 035; run 033: 1.431 %; run 029: 1.412 % on
``VDD``, 1.256 % on ``VSS``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Block limits
   * - ``clk``
     - 75 MHz
     - Insertion delay at most 4.0 ns, skew 0.6 ns
   * - ``apb_pclk``
     - 50 MHz, asynchronous to ``clk``
     - None beyond the APB budgets

The clock figures that you can rely on are those of the timing model that
comes with the views. The routed database of run record 035 gives these
figures for ``clk``: the latest and earliest clock pins from
``flow/check_clock.tcl`` (``make check-clock``), each corner timed on its own
extraction (RC max at the slow corner, nominal at typical, min at fast), and
the mean arrival over the registers from sign-off.

.. list-table:: ``clk`` after routing, run record 035
   :header-rows: 1

   * - Corner
     - Latest register (ns)
     - Earliest clock pin (ns)
     - Skew (ns)
     - Mean register arrival, sign-off (ns)
   * - ss_100C_1v60
     - 3.921
     - 3.365
     - 0.556
     - 3.363
   * - tt_025C_1v80
     - 2.064
     - 1.796
     - 0.268
     - 1.836
   * - ff_n40C_1v95
     - 1.370
     - 1.192
     - 0.178
     - 1.219

The insertion delay is within the block's 4.0 ns at every corner and the skew
within its 0.6 ns. The port registers' spread is 0.259 ns, within sign-off's
0.5 ns. The clock transition at the slow corner is at most 0.496 ns, at the
input of the ``apb_pclk`` tree's root buffer, within the block's own 0.5 ns
limit; the ``clk`` tree's taps reach 0.459 ns. Run 033's database gave
3.848 ns and 0.530 ns at the slow corner, with 0.506 ns of transition on the
five tap inputs of one H-tree quarter net. Run 029's database gave 3.534 ns and
0.543 ns at the slow corner on one parasitics file for every corner (3.684 ns
and 0.530 ns on its RC max extraction), run 016's 4.886 ns and 2.081 ns.

The port budgets of the block count from the mean clock arrival over its
registers, which is also the reference of sign-off's spread check of the
port registers. Balance the ``clk`` pin with the insertion delay in the
block's timing model, so that the block's registers and the neighbours'
registers see the same edge. The port budgets of the block are met on that
assumption, and its input hold depends on it.

The frame outputs are designed to meet their budget also when the chip does not
absorb the insertion delay, which leaves 13.333 - 6.0 - 0.4 = 6.93 ns from the
``clk`` port's edge. The one figure measured from the port is the hand-off
check's 5.01 ns from ``clk`` to ``frm_valid`` rising at ``ss_100C_1v60``, on
the database of run record 035 with the 10 fF load and without clock
uncertainty. The other frame outputs were not measured from the port on the
routed design, as row S6 of the design review chapter says. The input and
output delays that the block is built for are listed in the timing budget
section of the specification.

Both resets are active low and may be asserted at any time, together or alone.
Hold each one low for at least its minimum time, with both clocks running. The
minimum times, the effect of each reset and what an APB access sees around it
are given in the resets section of the interface chapter.

Software start-up
-----------------

The register map is given in the registers section of the interface chapter.
The block decodes 16 address bits, and the chip's bus selects it with
``apb_psel``. After every core reset, you bring a stream up as follows:

1. Write the 1,024 coefficient words (``COEF[0]`` to ``COEF[1023]``) in
   ascending order from word 0.
2. Check that ``STATUS.COEF_VALID`` is 1.
3. Write ``CONFREV``, ``SRC_MAC_HI`` and ``SRC_MAC_LO``, ``LOOP`` and
   ``LATENCY`` where the reset values do not suit, and the stream's static
   registers. Writes to ``CONFREV`` and ``SRC_MAC_*`` are refused once any
   stream is enabled.
4. Set the stream's bit in ``CTRL.EN``.
5. Wait for ``STATUS.PRIMED`` and ``STATUS.SETTLED`` before you rely on good
   quality.

An APB reset alone leaves the registers and the streams as they were.

Frame output
------------

The MAC receives complete frames without frame check sequence or padding. It
must discard a frame that ends without ``frm_last``, which happens only when
the core is reset during the frame.

The heaviest load is ``NOASDU`` 1 with 34-octet svIDs. Each frame then has 150
octets (38 words), and the three streams send 3 x 96,000 = 288,000 frames a
second. With the frame check sequence, preamble and inter-frame gap that adds
up to (150 + 4 + 8 + 12) x 8 x 288,000 = 401 Mb/s on the wire. At the block's
port it is 3 x 38 = 114 words in every grid period of 781.25 cycles, 14.6 % of
the cycles.

While ``frm_ready`` is held low, the eight frame slots fill. At ``NOASDU`` 1
the streams complete three frames a grid period, so the slots last about two
grid periods (about 20 us) before frames are dropped. At ``NOASDU`` 4 they
complete three frames every four periods and the slots last about ten periods.

Scan
----

The block has nine scan chains: chains 0 to 7 in the ``clk`` domain and chain
8 in the ``apb_pclk`` domain. Shift at up to 20 MHz with ``scan_en`` and
``scan_mode`` at 1. ``scan_en`` is also the test enable of every clock gate,
and ``scan_mode`` makes the reset ports act directly on the registers, without
their synchronizers. With the synchronizers bypassed, a reset that changes
while a clock runs reaches the registers asynchronously, so the tester sets
``rst_n`` and ``apb_presetn`` before a pattern and holds them through all of
its shift and capture cycles. In functional use, tie ``scan_en`` and ``scan_mode`` low;
the block's constraints rely on it and do not time their setup paths at the
core clock. Chains 0 to 7 hold 1,914 or 1,915 flip-flops (run record 035) and chain 8 holds
124 (the run record Scan chains stitched by location).
