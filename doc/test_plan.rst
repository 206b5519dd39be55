Test plan
=========

The testbench ``biebrza_src_tb`` drives ``biebrza_src`` through its ports
alone and checks every outcome against the Interface and Data path chapters.
It never looks inside the design. Each run is selected by ``+test=NAME`` and
ends with ``BENCH PASS`` as its last line, or ``BENCH FAIL`` after one or more
``ERROR:`` lines that give the cycle and time of the fault.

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

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Run
     - What it does
     - Rules and review cases checked
   * - ``apb_config``
     - Reads every register after reset. Writes and reads back four patterns in every writable register, checks the writable bits, and writes every read-only register and 19 unmapped addresses, which must fail and change nothing. Loads the svIDs and the 1,024 coefficient words with readback, and follows ``COEF_COUNT`` through writes out of order, repeated writes and the last word. With streams enabled it tries every static register, ``CONFREV``, ``SRC_MAC_*`` and coefficient writes, which must fail and change nothing, while ``GAIN``, ``OFFSET``, ``LOOP`` and coefficient reads are served. It checks ``INPUT_OK``, ``RELOAD``, ``MISSING`` and ``TIME_STEP`` (after a PTP step of 1 ms), clearing by writing 1, and the ``irq`` pin against ``IRQ_STATUS`` and ``IRQ_ENABLE``.
     - Interface, Registers and the error table of APB. Review case R6.
   * - ``core_reset``
     - Runs three streams, stream 0 with samples, until its computed frames flow. Resets the core for the minimum time inside a frame while a register write waits for the core, then writes in the first APB cycle after the reset ends. Checks every register for its reset value and that no frame follows. Accesses during a longer core reset must fail. Resets the core during the write of coefficient word 300, then checks that ``COEF_COUNT`` is 0 and that ``CTRL`` refuses an enable until all 1,024 words are written again. Restarts the streams, and finally resets the core while frames wait for ``frm_ready``, none of which may appear afterwards.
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
