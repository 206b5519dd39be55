Specification
=============

``biebrza_src`` converts three streams of eight 24-bit channels to a 96 kS/s
grid locked to PTP time, and publishes the results as IEC 61850-9-2
sampled-value frames. Each stream arrives at about 125 kS/s from its own
free-running modulator. The block is one flat level on sky130_fd_sc_hd with
eight 512 x 32 SRAMs, placed as a 4:1 strip between the isolated-receiver row
to the north and the processor subsystem to the south, and closed at 75 MHz on
the long-life grade described below.

The ports, registers, frames, resets and the outcome wherever requests meet are
given in :doc:`interface`. Every value that the block sends is defined bit for
bit in :doc:`datapath`. The pipelines of each unit are described in
:doc:`microarchitecture`. This chapter gives the plan that they implement: the
data flow, the memories, the clocks, and the floorplan with its budgets.

Data flow
---------

Samples enter at the west edge and frames leave at the east edge, and the data
moves west to east through the strip.

``src_input`` timestamps channel 0 of every input instant against
``ptp_time`` and queues the eight words for the history banks. Channel c goes
to bank c mod 4, which puts the four channels of a pass in four different
banks. ``src_steer`` keeps a 48-bit phase accumulator for each stream. At every
grid instant it gives the instant a position in the stream's ring and trims the
step with a PI loop from the arrival timestamps. ``src_engine`` takes a waiting
instant once the newest sample of its window is written, and steps through the
64 taps for ``LANES`` channels in each pass. In every cycle ``src_coef`` reads
both coefficient banks, interpolates between the two adjacent phases and sends
one 18-bit coefficient to every lane. ``src_rotator`` connects each lane to the
history bank that holds its channel, and each ``src_lane`` adds one 24 x 18
product to its 48-bit accumulator. ``src_scale`` applies gain and offset and
saturates to INT32. ``src_assemble`` encodes the ASDUs into a frame slot, and
``src_frame_tx`` sends complete frames to the MAC. ``src_apb`` carries APB3
accesses from the ``apb_pclk`` domain to ``src_regs`` in the core domain.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input stage
     - ``src_input``
     - Captures sample words, timestamps channel 0, queues history writes for each bank
   * - Steering
     - ``src_steer``
     - Phase accumulator, PI loop and grid instants of each stream
   * - Engine control
     - ``src_engine``
     - Schedules instants and write slots, generates history and coefficient addresses
   * - Coefficient path
     - ``src_coef``
     - Reads both coefficient banks, interpolates, broadcasts one coefficient a cycle
   * - Rotator
     - ``src_rotator``
     - Pairs history banks with lanes for each pass
   * - MAC lanes
     - ``src_lane`` (``LANES`` copies)
     - One 24 x 18 multiply-accumulate a cycle into 48 bits
   * - Scaling
     - ``src_scale``
     - Gain and offset of each channel, saturation, overflow flag
   * - Assembler
     - ``src_assemble``
     - BER encoding of ASDUs and frame headers into frame slots
   * - Frame sender
     - ``src_frame_tx``
     - Sends complete frames with no bubble inside a frame
   * - APB interface
     - ``src_apb``
     - APB3 slave and the request and acknowledge handshake into the core domain
   * - Registers
     - ``src_regs``
     - Configuration and status in the core domain, ``irq``
   * - Wrappers
     - ``sram_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - The only modules that instantiate macros and kit cells

``LANES`` is the sizing parameter. Four lanes are planned and three are
accepted if the area requires it.

Memories
--------

All eight memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
(683.1 x 416.54 um) behind ``sram_512x32``. Only port 0 is used. Port 1 is tied
inactive (``csb1`` high, ``clk1`` and ``addr1`` low) by tie cells in the band
beside it, because its pins face away from the logic.

.. list-table:: Memory contents
   :header-rows: 1

   * - Instances
     - Contents
     - Address of a word
     - Words used
   * - ``u_hist0`` to ``u_hist3``
     - Sample history, 24-bit sample in bits 23:0
     - Stream s, channel c, sample n: bank c mod 4, word s x 160 + (c div 4) x 80 + (n mod 80)
     - 480 of 512
   * - ``u_coef_even``, ``u_coef_odd``
     - Coefficients of the even and odd phases, two taps a word
     - Phase p, taps 2j and 2j + 1: word (p div 2) x 32 + j, tap 2j in bits 15:0
     - 512 of 512
   * - ``u_frame0``, ``u_frame1``
     - Frame slots, four of 128 words in each bank
     - Slot k of a bank: words 128 k to 128 k + 127
     - up to 127 a slot

The macro registers address, data and controls at the rising edge of
``clk0``. It writes at the falling edge and delivers read data after the
falling edge, half a cycle after the rising edge that started the read. The
kit's only Liberty view is typical (0.383 to 0.529 ns from the falling edge to
``dout0``), so every figure that depends on it is an estimate. Read data is
registered at the next rising edge in flip-flops placed at the macro's pins,
and no logic sits between the macro and those flip-flops.

