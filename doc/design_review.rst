Design review
=============

The plan was reviewed against the block requirements before design work, and
the changes that followed were reviewed in the same way. Each finding was shown
with a concrete failing case, and the plan was changed to remove it. The tables
give the failing case, its severity, the fix, and the run that covers it. A run
name in the last column is a testbench run (``+test=NAME``). A row is closed
once its run passes in sign-off. The testbench rows passed in the sign-off
bench run of commit ``5a1e4f9`` (all twelve runs, with the mutants); the rows
that need the clock tree are open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - smpCnt counted the instants of a whole second, 0 to 95,999, but the field is INT16U. Instant 65,536 (682.67 ms after PPS) went out as 0, and 30,464 counts repeated every second.
     - Serious
     - smpCnt counts 0 to 47,999 and is 0 at every PPS edge and every half second.
     - ``smpcnt_wrap``: the count across the half second and across PPS, and a two-octet field in every ASDU. Passed.
   * - R2
     - Channel 0 of a sample was timestamped at t and its instant issued at t + 100 cycles. The second pass read channel 7 at t + 228 cycles, but channel 7 may arrive as late as t + 525 cycles, so the lanes read the word of sample n - 80.
     - Serious
     - An instant is issued only once all eight channels of the newest sample in its window are written to their banks.
     - ``timing_spread``: channels spread over the whole input period, frames compared with the model word for word. Passed.
   * - R3
     - The loop placed the accumulator at the instant's own arrival position, ignoring the prototype's group delay of 1023.5 / 32 = 31.98 input samples (255.8 us). A 50 Hz sine crossing zero at PPS went out at smpCnt 0 as -0.080 of peak (-4.6 degrees).
     - Serious
     - The set point adds the group delay and the decimator latency (``LATENCY``). Instants are computed about 33 input periods late, with the oldest tap about 66 samples back in the 80-sample ring.
     - ``timing_spread``: a sine aligned to PPS crosses zero at smpCnt 0, and the placement is compared with the model. Passed.
   * - R4
     - A stream restarted 40 samples out of place drove the net step to -0.4 samples. With the accumulator at 0.2, the one-cycle sum wrapped to 255.8, the select took 175.8, and the tap addresses left the ring.
     - Moderate
     - The trim is clamped so that the net step stays between 0.5 and 2.5 samples, outside the one-cycle path. An error of more than two samples reloads the accumulator from the timestamp position.
     - ``stop_restart`` (restart out of place) and ``timing_spread`` (rate offset of 1 %). Both passed. Two checkers are bound into the steering, each in a bench build of its own, since sign-off's bench may not reach inside the block. The step check (``make acc-step``, in CI) compares every update of each accumulator with the rule of the Data path chapter, in 64-bit arithmetic. At a firing the stored value must be (acc + NOMINAL + trim) mod 80 x 2^40, and the net step NOMINAL + trim must lie within 0.5 to 2.5 samples. Between firings the accumulator may change only where the loop must reload, and then to (target + NOMINAL) mod 80 x 2^40, with the target computed from the two newest sample timestamps. All twelve bench runs passed it, with 2,591 steps and 39 reloads checked. It fails on a copy of the steering whose wrapped sum is 2^-40 samples high (``make acc-step-bad``), a fault that the bench and the range check pass in ``workload``, ``stop_restart`` and ``timing_spread``. The range check (``make acc-range``, in CI) passes every bench run and fails on an accumulator forced to 80 (``make acc-range-bad``). It cannot see the fault above, since the wrapped value 175.8 is stored as 47.8 in the 7-bit integer part. Weaknesses: the net step stayed between 1.2856 and 1.3689 samples in every run, so no run reaches the clamp, and the fault above is not re-created. No run disables or restarts a stream while its loop update is in flight, so the discarded update is not exercised.
   * - R5
     - An APB coefficient write waited up to 193 core cycles for a free slot. An APB reset of four ``apb_pclk`` cycles let the next access raise the request again with new address and data, and the core performed one write and acknowledged the other. A gain write was lost and reported OKAY.
     - Moderate
     - The core captures address and data when the request arrives and drops an access whose request falls before it is acknowledged. The minimum APB reset lets the core see the request fall.
     - ``apb_reset``: reset at every cycle of a pending coefficient write and of a register write, then an access in the first cycle after it. Passed.
   * - R6
     - The coefficient banks are full (1,024 of 1,024 words) and hold no second set. A reload while streams run took about 256 us and paired old even phases with new odd phases in one interpolation, sent with good quality.
     - Moderate
     - Coefficients can be written only while every stream is disabled. A write while a stream is enabled completes with ``apb_pslverr`` and has no effect.
     - ``apb_config``: coefficient write with a stream enabled gives ``apb_pslverr`` and leaves the bank unchanged. Passed.
   * - R7
     - A buffered spine with ribs tapped between its repeaters gave the outer ribs one stage more than the inner ones, about 0.63 ns (0.70 ns derated) at the slow corner, plus 0.27 to 0.33 ns between gated and ungated branches, against a skew target of 0.6 ns.
     - Moderate
     - The clock is a balanced H-tree to eight taps with the same number of buffers to every tap. The tree builder builds and balances only below the taps. Insertion estimate 3.5 ns of 4.0 ns.
     - Clock tree run with the skew and insertion-delay script at every corner, and the clock wiring report by layer and width. Open: the first tree (run record Placement with the scan chains, and the clock tree) has the equal trunk, but the tree builder's levels below the taps differ. Routed (run record The first whole sign-off run), skew is 2.07 ns and insertion delay 4.86 ns at the slow corner: the taps' earliest sinks range from 2.79 ns (tap 7, 239 sinks, two or three cells below the tap) to 3.88 ns (tap 3, 4,118 sinks, four or five cells), and inside each tap the registers behind the clock gate copies trail the ungated ones by 0.3 to 0.6 ns, since the tree builder takes the copies as ends of its tree. The tree builder also left one copy without a clock, where two copies stood at the same point; the H-tree script now keeps the copies apart (run record The ECO for the open clock pin, the gate copies apart, and the hand-off views), and the clean-checkout run with that tree (run record make signoff from a clean checkout, to its end) read 2.08 ns of skew and 4.89 ns of insertion. Since then every register sits one leaf driver below the tree builder, and a balancing step pads early taps and leaves: 0.39 ns of skew and 5.37 ns of insertion at the slow corner at the clock tree stage (run record Leaf drivers and clock balancing), not yet routed. The insertion target stays missed: the trunk alone takes 2.7 ns.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - When one stream's samples stopped, its instants waited for ever, and because the engine takes instants in order they could hold up the other streams.
     - Serious
     - After ``WAIT_LIMIT`` (48) later instants of the stream have fired, its oldest waiting instant is published without computation, marked invalid and failure. The other streams carry on.
     - ``stop_restart`` and ``expiry_backlog`` (an expired instant behind another stream's backlog). Passed.
   * - S2
     - After start-up or a break in the input, an instant could read history places that had not been written since the run began and still go out with good quality.
     - Serious
     - An instant is valid only when the run at its newest sample holds at least 64 complete samples. Otherwise it is sent invalid with oldData and all values 0.
     - ``stop_restart`` and the start-up of ``workload``. Passed.
   * - S3
     - The plan gave no outcome for a new frame when all eight frame slots are in use.
     - Moderate
     - The whole frame is dropped, ``DROPS`` counts it and ``IRQ_STATUS.DROP`` is set. The engine does not stall and no queued frame is changed.
     - ``backpressure``: ``frm_ready`` held low until the slots run out. Passed.
   * - S4
     - A step of PTP time either stopped the grid (a step back) or left thousands of overdue instants to be computed (a step forward).
     - Serious
     - The grid restarts at the first instant at or after the new time. Waiting instants are discarded, every enabled stream reloads and ``IRQ_STATUS.TIME_STEP`` is set.
     - ``ptp_step``: steps forward and back. Passed.
   * - S5
     - A core reset asserted during a coefficient write can corrupt a word of the bank other than the one being written.
     - Moderate
     - Every core reset clears ``COEF_COUNT``. Streams can be enabled only after all 1,024 words are written again in order from word 0.
     - ``core_reset``: reset during a coefficient write, then enable refused until the banks are reloaded. Passed.
   * - S6
     - The frame output budget of 6.93 ns left out the clock insertion delay. With the launching clock up to 4.0 ns late at the output registers, the MAC saw the words too late.
     - Serious
     - The budget is 13.333 - 6.0 - 0.4 - 4.0 = 2.93 ns counted from the ``clk`` port. Each ``frm_*`` output comes from its own register at the east edge.
     - Timing check after the clock tree. Open: at global route (run record Global routing with repair and antenna repair), ``frm_last`` arrives 6.92 ns after the ``clk`` port's edge at the slow corner, against 13.333 - 6.0 - 0.4 = 6.93 ns: 3.79 ns of clock latency, 1.10 ns clock-to-output, 1.36 ns in a delay cell that hold repair put on the output against the 0.0 ns minimum output delay, and 0.66 ns in the output buffer. Sign-off, which counts from the mean clock arrival, reads 4.75 ns of slack. After routing (run record The first whole sign-off run), sign-off's worst output setup slack at the slow corner is +1.729 ns, on ``irq``; the figure from the ``clk`` port has not been measured on the routed database.

Faults found later
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A stream holds one expired instant at a time. A backlog of another stream's waiting instants held the engine long enough for the stream's next instant to expire as well, which overwrote the first, and one ASDU (stream 2, smpCnt 24052) was never sent. Found while writing a test for a mutant that had survived.
     - Serious
     - The engine takes expired instants of every stream ahead of waiting ones.
     - ``expiry_backlog``. Passed.

Review of the first full pass
-----------------------------

These findings came from reading the run record of the first full pass from
a clean checkout (run 016), the record of the balanced clock tree (run 015)
and their placed and routed pictures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The die was 5,627.6 x 1,273.0 um, aspect 4.42, because the floorplan script fixed the height by the macro rows, the channel and the bands and put all the growth from 36,000 to 91,565 cells into the width. The requirements give a 4:1 strip. The 547 um east of the frame banks and the 240 um west of the history banks held almost no cells, while the middle third was dense.
     - Moderate
     - The floorplan script solves for the core height that makes the die 4:1 at the frozen core area: 5,349.34 x 1,338.24 um, aspect 3.997, channel 425 um. The frame pair stands 200 um from the core's east edge and the history pair 150 um from its west edge, and the coefficient column splits the space between them. The floorplan check fails on an aspect more than 0.02 from 4:1.
     - ``make check-floorplan`` and ``check-floorplan-bad`` (fails on the old outline with aspect 4.421). Fixed at placement (run record 019); routed in run records 025, 026 and 028, where sign-off's placement check and outline goals pass.
   * - C2
     - The clock insertion delay was set by the number of stages. The worst launch clock of run 016 passed nine cells, 4.84 ns at the slow corner, two of them (a tap buffer at 36 fF and the tree builder's root at 55 fF) only passing the clock on, and the densest of eight equally spaced taps needed five tree-builder levels. With balancing the latest register was at 5.37 ns.
     - Serious
     - The flow builds the whole distribution from a stage budget: roots, half and quarter trunk stages, tap buffers in the channel near four tap points, local buffers and leaf drivers, the same six cells to every register, each stage sized from the measured stage delays (specification, section Clock tree). Quarter buffers are shared by estimated load, and balancing pads local buffers before leaves (run record 020).
     - Clock tree stage: latest register 3.921 ns and skew 0.354 ns at the slow corner with placement parasitics (run record 023), 3.880 to 4.053 ns on the placements of run records 020 to 022, against 5.370 ns before. Open: the 0.3 ns to spare is not reached in ten attempts (run records 019 to 023). The global routes of the first six attempts overflowed at the tap patches and took the trunk rule off 38 to 172 nets; with the taps spread, the flow's global route kept the rule on all 1,202 trunk nets (attempt 7c, run record 020), and in run record 023 it took the rule off one half net, ``clk_trunk_half_4_out``, to end without overflow. After routing, with the trunk-rule nets closed and the kit's extraction, the slow corner's insertion delay is 4.632 ns and the skew 1.418 ns, and eight trunk nets are over the clock transition limit (run record 025): taps 94 to 98 arrive 0.22 to 0.48 ns after any other, behind ``clk_trunk_half_4_out`` and ``clk_trunk_quarter_18_out``, which the global router detoured to 2.32 and 3.11 times their pins' half-perimeter, and the other taps spread 0.951 ns against the 0.354 ns balanced on placement parasitics. One change to the trunk, quarter buffers among their taps, was judged at the clock tree stage and dropped (run record 025). Run record 027 traces the detour to the placement, which at a target density of 0.50 packed the cells into the channel: placed at 0.30, the worst trunk net is at 1.40 times its pins' half-perimeter at global route, which keeps the trunk rule on every net after 10 extra iterations (41 before). Routed (run record 028), with the flow's extraction of the final database, the slow corner's insertion delay is 3.532 ns, the clock transition at most 0.428 ns, and the skew 0.615 ns (0.291 ns typical, 0.196 ns fast); sign-off's spread of the port registers passes. The ECO stage now trims the skew on the routed parasitics before it routes the block anew, by sizing down the clock buffers above the earliest sinks (run record 029: ``clk_leaf_29`` and ``clk_leaf_1`` to ``clkbuf_4``, ``clk_local_13`` to ``clkbuf_8``); on the final database the skew is 0.543 ns slow, 0.261 ns typical and 0.183 ns fast, and the insertion delay 3.534 ns slow, so the skew and insertion limits are met at every corner. Open: the 0.3 ns to spare before routing is not reached (3.954 ns at the clock tree stage of run record 027), and 2,888 trunk segments lie on met1 and met2, which the detailed router is free to take (run record 029). Routed alone on met3 and met4, the trunk keeps all its wire there, but a route of the other nets that reads it as net wiring rewires it: 3,935 segments off (run record 030). Held as fixed shapes while the other nets are routed, it stays on met3 and met4: the wiring check passes after detailed routing with 0 router and antenna violations (run record 031); the ECO stage and sign-off of that flow have not been run yet.
   * - C3
     - SRAM pins were reached by long nets: ``u_coef_odd`` ``dout0[25]`` drove 86.2 fF against the SRAM Liberty's 27.56 fF, and 6,651 antenna diodes stood mostly on nets into SRAM inputs (up to 1,184 um long at placement).
     - Moderate
     - Every capture flip-flop, every single-use driver and a buffer for every shared input net are fixed next to their SRAM pin for global placement (``flow/sram_pins.tcl``).
     - Placement (run record 019): the longest net on an SRAM port 0 pin fell from 1,184 um to 220 um, and nets over 50 um from 355 to 2. After routing (run record 023), with the kit's extraction, no SRAM pin is over the transition or load limits at any corner. Fixed.
   * - C4
     - Data transition was repaired only on estimated parasitics: run 016 had 367 pins over 1.0 ns at the slow corner after detailed routing.
     - Moderate
     - The causes are sorted and an ECO stage on the routed database repairs with extracted parasitics, followed by incremental detailed routing.
     - Open. Run record 018 sorted run 016's misses: 20 of the 22 nets carry antenna diodes that global routing adds after its repairs, beside nearly every load. In run record 023 the routed database had 209 pins over 1.0 ns at the slow corner, on 22 nets, 13 of them with diodes, and the ECO stage of that run left 69, with a worst of 2.858 ns and 5 outputs over their load limit, from ``clkbuf_1`` wire buffers of its repair and diodes added after it. The ECO stage now bars buffers of drive 1 and 2, routes the block anew after its first repair, and repairs a second time with the routed result's extraction, antenna diodes included (run record 025): 9 pins over 1.0 ns at the slow corner (worst 1.145 ns), none at the typical and fast corners, and no output over its load limit. The 9 lay on three long nets that the repair did not buffer. Its second repair now puts a wire buffer half way along each data net still over the limit (run record 026): no data net is over, and the 6 pins left at the slow corner are on the detoured trunk net of row C2. Placed at target density 0.30, that net is not detoured (run record 027), and in run record 028 no pin is over 1.0 ns at any corner after the ECO stage, which needed no wire buffer, and sign-off's electrical group passes. Fixed.
   * - C5
     - Setup at the slow corner was -0.347 ns, from ``u_regs/addr_q`` through the register read multiplexer, launched 1.26 ns later than its capture register behind a gate copy.
     - Moderate
     - Judged again with the new clock distribution, whose launch and capture clocks differ far less. The read path is pipelined in the RTL only if it still has less than 0.3 ns of margin at global route.
     - Global route of run record 023: the read path from ``u_regs/addr_q`` to ``u_regs/core_ack_rdata`` has +2.696 ns at the slow corner with global-route parasitics, so it is not pipelined in the RTL. After routing, with every net closed, setup at the slow corner is +0.134 ns in sign-off (run record 025), against -0.347 ns in run 016. Fixed by the clock distribution. Hold missed at every corner in run record 025, by the clock skew of row C2; the ECO stage now repairs hold, and in run record 026 setup (+0.138 ns slow) and hold (+0.110 ns fast) are met at every corner and mode; in run record 028 setup is +0.130 ns slow and hold +0.152 ns fast, with no hold delay cell added.

Review of the clock distribution
--------------------------------

The new floorplan and clock sections of the specification were reviewed with
the requirements before they were built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A leaf ``clkbuf_8`` that drives registers is a final buffer, so the net into it is a trunk level and needs the double-width rule. The plan left about 300 local nets on the default rule, and 24 leaves within 200 um came to 0.34 pF, over the 0.32 pF at which a ``clkbuf_16`` reaches the 0.5 ns transition limit.
     - Serious
     - Gate copies and leaf buffers get local buffers of their own, so that every local net drives only buffers (trunk rule) or only clock gates (leaf net). A local buffer drives at most 16 leaf drivers within 150 um.
     - Clock wiring report of a routed run. Open.
   * - D2
     - A ``clkbuf_4`` pad in series at a tap's output drives the tap's whole load of up to 0.25 pF, a 1.14 ns transition at the slow corner.
     - Serious
     - Tap pads go at the tap buffer's input, where they drive 7.5 fF.
     - Clock tree stage (run record 019): every pad drives one clock buffer input.
   * - D3
     - SRAM read data arrives half a cycle after the falling edge, and with the derate the estimate leaves no time before the capture register's setup. The SRAM clock pins are balanced like free registers.
     - Serious
     - The read path is timed by the sign-off setup check with the SRAM's typical-only model and its 1.166 late derate; the SRAMs are clocked with the registers that capture their data. The figure is an estimate.
     - Setup at every corner at global route and sign-off. Open.
   * - D4
     - The insertion estimate did not follow its own stage fit, which also missed the measured 0.79 ns at 263 fF and 0.41 ns of input transition. The margin was 0.1 ns or less.
     - Moderate
     - The fit was redone on all seven measured stages (within 0.02 ns), and the trunk's root and half stages share the wire through a 200 um offset.
     - Clock tree stage (run record 019): the stages measured there follow the fit, 3.56 ns on the unpadded earliest path against 3.53 ns estimated.
   * - D5
     - The leaf transition of ``sdlclkp_4`` at 0.03 pF was given as 0.15 ns; the slow Liberty gives 0.178 ns before wire.
     - Minor
     - Corrected to 0.18 ns.
     - Specification.
   * - D6
     - Seven of the nine ``addr0`` pins, ``csb0``, ``web0`` and ``clk0`` lie on the macro's west edge, not facing the channel.
     - Moderate
     - The SRAM pin script finds each pin's place by query and fixes its cell beside it, on whichever edge.
     - Placement (run record 019): 456 cells moved and 144 buffers placed, at most 28.3 um from their pins.
   * - D7
     - A single local buffer far from its tap point exceeds the tap group's load estimate, which halving cannot split.
     - Minor
     - Allowed and stated: such a group holds one local buffer.
     - Clock tree stage (run record 019).

Review of the block at its ports
--------------------------------

The block was driven at its ports against the Interface and Data path
chapters after layout. These cases changed the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One stream, ``NOASDU`` 1, ``LATENCY`` 0, settled and primed, then 20 input periods in which no sample has channel 7. Every ASDU from then on carried quality 0x041 and value 0. The issue window ``(w - n0) mod 80 < 16`` could not tell a closed window from one not yet open: an incomplete sample is never written, so w jumped past n0 + 15, the instant waited for its deadline, and each later instant of the stream closed its own window waiting behind it. Three streams at ``LATENCY`` 0x3FFF cut to 0x0E57 started the same chain on stream 2.
     - Serious
     - The window is measured from the newest sample started, complete or not, which never jumps: ``started = (v - n0) mod 80`` and ``behind = (w - n0) mod 80``. The instant is computed when ``started < 16`` and ``behind <= started``. With ``16 <= started <= 27`` its window has passed, and it is published without computation as soon as it is the stream's head, without holding up the instants behind it. From 28 up the window is still ahead, since n0 fires at most 52 samples ahead of the newest started sample (Data path, Issue and deadline).
     - ``stop_restart`` and ``expiry_backlog`` (stream 2 loses channel 6 of 20 samples, then old data and good values), ``input_fault`` and ``latency_cut`` in ``make bench-faults``.
   * - P2
     - An APB write to ``LOOP`` waited for the core when ``rst_n`` fell 0.2 ns before an ``apb_pclk`` edge. The APB slave's state flip-flops saw the core reset at that edge and its request flip-flop one edge later, since the core reset state reached them from a reset synchronizer that asserts asynchronously. The write completed with ``apb_pslverr``, the request stayed high, the core performed the write after its reset, and the next read got no ``apb_pready``.
     - Serious
     - The core reset state reaches the APB slave through ``sync_2ff`` in ``apb_pclk``, as the Specification's table of crossings says. An access that the core acknowledged before the reset can complete OKAY up to three ``apb_pclk`` cycles after ``rst_n`` falls (Interface, Where requests meet).
     - ``core_reset`` (a core reset 0.2 ns before an ``apb_pclk`` edge while a ``LOOP`` write waits) and ``reset_sweep``; ``make apb-crossing``, whose checker bound into ``src_apb`` fails where the core reset state changes between ``apb_pclk`` edges, and ``make apb-crossing-bad`` on a copy of the top without the synchronizer.
   * - P3
     - One stream, ``NOASDU`` 2, ``CTRL`` written 0 and then 1 while the engine computed the first instant of a frame: a frame held smpCnt 17226 of the old session and 17251 of the new one. Two PTP steps 4 cycles apart did the same across two grids. The one-bit epoch that each instant carried matched again after an even number of flushes.
     - Moderate
     - A flush of a stream marks every instant of that stream in flight stale, in every stage that holds one, and only a new instant clears the mark. The stages are the loop pipeline, the descriptor waiting in the scaling stage, the instant being scaled, the multiplier, the result register and the assembler's result buffers (Microarchitecture, stale flags).
     - ``flush_session`` in ``make bench-faults``: re-enables while the engine computes, and twelve pairs of steps.
