Integration
===========

``biebrza_src`` is delivered as one hard block of about 5,000 x 1,250 um for
the strip between the isolated-receiver row and the processor subsystem. It
takes samples from the decimator at its west edge, PTP time from the MAC and
frames to the MAC at its east edge, and APB, clocks, resets, interrupt and scan
at mid-south. This chapter lists what you receive with the block and what the
chip must provide.

Hand-off views
--------------

``make handoff`` (``flow/handoff.tcl``) builds every view from the routed
database ``6_final.odb`` into ``build/handoff/``. Each timing model is written
in an OpenROAD session of its own with one corner's Liberty loaded, so that
the fast model cannot carry the slow corner's delays. The views have been
written once, from the final database of the first whole sign-off run, which
has one clock gate copy without a clock (run record The ECO for the open clock
pin, the gate copies apart, and the hand-off views): they are not for use.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``biebrza_src.gds``
     - Merged with the standard cells and the SRAMs, with fill
   * - Abstract
     - ``biebrza_src.lef``
     - Signal pins within met1 to met4, supply pins on met5, obstructions over the used layers
   * - Timing model
     - ``biebrza_src_ss_100C_1v60.lib``, ``biebrza_src_tt_025C_1v80.lib``, ``biebrza_src_ff_n40C_1v95.lib``
     - Function mode, propagated clocks, with the derates of the long-life grade for the corner's role; written from the constraints without their driving cell, so that the input arcs do not count the driver that the chip's netlist brings
   * - Netlist
     - ``biebrza_src.v``
     - Final netlist with the scan chains and the clock tree, without physical-only cells
   * - Parasitics
     - ``biebrza_src.spef``
     - Extracted from the routed layout by OpenRCX with the kit's rules, one extraction for all corners
   * - Constraints
     - ``biebrza_src_func.sdc``, ``biebrza_src_shift.sdc``, ``biebrza_src_common.sdc``
     - The block's own constraints for each mode; both source the common file, which sources the sign-off tool's SDC helpers (``/opt/signoff/sdc.tcl``)
   * - Pin order
     - ``biebrza_src.pinorder``
     - Every signal pin with its direction, layer, edge and centre in um

The abstract is written by OpenROAD and carries no antenna figures. Until the
flow adds them, check the nets into the block's inputs in the chip's GDS, since
the chip's antenna check on the abstract cannot see them.

Pins
----

The pin order file (``build/handoff/biebrza_src.pinorder``) gives the placed
pins with their edge and position, as ``flow/pins.tcl`` placed them. The east
edge follows the MAC's order, and the other edges are as follows.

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

The block has one supply pair, ``vccd1`` and ``vssd1`` at 1.8 V, shared by the
standard cells and the SRAMs. Its supply pins are the met5 straps, which run
east-west over the whole block and are meant to continue the chip's straps.
The block's met5 straps must have the chip's pitch, width and offset. Until
the chip gives them, the block uses 1.6 um straps at a 27.2 um pitch.

The static IR drop limit of the block is 3 % of each rail, with the rails fed
at the west and east ends of each met5 strap. The chip's own drop along its
straps comes on top of that. The hand estimate of the block's met5 drop is
0.75 % at 100 mW (see the power grid section of the specification).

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

Balance the ``clk`` pin with the insertion delay in the block's timing model,
so that the block's registers and the neighbours' registers see the same edge.
The port budgets of the block are met on that assumption, and its input hold
depends on it. The frame outputs are designed to meet their budget even if the
chip does not absorb the insertion delay, which is checked after the clock
tree stage. The input and output delays that the block is
built for are listed in the timing budget section of the specification.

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
their synchronizers. In functional use, tie ``scan_en`` and ``scan_mode`` low;
the block's constraints rely on it and do not time their setup paths at the
core clock. Chains 0 to 7 hold 1,900 or 1,901 flip-flops and chain 8 holds
124 (the run record Scan chains stitched by location).