In this chapter the estimates for that reason are the SRAM read budget and
the macro's derated delay (section Timing budget), the SRAM delay derates of
the long-life grade, and every power and IR drop figure that includes the
SRAMs at 8 mW each (section Power grid). Any other timing figure of a path
into or out of an SRAM, such as setup and hold at its input pins, is an
estimate as well. The worst setup and hold paths of the sign-off run from a
clean checkout (run record make signoff from a clean checkout, to its end)
neither start nor end at an SRAM in any mode or corner, so the block's
measured slacks are not estimates of this kind.

A port serves one access a cycle. The engine has priority on the history and
coefficient banks, and the input writes use the cycles that the engine leaves
free. The frame sender has priority on the frame banks, and the assembler
writes in the remaining cycles. Coefficients can be written only while every
stream is disabled, because each coefficient bank is full and has no room for
a second set.

The history ring holds 80 samples of each channel and an instant reads 64 of
them, from its newest sample n0 back to n0 - 63. Sample n0 + 17 is written to
the place of n0 - 63. The engine must therefore start an instant before the
stream's newest written sample passes n0 + 16. In steady state an instant is
started within about two input periods of n0 being written, so its oldest tap
is about 66 samples back and 80 - 66 = 14 samples (112 us) of the ring are
spare.

Throughput
----------

Each lane retires one tap a cycle, and an instant needs 64 taps for each of
its eight channels. A pass covers ``LANES`` channels, so an instant takes
ceil(8 / ``LANES``) x 64 cycles of history reads. All three streams share the
grid, so the engine has three instants to compute in every grid period of
75 MHz / 96 kHz = 781.25 cycles.

With three lanes every history bank is idle in one pass of each instant, so
the input writes need no free cycle between instants. The engine takes the
next computable instant in the cycle of the last tap, or one cycle later when
a coefficient access waits. An instant then takes 192 cycles, isolated or back
to back, and 193 when a coefficient access takes the cycle between.

With four lanes every bank is read in every pass, so the engine waits for a
write slot (``queue_low``) between instants. An isolated instant takes 128
cycles. Back to back, the next instant is taken in the cycle after the last tap
if every write queue is empty then, which gives 129 cycles. Otherwise the
queued words are written from the fourth cycle after the last tap, the first in
which the banks are free, and ``queue_low`` rises in the cycle after the last
of them. With k words queued for the fullest bank an instant then takes
132 + k cycles (derived from the RTL).

.. list-table:: Engine load
   :header-rows: 1

   * - ``LANES``
     - Read cycles an instant
     - Back to back
     - Cycles a grid period
     - Share of the period
   * - 4
     - 2 x 64 = 128
     - 129, or 132 + k
     - 3 x 133 = 399 with one word queued a bank
     - 399 / 781.25 = 51.1 %
   * - 3
     - 3 x 64 = 192
     - 192, or 193 after a coefficient access
     - 3 x 192 = 576
     - 576 / 781.25 = 73.7 %

The scaling stage holds the next instant's descriptor while the one before
still feeds the multiplier, and the channels of the last pass have two sets of
sums that successive instants use in turn. Scaling therefore takes a computed
instant in the cycle that the engine can start it (derived from the RTL).

The goal is at most 192 cycles an instant, measured by the testbench's
workload run as the change of ``ENGINE_CYCLES`` divided by the change of
``ENGINE_INSTANTS`` and rounded up (figure ``bench_instant_cycles``). The block
is built with ``LANES`` = 3. The workload run takes its window on an idle
engine and reads 19,008 cycles for 99 instants, ``FIGURE instant_cycles 192``,
and the fault run ``engine_pairs``, whose instants are ready in pairs, reads
49,152 cycles for 256 instants (``make bench-faults``). The run record First
synthesis and the lane count gives the decision.

The input side is light by comparison. Three streams at 125 kS/s write
3 x 8 x 125,000 = 3,000,000 words a second, one word every 25 cycles, which is
one word a bank every 100 cycles. With three lanes at least one history bank
is idle in every cycle.

Clocks, resets and test
-----------------------

The core domain holds all the logic except the APB slave. The APB clock is
asynchronous to ``clk``.

