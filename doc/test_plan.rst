Test plan
=========

The testbench ``biebrza_src_tb`` drives ``biebrza_src`` through its ports
alone and checks every outcome against the Interface and Data path chapters.
It never looks inside the design, so every run can also be simulated on a
netlist. Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS``
as its last line, or ``BENCH FAIL`` after one or more ``ERROR:`` lines that
give the cycle and time of the fault. Checks that must look inside the block
are bound in by builds of their own (see Builds with checkers).

Building and running
--------------------

The bench is built once with Verilator and run from the repository root, once
for each run:

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal -Itb --top-module biebrza_src_tb \
       rtl/*.sv tb/biebrza_src_tb.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
   obj_dir/Vbiebrza_src_tb +test=apb_reset +period_ns=13.333

The RTL instantiates the kit's clock-gate cell, so you must add a model of
``sky130_fd_sc_hd__sdlclkp_2`` to a build by hand. Sign-off supplies its own.
``+period_ns`` sets the ``clk`` period, and ``apb_pclk`` runs at 20 ns.
``+seed=N`` moves the phase of ``apb_pclk`` against ``clk`` and changes every
random choice of a run, and the same seed repeats a run exactly.

What the bench provides
-----------------------

Both resets start high and fall after four ``clk`` cycles, so that every
flip-flop with an asynchronous reset sees a falling edge, and they stay low
for exactly their minimum time (32 ``clk`` cycles). The bench drives
``ptp_time`` in cycle c as the base time plus floor(40 (c - base cycle) / 3)
ns, and a run may step the base at a chosen cycle. Sample words are queued for
the cycle in which they are driven. The SRAM model fills every word with noise
at time 0 and drives noise on its output in every cycle without a read, so a
value read in the wrong cycle or never written does not pass as zero.

The APB master keeps to APB3 and changes its signals 1 ns after a rising edge.
An APB reset abandons the access in progress at once, as a reset master would.

The following checks are always on. Each fails the run at once.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Rule
   * - ``frm_valid`` falls at once with ``rst_n`` and stays low during the core reset
     - Interface, Resets
   * - ``apb_pready`` and ``apb_pslverr`` are low during the APB reset
     - Interface, Resets
   * - ``irq`` is low during the core reset
     - Interface, Registers (``IRQ_ENABLE`` resets to 0)
   * - Every access has a wait state, and ``apb_prdata`` is zero outside the last cycle of a read and in any access that ends with ``apb_pslverr``
     - Interface, APB
   * - A frame word stays valid and unchanged until it is taken, a frame has no bubble, ``frm_first`` and ``frm_last`` frame it, ``frm_keep`` is ``1111`` on every word but the last, and octets beyond ``frm_keep`` are zero
     - Interface, Frame output
   * - Every complete frame is parsed: TPID, EtherType, Length, reserved fields, BER lengths in the shortest form, noASDU, and the tags and lengths of every ASDU field
     - Interface, Frame format
   * - A run that has not finished within its cycle limit fails
     -

A frame that a core reset cuts is counted and dropped, since the MAC must
discard it.

Runs
----

Sign-off runs the twelve runs below (``make bench``). The data-path runs
replay a case from ``tests/cases/`` that ``model/make_cases.py`` writes: the
sample words, the APB commands with their cycles, and the frames that the
reference model expects. Every frame of every stream is compared with the
model's word for word, and at the end ``STATUS``, ``IRQ_STATUS`` and each
stream's ``DROPS`` must read within the model's range. Where the model finds
more than one outcome allowed (an instant on the edge of a deadline, a
``GAIN`` write as it completes), the case holds each of them.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Run
     - What it does
     - Rules and review cases checked
   * - ``workload``
     - Three streams of power-system signals at +150, -300 and +600 ppm, NOASDU 4, 2 and 1, svIDs of 34, 17 and 5 octets and ``LATENCY`` 1280. From about cycle 40,000 to about 66,000 it measures the engine and prints ``FIGURE instant_cycles``, the change of ``ENGINE_CYCLES`` divided by the change of ``ENGINE_INSTANTS`` and rounded up. Both ends of the window are taken while the engine is idle, so that it holds whole instants. The bench reads ``ENGINE_CYCLES`` until it has not moved for 40 cycles, then reads ``ENGINE_INSTANTS``, and then ``ENGINE_CYCLES`` again, which must not have moved either, or the search starts over.
     - Specification, Throughput. Interface, Registers (``ENGINE_CYCLES``).
   * - ``ptp_step``
     - A step of PTP time 4 us back, which must not restart the grid, a step of about 1.7 ms back to before an instant whose smpCnt is a multiple of 12, and a step of about 2.9 ms forward, which also breaks every run. ``ptp_sync`` changes to 1, 0 and 2. NOASDU 4, 3 and 2.
     - Data path, Grid instants. Interface, PTP time.
   * - ``smpcnt_wrap``
     - A PPS edge at cycle 40,000, then a step to 12 instants before the half second of the next second, so that smpCnt runs from 47,999 to 0 at both. NOASDU 4, 3 and 1.
     - Data path, Grid instants. Review case R1.
   * - ``stop_restart``
     - Stream 1 stops in the middle of a sample at cycle 40,000 and restarts at cycle 80,217, a third of a period out of place. Stream 2 runs at the rate of stream 0 and ends each sample in the cycle of stream 0's last word, so that both queue a word for one bank together. From its sample 106, stream 2 delivers 20 samples without channel 6. The instants whose newest sample lies among them and whose window has passed are published without computation (0x041), the others and the instants after them are old data (0x081) until the new run holds 64 complete samples, and then the values are good. ``ptp_sync`` changes every 16 instants.
     - Interface, Sample input. Data path, Issue and deadline, Quality of an instant. Review case R4.
   * - ``expiry_backlog``
     - As ``stop_restart``, with stream 2's 20 samples without channel 6 from its sample 74, while the instants that stream 1 fired before its stop still wait for their deadline. They are again followed by old data and then good values.
     - Data path, Issue and deadline, Quality of an instant.
   * - ``timing_spread``
     - Streams at +10,000 and -10,000 ppm (the 1 % limits) and at the nominal rate, each with its eight words spread over the whole input period at random places. Sines without noise or harmonics, with a PPS edge at cycle 90,000. ``KP`` 2, ``KI`` 6.
     - Interface, Sample input. Review cases R2 and R3.
   * - ``backpressure``
     - ``frm_ready`` random at 60 % from the start, held low from cycle 56,000 to 63,000 so that the frame slots run out and frames are dropped, then random at 30 % and high again. Gains and offsets that saturate, ``TEST`` on stream 1 with ``SVID_LEN`` 40 (acting as 34), ``CONFREV`` 0xFFFF_FFFF, a gain and an offset written while the streams run, and stream 2 disabled and enabled again with NOASDU 4.
     - Interface, Frame output, Frame slots, Where requests meet (``GAIN`` or ``OFFSET`` write). Data path, Scaling.
   * - ``apb_config``
     - Reads every register after reset. Writes and reads back four patterns in every writable register, checks the writable bits, and writes every read-only register and 19 unmapped addresses, which must fail and change nothing. Loads the svIDs and the 1,024 coefficient words with readback, and follows ``COEF_COUNT`` through writes out of order, repeated writes and the last word. With streams enabled it tries every static register, ``CONFREV``, ``SRC_MAC_*`` and coefficient writes, which must fail and change nothing, while ``GAIN``, ``OFFSET``, ``LOOP`` and coefficient reads are served. It checks ``INPUT_OK``, ``RELOAD``, ``MISSING`` and ``TIME_STEP`` (after a PTP step of 1 ms), clearing by writing 1, and the ``irq`` pin against ``IRQ_STATUS`` and ``IRQ_ENABLE``.
     - Interface, Registers and the error table of APB. Review case R6.
   * - ``core_reset``
     - Runs three streams, stream 0 with samples, until its computed frames flow. Resets the core for the minimum time inside a frame while a register write waits for the core, then writes in the first APB cycle after the reset ends. Checks every register for its reset value and that no frame follows. Accesses during a longer core reset must fail. Resets the core during the write of coefficient word 300, then checks that ``COEF_COUNT`` is 0 and that ``CTRL`` refuses an enable until all 1,024 words are written again. Restarts the streams, resets the core while frames wait for ``frm_ready``, none of which may appear afterwards, and ends with a core reset 0.2 ns before an ``apb_pclk`` edge while a ``LOOP`` write waits for the core. That write must complete within the reset's 8 ``apb_pclk`` cycles, with ``apb_pslverr`` unless it was already completing at that edge, and ``LOOP`` must then hold its reset value. An access in the first cycle after the release may be served or refused, and the accesses after it are served.
     - Interface, Resets and Where requests meet (core reset rows, access in the first 8 ``apb_pclk`` cycles after ``rst_n`` rises). Review case R5 for the core side.
   * - ``apb_reset``
     - Resets the APB side for the minimum time in each ``apb_pclk`` cycle of a coefficient write, then reads or writes in the first APB cycle after the reset. Then, with two streams sending frames, does the same to register writes (``OFFSET`` and ``GAIN``). Ends with an APB reset inside a frame and one of 40 us, across which frames must keep flowing in smpCnt order and the configuration must stay.
     - Interface, Resets and Where requests meet (APB reset rows). Review case R5.
   * - ``both_resets``
     - Three rounds from a random state (seeded): random configuration and coefficient count, streams enabled or not, samples, and ``frm_ready`` held high, random or low. Both resets are then applied for their minimum time with an access waiting, together or overlapping by up to 400 ns. After each round every register must hold its reset value, ``COEF_COUNT`` must be 0 and no frame may appear.
     - Interface, Resets (both), Where requests meet.
   * - ``reset_sweep``
     - Starts a core reset, an APB reset and both, at their minimum time, in each ``clk`` cycle of a register write and of a register read, at two phases of each cycle, and accesses in the first APB cycle after the reset.
     - Interface, Resets and Where requests meet.

Fault runs
----------

Sign-off's bench holds at most twelve runs, all together within 40 s, so
four more runs of the same testbench top are built and run apart from it
by ``make bench-faults``, which CI runs as well. Each must end with
``BENCH PASS`` and takes less than 10 s. The target builds the bench with
``BENCH_FAULTS`` defined, and sign-off's build leaves their code out because
it slows every run. To run one by hand, add ``+define+BENCH_FAULTS`` to the
Verilator command above.

The fault runs observe only ports and registers, as the other runs do. They
load the prototype's coefficients (``tests/cases/coef.hex``) and drive a
constant value on each channel, so a good value must equal the input within
1/128 of it, plus 2.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Run
     - What it does
     - Rules checked
   * - ``input_fault``
     - One stream, NOASDU 1, ``LATENCY`` 0, with its eight words 75 cycles apart over each input period. Once ``STATUS`` reads 0x009 in bits 5:0 (settled and primed) and good values arrive, 20 samples in a row lack channel 7. Every ASDU after that must be invalid with value 0, either published without computation (0x041, 16 at most) or old data (0x081, at least one), until the run that starts with the first complete sample holds 64 complete samples. Good values must be back within 40,000 cycles after the input is clean, and not before that run's 64th sample is complete. No ASDU in the 30,000 cycles after that may be other than good.
     - Interface, Sample input. Data path, Issue and deadline, Quality of an instant.
   * - ``latency_cut``
     - Three streams at 125 kS/s, NOASDU 1, ``LATENCY`` 0x3FFF. Once every stream is settled and primed (``STATUS`` 0x03F in bits 5:0), ``LATENCY`` is written 0x0E57, which moves every target 12.4 samples back, so that every stream reloads and settles again. Each stream must send good values from within 100,000 cycles of the write (about 73,000 are expected) to the end of the run, 108,000 cycles after the write.
     - Data path, Steering, Issue and deadline. Interface, Registers (``LATENCY``).
   * - ``flush_session``
     - One stream, NOASDU 2. The bench computes the newest sample n0 of each instant from the timestamps as the Data path chapter does, and picks an even instant, the first of a frame, whose n0 has not started yet. (A) Five times, ``CTRL`` is written 0 and then 1 by two back-to-back writes 0, 40, 80, 120 or 160 cycles after the last word of n0 is accepted, while the engine computes that instant. (B) Twelve times, PTP time steps forward by 300 to 400 us twice, 4 cycles apart, 4 to 124 cycles after the last word of n0, each step landing 1.5 to 7.5 us before an instant. Every frame's ASDUs must be consecutive instants from a multiple of NOASDU, the old session's or grid's frames must follow on, and the first frame after the change must start at the first even instant of the new session or grid. Each pair of steps must set ``TIME_STEP``.
     - Interface, Registers (enabling a stream), Frame format. Data path, Grid instants.
   * - ``engine_pairs``
     - Streams 0 and 1, NOASDU 1, with identical word timing at one rate, so that their instants become computable within a few cycles of each other and run back to back. Once both are settled and primed (``STATUS`` 0x01B in bits 5:0), the bench reads ``ENGINE_CYCLES`` back to back over 256 instants, in a window that opens and closes on an idle engine as in ``workload``. Every busy span must advance the counter by the cycles that passed between the reads inside it, within 4, and by no more than the time between the still reads on either side. The spans must hold as many instants as ``ENGINE_INSTANTS`` counts, nearly all of them two back to back. The run prints ``FIGURE pair_instant_cycles``, which must not exceed 193. The frames of one smpCnt of both streams must come out at most 193 cycles apart, with good values.
     - Specification, Throughput. Interface, Registers (``ENGINE_CYCLES``, ``ENGINE_INSTANTS``).

Builds with checkers
--------------------

Some rules can only be checked inside the block. A checker is then bound
into the module concerned in a build of the bench of its own, which runs
apart from sign-off, and a bad case shows that the checker fails where it
must. CI runs all of them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Checker and bad case
   * - ``make acc-range``
     - Binds ``acc_range_check`` into ``src_steer`` and runs every run of sign-off's bench. The integer part of every accumulator must stay below 80 (review case R4). ``make acc-range-bad`` forces the accumulator of stream 1 to 80.0 samples for one cycle and must fail.
   * - ``make acc-step``
     - Binds ``acc_step_check`` into ``src_steer`` and runs every run of sign-off's bench. Every update of an accumulator must equal the step of the one-cycle path modulo 80 samples, with the net step within 0.5 to 2.5 samples, or the reload to the target plus the nominal step. ``make acc-step-bad`` runs a copy of ``src_steer`` whose wrapped sum is 2^-40 samples high and must fail.
   * - ``make apb-crossing``
     - Binds ``apb_crossing_check`` into ``src_apb`` and runs ``core_reset``, ``reset_sweep`` and ``both_resets``. The core reset state that the APB slave reads may change only at a rising ``apb_pclk`` edge, apart from the APB reset, and each run must see it fall. ``make apb-crossing-bad`` runs a copy of the top whose APB slave reads that state without the synchronizer, and must fail.

Outcomes that the specification leaves open
-------------------------------------------

Where two outcomes are allowed, the bench accepts either and checks that the
one seen is consistent:

- An access cut by an APB reset may have its full effect or none. The register
  or coefficient word must then hold the old or the new value, ``COEF_COUNT``
  must agree with the word, and the access made after the reset must have its
  own full effect and no other.
- An access in the first 8 ``apb_pclk`` cycles after ``rst_n`` rises may be
  refused. A refused write must leave the register at its reset value, and an
  accepted one must have taken effect.
- An access that a core reset meets must end with ``apb_pslverr`` when the
  reset starts before the cycle in which ``apb_pready`` is high. A reset that
  starts within that cycle may leave either answer.

The bench takes the first cycle after a reset to be the first whole
``apb_pclk`` cycle after the reset port rises, so the setup phase of that
access is sampled at the second rising edge after the rise.