.. list-table:: Clock domains
   :header-rows: 1

   * - Clock
     - Period
     - Contains
   * - ``clk``
     - 13.333 ns (75 MHz)
     - Every unit except ``src_apb``, all eight SRAMs, the core side of the handshake
   * - ``apb_pclk``
     - 20.0 ns (50 MHz)
     - ``src_apb`` and the APB side of the handshake

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - APB request
     - ``apb_pclk`` to ``clk``
     - ``sync_2ff``, four-phase handshake
   * - Acknowledge
     - ``clk`` to ``apb_pclk``
     - ``sync_2ff``, four-phase handshake
   * - Address, write data, read data
     - Both ways
     - Held stable by the sender from before the request or acknowledge rises until it falls, so they need no synchronizer
   * - Core reset state (output of the core's ``reset_sync``)
     - ``clk`` to ``apb_pclk``
     - ``sync_2ff`` without a reset (``u_sync_core_rst``), so that every flip-flop of the APB slave sees one level and the slave can refuse accesses while the core is in reset
   * - ``rst_n``, ``apb_presetn``
     - Into their own domains
     - Asserted asynchronously, released through ``reset_sync`` two cycles after the port rises

The core captures address and data when a request arrives, and drops a
captured access whose request falls before it is acknowledged. A write is
performed and acknowledged in one step, so an access either has its full
effect or none.

Reset lengths
~~~~~~~~~~~~~

Each reset must be long enough for the other domain to see it through a
two-flop synchronizer and to respond before the reset ends. A level change is
seen after at most three cycles of the receiving clock (two stages, plus up to
one cycle until the first stage samples it).

.. list-table:: Time needed before a reset may end
   :header-rows: 1

   * - Step
     - ``rst_n`` alone
     - ``apb_presetn`` alone
   * - The other domain sees the reset state or the request fall
     - 3 ``apb_pclk`` = 60 ns
     - 3 ``clk`` = 40 ns
   * - A coefficient access that the core holds waits for a cycle without a tap, reaches its bank and returns ``coef_done``, and a write moves on to its acknowledge
     - none, the core reset clears it
     - 192 + 3 + 1 = 196 ``clk`` (132 with four lanes)
   * - It completes the waiting access with ``apb_pslverr``, or drops the captured access and lowers the acknowledge
     - 1 ``apb_pclk`` = 20 ns
     - 1 ``clk`` = 13.3 ns
   * - Total
     - 80 ns
     - 200 ``clk`` = 2,666.7 ns (136 ``clk`` with four lanes)

The minimum low time of ``rst_n`` is 32 ``clk`` cycles (426.7 ns) and
8 ``apb_pclk`` cycles (160 ns). The minimum low time of ``apb_presetn`` is
200 ``clk`` cycles (2,666.7 ns) and 8 ``apb_pclk`` cycles. Each is given in
both clocks so that each side gets enough edges of its own clock whichever
clock is slower. After it sees a request fall, the core finishes or drops a
register access within 32 - 3 - 1 = 28 cycles.

A coefficient access takes longer, because ``src_coef`` issues it only in a
cycle without a tap. The engine leaves such a cycle at the end of the instant
that it is computing, so the access can wait up to one instant (192 cycles
with three lanes, 128 with four), and ``coef_done`` follows 3 cycles after the
issue. A read whose request fell is dropped in the cycle after ``coef_done``.
A write is acknowledged before it reaches the bank, and it can meet the engine
only in the instant that the engine finishes after the last stream is
disabled. It passes to the acknowledge state at ``coef_done`` and lowers the
acknowledge one cycle later, which gives 3 + 192 + 3 + 1 + 1 = 200 cycles.
Had the APB reset ended earlier, the next access would start while that
acknowledge is still high and would complete with it without being performed.
A read cut by a shorter reset only delays the next access, by up to the same
wait plus the crossing.

On release, the core's ``reset_sync`` lets go two ``clk`` cycles after
``rst_n`` rises, and the APB slave sees it up to three ``apb_pclk`` cycles
later, 26.7 + 60 = 86.7 ns in all. That is within the 8 ``apb_pclk`` cycles
(160 ns) after ``rst_n`` rises in which an access may be served or refused.
An access that completes within the three ``apb_pclk`` cycles after ``rst_n``
falls can still complete without ``apb_pslverr`` if the core acknowledged it
before the reset.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop is a scan flip-flop. The chains are stitched by location, one
clock domain each. There are N = 9 chains, and ``scan_in`` and ``scan_out``
are 9 bits wide.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Length
   * - 0 to 7
     - ``clk``
     - Core flip-flops / 8, equal to within one
   * - 8
     - ``apb_pclk``
     - Every flip-flop of ``src_apb``

The chain lengths are pending the flip-flop count of the first synthesis. In
shift mode both clocks run at 50 ns with ``scan_en`` and ``scan_mode`` at 1.
Register banks with a common enable are clocked through ``clock_gate``, which
holds ``sky130_fd_sc_hd__sdlclkp``. Its test enable is ``scan_en``, which
opens the gates during shift. In ``scan_mode`` the reset ports bypass both
``reset_sync`` instances.

Floorplan
---------

Size
~~~~

The core is sized for 45 % utilization, counting standard cells, taps and
macros.

.. list-table:: Core area
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area
   * - Macros
     - 8 x 683.1 x 416.54 um
     - 2,276,308 um2 (2.28 mm2)
   * - Standard cells, estimate
     - 36,000 cells x 15 um2
     - 0.54 mm2
   * - Core at 45 %
     - (2.28 + 0.54) / 0.45
     - 6.27 mm2
   * - Outline at 4:1
     - 5,000 x 1,250 um
     - 6.25 mm2

The 15 um2 average cell lies between a NAND2 (3.75 um2) and a scan flip-flop
with reset (31.28 um2). Taps add about 0.07 mm2 (a 1.25 um2 tap every 28 um of
row), which brings the provisional outline to 46 %. The outline is fixed at
RTL freeze from the measured cell and tap area (section RTL freeze below).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``5a1e4f9``. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline that 45 % utilization gives from that commit's synthesis is held as a
goal in the sign-off configuration:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells, synthesized, flip-flops at scan area
     - 802,949 um2 (91,565 cells with the SRAMs)
   * - Macros
     - 2,276,308 um2
   * - Taps
     - 1.6 % of the row area
   * - Core (shaped so that the die is 4:1)
     - 5,329.10 x 1,316.48 um = 7.016 mm2
   * - Die (about 10 um between core and die)
     - 5,349.34 x 1,338.24 um = 7.159 mm2, aspect 3.997
   * - Utilization at the floorplan
     - 45.0 %

One RTL change has been made since the freeze: commit ``7c9835b`` registers
``queue_low`` from the input queues' next counts, with the placed worst path
of run record 022 as its reason, and without a change at the unit's outputs.
Its synthesis has 90,964 cells and 801,469 um2 of standard cells, and the
floorplan script then gives a core of 5,326.34 x 1,316.48 um (7.012 mm2) and
a die of 5,346.58 x 1,338.24 um (7.155 mm2, aspect 3.995), inside both goals
(run record 023).

The first full pass fixed the height by the macro rows, the channel and the
bands and put all growth into the width, which gave a die of 5,627.64 x
1,272.96 um (aspect 4.42). The floorplan script (``flow/floorplan_size.tcl``)
now solves for the core height that makes the die 4:1 at the same core area,
rounds it to whole rows and takes the width from the area on the site grid.
The channel between the macro rows follows from the height.

Macros
~~~~~~

The macros stand in two rows of four that face each other across a channel on
the centre line of the strip. The core height is taken up as follows:

- about 30 um band of standard-cell rows along the south edge
- south macro row, 416.54 um
- channel, 425.3 um between the two rows
- north macro row, 416.54 um
- about 30 um band along the north edge

The bands hold the taps and most tie cells of port 1. Port 0 of every macro
faces the channel with its data, mask and two address pins; its other seven
address pins, chip select, write enable and clock lie on the macro's west
edge, 40 to 185 um from the channel. The north row's top edge is set 0.8 um
above a multiple of 6.9 um (the global routing grid), and the south row's top
edge on such a multiple. The global router takes every vertical track of a
routing cell that a macro enters as blocked: with the south row's top edge
0.8 or 1.74 um above a grid line, its port 0 pins on that edge sat in such a
cell, and up to 42 of their nets overflowed at global route (run records 020
and 021). On a grid line they routed (run record 022). That placement missed
the placed timing limit on the path from the input queues' counts to the
steering's head registers, which the RTL now cuts (run record 023).

The history pair stands 150 um from the west edge of the core and the frame
pair 200 um from its east edge, which leaves room for the sample and frame
port logic. The coefficient column splits the space between the history and
frame pairs, 56 % to the west for the lanes and the rotator and 44 % to the
east for scaling and the assembler. The first full pass left 547 um east of
the frame banks and 240 um west of the history banks, both nearly empty
after placement, while the middle of the strip was dense.

.. list-table:: Macro placement, die coordinates (um)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Upper right
   * - ``u_hist0``
     - R0
     - 160.08, 881.46
     - 843.18, 1,298.00
   * - ``u_hist1``
     - R0
     - 920.00, 881.46
     - 1,603.10, 1,298.00
   * - ``u_coef_even``
     - R0
     - 2,818.42, 881.46
     - 3,501.52, 1,298.00
   * - ``u_frame0``
     - R0
     - 4,456.02, 881.46
     - 5,139.12, 1,298.00
   * - ``u_hist2``
     - MX
     - 160.08, 39.66
     - 843.18, 456.20
   * - ``u_hist3``
     - MX
     - 920.00, 39.66
     - 1,603.10, 456.20
   * - ``u_coef_odd``
     - MX
     - 2,818.42, 39.66
     - 3,501.52, 456.20
   * - ``u_frame1``
     - MX
     - 4,456.02, 39.66
     - 5,139.12, 456.20

.. list-table:: Units along the strip
   :header-rows: 1

   * - x (um)
     - Between
     - Units
   * - 10 to 160
     - West edge and the history banks
     - ``src_input``, ``src_steer``, by the sample pins
   * - 160 to 1,603
     - History banks (76.8 um gap between the two of a row)
     - Lanes in the channel
   * - 1,603 to 2,818
     - History and coefficient banks (1,215 um)
     - ``src_engine``, ``src_rotator`` and lanes, with ``src_apb`` and ``src_regs`` by the south pins
   * - 2,818 to 3,502
     - Coefficient banks
     - ``src_coef`` interpolator in the channel
   * - 3,502 to 4,456
     - Coefficient and frame banks (955 um)
     - ``src_scale``, ``src_assemble``
   * - 4,456 to 5,139
     - Frame banks
     - Frame bank read and write ports in the channel
   * - 5,139 to 5,339
     - Frame banks and the east edge (200 um)
     - ``src_frame_tx``, ``ptp_time`` capture registers

SRAM pins
~~~~~~~~~

Every net on a port 0 pin of an SRAM is kept short by placement. Before
global placement, ``flow/sram_pins.tcl`` fixes these cells on the free sites
nearest to their pins:

- each read-data capture flip-flop, at its ``dout0`` pin
- each driver of an input pin (``addr0``, ``din0``, ``wmask0``, ``csb0``,
  ``web0``) that drives nothing but pins of this SRAM, such as an address
  register or the chip-select inverter
- a ``buf_2`` of its own for every other input pin, whose driver is shared
  (write data sent to both coefficient banks, for example), so that the long
  net ends on the buffer's input

The cells stay fixed through global placement and are then freed for repair
and legalization, which move them little. An SRAM input pin has an antenna
gate area of 0.06 um2, so a long net into it needed antenna diodes in the
first full pass (6,651 diodes, most of them on SRAM input nets). With the
buffer at the pin only the short stub reaches the SRAM.

Pins
~~~~

Signals use met1 to met4. The north edge has no pins.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Groups
     - Pins
     - Placement
   * - West
     - ``smp0_*``, ``smp1_*``, ``smp2_*``
     - 3 x 28 = 84
     - Stream 0 northmost
   * - East
     - ``ptp_sync``, ``ptp_time``, ``frm_*``
     - 106
     - MAC order, spread between the two bands (about 11.6 um apart)
   * - South
     - APB group, ``clk``, ``rst_n``, ``irq``, ``scan_*``
     - 87 + 3 + 20 = 110
     - APB group centred on the die (x = 2,674.7), the others beside it, all within the gap from x = 1,603 to 2,818
   * - North
     - none
     - 0
     -

The east edge follows the MAC's pin order, from north to south. Buses are
placed with their most significant bit first.

.. list-table:: East edge, north to south
   :header-rows: 1

   * - Position
     - Pins
   * - 1 to 2
     - ``ptp_sync[1:0]``
   * - 3 to 66
     - ``ptp_time[63:0]``
   * - 67
     - ``frm_ready``
   * - 68
     - ``frm_valid``
   * - 69
     - ``frm_first``
   * - 70
     - ``frm_last``
   * - 71 to 74
     - ``frm_keep[3:0]``
   * - 75 to 106
     - ``frm_data[31:0]``

The flow writes the placed order to the pin-order file that goes with the
hand-off views (see :doc:`integration`).

Timing budget
-------------

Every budget below is at the slow corner (``ss_100C_1v60``, RC max) with the
derates of the long-life grade and a setup uncertainty of 0.4 ns. A
register-to-register path in the core has 13.333 - 0.4 = 12.933 ns.

Sign-off counts port budgets from the mean clock arrival at the registers.
That is right when the chip's clock tree absorbs the block's insertion delay. The
frame outputs are also held to the stricter budget counted from the ``clk``
port, because the MAC neighbour sees them late by the whole insertion delay
(up to 4.0 ns) if the chip does not balance the block's clock pin.

.. list-table:: Budgets at the slow corner
   :header-rows: 1

   * - Path
     - Arithmetic
     - Available
   * - Sample inputs to the first register (west edge)
     - 13.333 - 5.3 - 0.4
     - 7.63 ns
   * - ``ptp_time``, ``ptp_sync`` to the first register (east edge)
     - 13.333 - 6.0 - 0.4
     - 6.93 ns
   * - ``frm_ready`` to the first register (east edge)
     - 13.333 - 6.0 - 0.4
     - 6.93 ns
   * - Register to ``frm_*`` outputs, from the mean arrival
     - 13.333 - 6.0 - 0.4
     - 6.93 ns
   * - Register to ``frm_*`` outputs, from the ``clk`` port
     - 13.333 - 6.0 - 0.4 - 4.0
     - 2.93 ns
   * - Register to ``irq``
     - 13.333 - 6.0 - 0.4
     - 6.93 ns
   * - APB inputs to the first register
     - 20.0 - 10.0 - 0.4
     - 9.6 ns
   * - Register to ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 20.0 - 10.0 - 0.4
     - 9.6 ns
   * - ``scan_in`` to the first register, shift mode
     - 50.0 - 20.0 - 0.4
     - 29.6 ns
   * - Last register to ``scan_out``, shift mode
     - 50.0 - 20.0 - 0.4
     - 29.6 ns
   * - SRAM read data to its capture register
     - 12.933 - 6.667 - 0.6
     - 5.67 ns, estimate
   * - Steering update
     - One cycle
     - 12.933 ns

The 2.93 ns of a frame output must cover the clock-to-output of the launching
flip-flop, the wire and the output buffer. Each ``frm_*`` output is therefore
driven from its own register placed at the east edge, with no logic after it.
``frm_ready`` goes only to registers at the east edge.

The APB outputs, ``irq`` and the scan ports have no budget in the locked
limits. The values in the table (output delay 10.0 ns against ``apb_pclk`` for
the APB outputs, 6.0 ns against ``clk`` for ``frm_ready`` and ``irq``, and
20 ns in and out against the 50 ns shift clock for the scan ports) are the
specification's, and the SDC uses the same numbers. The APB outputs are driven
from registers of ``src_apb`` by the south pins. Their 9.6 ns is counted from
the mean arrival of ``apb_pclk``, and the APB tree's own insertion delay comes
off it if it is counted from the port.

Insertion delay works the other way on the inputs. Counted from the ``clk``
port, the capture clock arrives later by the insertion delay, so the input
budgets above are lower bounds for setup. For hold, an input with the locked
minimum delay of 0.0 ns would have to take longer than the fast-corner
insertion delay plus 0.05 ns to reach its first register. The block adds no
such delay to its inputs. It relies on the chip balancing its clock pin, which
is also how sign-off checks input hold.

The SRAM figure takes the falling edge at half the period and 0.6 ns of skew
between the macro's clock pin and the capture register. The estimated 5.67 ns
must cover the macro's delay from the falling edge (0.529 ns typical, an
estimated 0.62 ns with the 1.166 derate), the wire to the capture register and
its setup time.

The steering update is the designed critical path. In one cycle it adds the
accumulator, the nominal step and the trim, tests for a wrap at 80 and selects
the next state. A long path elsewhere is cut in the RTL while placed timing at
the slow corner is more than 5 % of the period (0.667 ns) short. Scan shift at
50 ns is a hold problem only.

Clock tree
----------

The core clock reaches every register through the same six cells. The clock
enters at mid-south, a root buffer beside the ``clk`` pin drives north on met4
to the centre of the strip, and from there an H-tree on met3 reaches four tap
points on the channel's centre line, one in the middle of each quarter of
the strip. Around each tap point a row of tap buffers in the channel drives
out to groups of local buffers, each local buffer drives up to 16 leaf
drivers, and each
leaf driver (a copy of a clock gate, or a leaf buffer) drives the few
registers next to it. The flow builds all of it (``flow/htree.tcl``). The
tree builder makes only the APB clock's tree.

.. list-table:: Stages of the core clock
   :header-rows: 1

   * - Stage
     - Cell
     - Placed at
     - Drives
   * - Root
     - ``clkbuf_16``
     - Beside the ``clk`` pin, one for each side of the strip
     - 650 um of met4 to the channel's centre line and 200 um of met3 to its side's half buffers
   * - Half
     - ``clkbuf_16``
     - 200 um east or west of the centre
     - W / 4 - 200 = 1,132 um of met3 to its quarter point, and at most 4 quarter buffers there
   * - Quarter
     - ``clkbuf_16``
     - W / 4 and 3 W / 4, one or more each way
     - Met3 along the channel to at most 8 tap buffers, at most 0.29 pF by estimate
   * - Tap
     - ``clkbuf_16``
     - In the channel below or above its group, within 400 um of its tap point (W / 8, 3 W / 8, 5 W / 8 or 7 W / 8) and within 100 um of the channel's centre line
     - Its group of local buffers in the quarter, at most 0.22 pF by estimate
   * - Local
     - ``clkbuf_16``
     - Centre of its leaf drivers
     - At most 16 gate copies, or 16 leaf buffers, within 150 um
   * - Leaf
     - ``sdlclkp_4`` or ``clkbuf_8``
     - Centre of its registers
     - At most 8 gated registers within 40 um, or 16 free registers within 80 um, or one SRAM clock pin

Every register is reached through the same stages, so the tree is balanced
by its structure, and ``flow/clock_balance.tcl`` pads only the remainder
(section Balancing below). A clock net whose loads are all buffers or
inverters is a trunk level and is routed on met3 and met4 at double width
and double spacing (0.6 um and 0.6 um): the root, half, quarter and tap
nets, and the nets of local buffers that drive leaf buffers. A net that
drives registers, SRAM clock pins or clock gates is a leaf net and uses the
default rule. Gate copies and leaf buffers are therefore given local
buffers of their own.

The detailed router takes a layer range for the whole block only, not for
single nets, and global routing's clock layer range does not hold it: with
all nets routed together it left 2,888 trunk segments on met1 and met2
(run record 029), most of them on short nets between neighbouring buffers.
So the trunk-rule nets are routed first and alone, in a session of their
own, with met3 and met4 as the only signal layers: each pin is reached by a
via stack, every trunk wire lies on met3 or met4, and antenna violations
of that wiring are repaired in the same session (``flow/trunk_route.tcl``,
``5_1_trunk.odb``). A route that reads this wiring as ordinary net wiring
rewires it with the whole block's layer range (run record 030), so the
detailed route stage holds it as fixed shapes while it routes every other
net and repairs their antennas, and gives it back to the trunk-rule nets
afterwards (``flow/trunk_hold.tcl``, ``flow/route_detail.tcl``,
``flow/route_release.tcl``). The ECO stage routes the trunk alone again
after its repair and holds it in each of its own routes.

Stage budget
~~~~~~~~~~~~

Each stage is sized from the delays that the first full pass measured at the
slow corner with the derate and OCV (run record 016, worst paths). Seven
``clkbuf_16`` stages there, from 36 to 303 fF and from 0.09 to 0.47 ns of input
transition, fit a delay of 0.19 ns + 1.05 ns/pF x load + 0.66 x input
transition within 0.02 ns, and an output transition of 0.04 ns + 1.42 ns/pF x
load. A stage therefore costs 0.19 ns however light its load, and a load of
1 pF costs about 2 ns along a path, half in its own stage and half in the
next one through the transition. The wire from the pin to a tap point is
fixed by the floorplan, so the distribution keeps every other load light:
the trunk needs three stages (a double-width met3 trunk has about 0.2 fF/um,
and the path from the pin to a tap point is 650 + 1,332 + 666 um), the tap
and local stages drive short groups, and no stage only passes the clock on.
The first full pass had eight cells and 4.84 ns on its worst launch path:
its tap buffers drove 36 fF and the tree builder's roots 55 fF, two stages
that passed the clock on.

.. list-table:: Insertion delay budget, slow corner with the derate
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Output transition (ns)
     - Delay (ns)
   * - ``clk`` port (``buf_2`` driving cell of the constraints, two roots)
     - 0.03
     - 0.25
     - 0.19
   * - Root
     - 0.22 + 0.08
     - 0.44
     - 0.63
   * - Half
     - 0.26
     - 0.41
     - 0.73
   * - Quarter
     - 0.21
     - 0.34
     - 0.68
   * - Tap
     - up to 0.17
     - 0.28
     - 0.53
   * - Local
     - about 0.1
     - 0.18
     - 0.40
   * - Leaf (``sdlclkp_4``, 8 registers)
     - about 0.03
     - 0.18
     - 0.37
   * - Latest register
     -
     -
     - 3.53

The estimate leaves 0.47 ns of the 4.0 ns insertion target for the spread of
loads between taps and for balancing. The trunk's fixed wire sets most of
it: the three trunk stages and the port take 2.2 ns before the first tap.
The leaf delay is the fit for a gate copy with eight registers at 0.18 ns of
input transition. The SRAM clock pins hang on leaf buffers like free
registers, so the SRAMs are clocked with the registers that capture their
read data. The measured stages are given in the run records.

Leaf drivers
~~~~~~~~~~~~

The registers behind one clock gate of the RTL are spread by placement over
up to 1.5 mm. The flow therefore splits each gate of the core clock by
location: the gate's registers are cut into clusters of at most 8 within
40 um, and each cluster gets its own copy of the gate
(``sky130_fd_sc_hd__sdlclkp_4`` with the same enable and test enable) at its
centre. The copies are logically the same gate; the netlist has more of them
than the RTL. The free registers are cut the same way into clusters of at
most 16 within 80 um, each behind a ``sky130_fd_sc_hd__clkbuf_8`` at its
centre, and each SRAM clock pin gets a ``clkbuf_8`` of its own. With clusters
of 24 registers within 120 um a copy's registers saw up to 0.33 ns of clock
transition at the typical corner, against sign-off's 0.15 ns; with 8 within
40 um, 0.18 ns at most and on 4 of 15,346 clock pins (run record Leaf drivers
and clock balancing, placement parasitics).

Tap groups
~~~~~~~~~~

The local buffers of a quarter are grouped by location, at most 8 within
300 um, and a group is halved until its estimated load stays under 0.22 pF:
7.5 fF for each local buffer, plus 0.2 fF/um of wire for the distance from
its tap to the group's centre and for the group's own tree (0.7 x the
square root of count x area). Each group's tap buffer stands in the channel
below or above the group's centre, within 400 um of the quarter's tap point
and within 100 um of the channel's centre line. With every tap in a patch
of 300 x 200 um at its tap point, the two dense quarters put 65 to 77 taps
into one patch each, and global routing overflowed there and took the
trunk rule off the tap nets (run records 019 and 020).

A quarter buffer takes the taps nearest its quarter point first, up to 8
taps and 0.29 pF by estimate: 7.5 fF and 40 um of branch for each tap, and
0.2 fF/um for the run out to its farthest tap. One half buffer serves up to
4 quarter buffers. The half buffers stand 200 um from the centre, so that
the root and half stages share the trunk wire: about 0.22 pF of wire for a
root, and 0.25 pF of wire and 0.03 pF of inputs for a half buffer. Every
half net runs the full 1,132 um of the channel, so a few full half
buffers leave more of the channel's met3 to the quarter nets and the
signals than many light ones. Parallel half and quarter buffers stand at
different heights of the channel, up to 150 um either side of its centre
line, so that their double-width wires take different rows of met3. A tap
near its quarter point sees less trunk wire than a far one, and the
balancing below pads the difference.

Balancing
~~~~~~~~~

After the tree is built, ``flow/clock_balance.tcl`` measures the clock
arrival at every sink at the slow corner and adds ``clkbuf_4`` pad buffers
in three steps. First, pads go in series at the input of each early tap
until its latest sink is within 0.45 ns of the block's latest. A pad there
takes 0.30 to 0.50 ns at the slow corner, since it sees the quarter net's
edge, so a tap is padded only where a whole pad fits. Then one pad goes
ahead of each local buffer whose latest sink is more than 0.35 ns early,
for up to three rounds, and last one ahead of each leaf driver whose latest
sink is still more than 0.35 ns early, for up to three rounds. A pad at a
local buffer serves the 16 or so leaf drivers below it. Padding leaves
alone took 3,835 pads in the sixth clock attempt, most of them in the dense
register arrays, against 1,361 pads in all with the local step (run
record 020). Nothing is made faster, so the insertion delay does not grow.
A pad drives only the input of the tap, local buffer or leaf driver behind
it, since a ``clkbuf_4`` reaches the 0.5 ns transition limit at 0.107 pF.
The skew target is 0.6 ns at every corner, with the slow corner binding.

Balancing works on placement parasitics, and after routing a few leaf
drivers on short, light nets come out early. The ECO stage therefore trims
the routed tree before it routes the block anew (``flow/clock_trim.tcl``):
with the parasitics extracted from the routed block, it sizes down the clock
buffers above the sinks that lie more than 0.53 ns before the latest, one
drive step at a time (``clkbuf_16`` to ``clkbuf_8``, ``clkbuf_8`` to
``clkbuf_4``), the nearest first, and keeps a step only where the slow
corner's skew falls, the latest arrival does not rise and the buffer's
loads stay within 0.40 ns of transition. Like balancing it makes nothing
faster. In run record 029 it sized three buffers and took the skew at the
slow corner from 0.599 to 0.515 ns on the routed parasitics. The README
gives the current figures.

Power grid
----------

The grid joins the chip's. It has these layers:

- met1 rails along the standard-cell rows
- met4 straps, north-south, across the standard-cell area
- met5 straps, east-west, which are the chip's and are drawn at the chip's
  pitch so that they continue beyond the block

The supplies are ``vccd1`` and ``vssd1``. The SRAM supply pins (met4, on the
macro's edges) join the met5 straps through the macro grid.

In the channel, a met4 strap that stands within 10 um of an SRAM's east or
west edge keeps its met5 vias but has no via stack down to the met1 rails.
All east-west wiring between the column groups passes the channel, and it
fans out where a column ends. There each stack takes a met2 and a met3 track
at every rail of its net, and the global route overflowed in the column of
routing cells beside such a strap (run record 022). The rails there are fed
by the neighbouring straps of the same net, 54.28 um away. Until the chip's
met5 pitch is known, the block uses 1.6 um straps at 27.2 um, with one
``vccd1`` and one ``vssd1`` strap in each pitch.

IR drop is judged with each rail fed only at the two ends of each met5 strap,
at the west and east edges, and with 8 mW for each SRAM. The limit is 3 % of
each rail (54 mV at 1.8 V). This is the block's share, since the chip's drop on
its own straps adds to it.

The hand estimate below takes the block's power as spread evenly along the
straps. The standard cells are taken at 1 uW a cell, which is 4.1 fF switched
per cell and cycle at 1.8 V and 75 MHz.

.. list-table:: Static drop on a met5 strap, estimate
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - Block power
     - 8 x 8 mW + 36,000 x 1 uW
     - 100 mW
   * - Current on each rail
     - 100 mW / 1.8 V
     - 55.6 mA
   * - Straps of each rail
     - 1,250 / 27.2
     - 46
   * - Current of one strap
     - 55.6 / 46
     - 1.21 mA
   * - Resistance of one strap
     - 0.0285 ohm/sq x 5,000 / 1.6
     - 89.1 ohm
   * - Drop at its middle, fed at both ends
     - 1.21 mA x 89.1 ohm / 8
     - 13.5 mV (0.75 %)

The sheet resistance is the kit's figure for met5. A strap over the north row
that carries only the four macros' current (4 x 8 mW / 1.8 V over
416.54 / 27.2 = 15.3 straps, 1.16 mA each, over the macros' length) drops
an estimated 12.2 mV, which is below the even case. The rest of the limit,
about 2.25 % (40 mV) by this estimate, is left for the met4 straps, the vias,
the met1 rails and the SRAM rings.

In general the met5 drop is P x 0.0285 x 5,000 x pitch / (8 x 1.8 V x 1,250 x
width). For the estimated 100 mW it stays under half the limit (27 mV) while
the chip's met5 pitch is at most 34 times the strap width. On the routed block
(run record The first whole sign-off run) sign-off reads 141.6 mW on the ``workload`` run
at tt_025C_1v80, and a static drop of 1.33 % on VDD (23.9 mV) and 1.28 % on
VSS (23.1 mV), both worst at the coefficient SRAMs, with the rails fed at the
two ends of each met5 strap. All three figures include the assumed 8 mW for
each SRAM, so they are estimates.

Long-life grade
---------------

The block closes on a long-life grade of sky130_fd_sc_hd for a 20-year part at
85 C ambient. The grade is derived from the installed kit and changes only the
items below.

.. list-table:: Long-life grade
   :header-rows: 1

   * - Item
     - Value
   * - Cell delay derate, slow corner
     - Late 1.05 x 1.06 = 1.113, early 0.95
   * - Cell delay derate, typical and fast corners
     - Late 1.05, early 0.95
   * - SRAM delay derate, slow corner (typical view only)
     - Late 1.10 x 1.06 = 1.166, early 0.90, estimate
   * - SRAM delay derate, typical and fast corners (typical view only)
     - Late 1.10, early 0.90, estimate
   * - Net delay derate, every corner
     - Late 1.05, early 0.95
   * - Maximum transition, data nets
     - 1.0 ns
   * - Maximum transition, clock nets
     - 0.5 ns
   * - Clock trunks
     - Every level above the final buffers on met3 and met4 at double width and spacing

Every sign-off timing run must show the derates and both transition limits in
effect. ``flow/check_grade_runs.py`` reads them from each run's own files and
writes them as a table for each mode and corner. The clock wiring report
(``flow/clock_wiring.tcl``) must list every trunk segment by layer and width,
and every segment other than pin access must be on met3 or met4 at double
width. A trunk net is a clock net that drives only buffers and inverters, and
a leaf net drives at least one register, macro or clock gate. Pin access is
the via stack on a pin and a stub of at most three routing tracks of its own
layer there (1.02 um on met1, 1.38 um on met2).

In run 016 all six timing runs carry the grade in full. Its clock wiring
misses the trunk rule on 1,382 segments, which the pending list of the
sign-off configuration describes.

.. toctree::
   :hidden:

   interface
   datapath
   microarchitecture
   integration
   design_review
