Microarchitecture
=================

This chapter describes how the RTL implements the data path: the pipeline of
each unit, its latencies and queue depths, and the choices that the interface
and data path chapters leave open. Cycle numbers count ``clk`` cycles. The
chapter follows an instant from the sample ports to the result stream that
``src_assemble`` receives.

Time alignment
--------------

``ptp_time`` and ``ptp_sync`` are registered at the east edge and carried west
in two more register stages, so the core sees the port value of cycle C in
cycle C + 3. The sample ports are registered at the west edge and delayed by
two more stages, so every sample word reaches ``src_input`` in the same cycle
as the time of its own port cycle. A sample's timestamp is therefore exactly
``ptp_time`` at the port in the cycle of its channel-0 word, and no offset has
to be removed. Bits 31:30 of ``ptp_time`` are not carried, because nanoseconds
stay below 10^9.

Input stage
-----------

``src_input`` applies the sample rules of the interface chapter to each stream
in the cycle in which the aligned word arrives. While a stream is disabled its
state is held cleared, so enabling it starts at sample 0 in ring place 0. A word
other than channel 0 that arrives after channel 7 of a complete sample is
dropped and leaves that sample complete. The 12,000 ns gap to the previous
sample is compared one cycle ahead, with the time of the next cycle taken from
the middle stage of the time pipeline.

Every accepted word goes into a write queue of its own stream and bank
(channel c to bank c mod 4). There are 12 queues of 4 entries, each entry
holding the ring place, the upper channel bit and the 24-bit sample. A bank is
written in every cycle in which the engine does not read it and one of its three
queues holds a word, taking stream 0 first. The bank address is
s x 160 + (c div 4) x 80 + place.

Four entries are enough because no bank is read for as long as one input
period (600 cycles at 125 kS/s). With four lanes the engine starts an instant
only while every queue is empty (``queue_low``), and an instant reads the banks
for 128 cycles. With three lanes every bank is idle in one pass of each
instant, so no bank is read for more than 128 cycles in a row. Within that
time a stream can deliver at most the words of two samples, so at most four
words for one bank. Should a queue still be full, the word is dropped and its
sample becomes incomplete.

``queue_low`` comes from a register that takes the empty test of the queues'
next counts. Every count takes its next value in every cycle and all reset to
zero, so the register equals the empty test of the present counts in every
cycle. The register cuts the engine's start decision from the queue counts,
the placed worst path of run record 022.

A sample counts as written once the words that were queued for its stream when
channel 7 arrived have all been written. At that moment the unit records the
occupancy of the stream's four queues and counts each down as its queue is
written. When all four reach zero, the sample's place becomes the stream's
newest written place ``w``. If the next sample completes first, its counts
replace the older ones, and ``w`` moves straight to the newer sample.

.. list-table:: Per-stream state of the input stage
   :header-rows: 1

   * - State
     - Use
   * - Newest and previous sample: place, seconds and nanoseconds
     - Target of an instant
   * - Newest written place ``w``, and the time at which it was written
     - Readiness, ``INPUT_OK``
   * - Run length, the samples of the present run counting the newest started one, saturating at 255
     - ``PRIMED``, old data

Grid
----

The grid has its own two-stage pipeline behind the aligned time. The first
stage registers 3 x nanoseconds, the second subtracts the next instant's time
``T3`` and compares the seconds with S - 1, S and S + 1. The decision stage
then fires the instant or restarts the grid. An instant whose time is reached
at the port in cycle C fires in cycle C + 5, which is two cycles after samples
of cycle C are visible to the steering.

A restart divides 3 x nanoseconds by 31,250 in a 17-step restoring division,
rounds the quotient up to the first instant at or after that time and loads
``T3``, the instant index and smpCnt. From the cycle that detects the step to
the first comparison with the new instant takes 23 cycles. If the new instant
is reached in that time, it fires late by up to that amount. After a core reset
the grid waits eight cycles for the time pipeline to fill and then starts in
the same way, without ``TIME_STEP``.

After each firing, no instant fires for 11 cycles, until the loop update of the
last one is written back. Instants are 781 cycles apart in operation, so only
a forward step of exactly one grid period, to the third of a nanosecond, can
delay a firing this way.

Steering
--------

The accumulator update is the one-cycle path of the block. For every enabled
stream, in the firing cycle::

    sum     = acc + trim + NOMINAL
    wrapped = acc + trim + NOMINAL - 80 x 2^40
    acc     = wrapped < 0 ? sum : wrapped

Both sums come from their own carry-save stage over the same three operands,
with the constant folded in, followed by a 49-bit adder. The sign of
``wrapped`` selects the result. ``acc`` is 47 bits and ``trim`` 42 bits signed.

The rest of the loop runs in a nine-stage pipeline that the three streams share.
Stream s enters it s + 1 cycles after the firing, so its state is written back
in cycle F + 9 + s and all three are done 11 cycles after the firing F.

.. list-table:: Loop pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Seconds of the instant less those of the newest and the previous sample, 3 x nanoseconds of both
   * - 2
     - ``dt3`` of both, the newer one whose timestamp is before the instant, clamp to 2^20 - 1
   * - 3
     - Carry-save reduction of the 14 partial products of ``dt3 x RATE``, the sample place, ``GROUP_DELAY`` and ``LATENCY``
   * - 4
     - Carry-propagate add
   * - 5
     - Target modulo 80 samples
   * - 6
     - ``A - target``, and ``target + NOMINAL`` for a reload
   * - 7
     - Error wrapped into [-40, 40), reload decision, ``e >>> KI`` and ``e >>> KP``
   * - 8
     - ``integ`` with its clamp
   * - 9
     - ``trim`` with its clamp, write-back of the state and of the waiting instant

Only the two newest samples are candidates for the target. A sample that
starts after the firing has a timestamp at or after the instant, so the
previous sample is taken then. ``LATENCY`` is read as stage 3 is loaded, in
cycle F + 3 + s, and ``KP`` and ``KI`` as stage 7 is loaded, in cycle
F + 7 + s, so at most nine cycles after the firing.

A stream's state is written back only if the stream was enabled at the firing,
is still enabled and has not been restarted since. Otherwise the result is
discarded without ``ev_reload``, and the stream reloads at its next instant.

Waiting instants
----------------

Waiting instants are held in 48 rows, one row for each firing, with a slice for
each stream. A row is written when the loop pipeline finishes stream 2, 11
cycles after the firing. Each stream keeps its own head row, count and the
smpCnt of its head, and reads its slice of the head row.

.. list-table:: Row of the waiting-instant store
   :header-rows: 1

   * - Bits
     - Field
   * - 79:78
     - ``ptp_sync`` at the firing
   * - 26 s + 25
     - Missing: the instant had no target
   * - 26 s + 24
     - Inaccurate: the instant reloaded, or the loop was not settled before the instant's own loop update
   * - 26 s + 23 : 26 s + 17
     - n0, bits 46:40 of the position
   * - 26 s + 16 : 26 s + 12
     - Phase p, bits 39:35
   * - 26 s + 11 : 26 s
     - Weight f, bits 34:23

When a row is written while a stream holds 48 waiting instants and the engine
does not take its head in that cycle, the head has waited for 48 later
instants. It moves to the stream's expired register and is published without
computation, ahead of the stream's other instants. The deadline therefore acts
11 cycles after the 48th later instant fires. The engine empties the expired
register within one instant, so a second expiry never finds it full.

The engine sees a registered copy of each stream's head slice. For the cycle
after the head is taken, expires or a row is written, the head is hidden from
the engine, because the copy is then one cycle old. The engine is busy in that
cycle anyway.

An instant without a target enters the store like any other, marked missing,
and is published as soon as it is the head. This keeps a stream's results in
smpCnt order. Enabling or disabling a stream, and a grid restart, flush the
stream. A flush empties the stream's store and expired register at once. Every
later stage that holds an instant keeps a stale flag, which the flush of the
instant's stream sets, which moves with the instant, and which only a new
instant clears. So no number of flushes lets an old instant back in.

.. list-table:: Stale flags
   :header-rows: 1

   * - Stage
     - Flag
     - A stale instant
   * - Loop pipeline and row push (``src_steer``)
     - ``fire_stale[s]``, cleared at the next firing
     - Its state is not written back and its row is not pushed
   * - Waiting descriptor in ``src_scale``
     - ``pending_stale``, cleared when a descriptor enters the waiting place
     - Carried to ``in_stale`` when the descriptor moves up
   * - Instant in ``src_scale``
     - ``in_stale``, cleared at the take
     - Carried to the multiplier
   * - Channel in the multiplier
     - ``mul_stale``
     - Carried to the result register
   * - Result register
     - ``res_stale``
     - Carried into the result buffer
   * - Result buffers of ``src_assemble``
     - One flag each
     - Dropped, as for a disabled stream

``src_steer`` sends the flushes out one cycle late (``stream_flush``), so an
instant taken in the cycle of a flush is already in ``src_scale`` when the
flush arrives, and none is taken after it. ``src_assemble`` registers
``stream_flush`` once more, which covers a result taken in the cycle of
``stream_flush``. The engine keeps no flag, because ``src_scale`` holds the
description of the instant being computed from the cycle after the take.

Engine
------

In every cycle the engine picks one stream: the first in the order 0, 1, 2
with an expired instant, or else the first with a candidate at its head. A
head is a candidate when it is marked missing, or when it has been visible for
a cycle and one of the following holds:

- its window has passed (``16 <= started <= 27``),
- it is computable (``started < 16`` and ``behind <= started``), and with four
  lanes every write queue is empty (``queue_low``).

``started`` and ``behind`` are measured as in the data path chapter and
registered, so the take decision sees them one cycle old. An instant picked
for publication without computation (expired, missing or passed) is taken only
while the engine is not running and ``src_scale`` is empty (``scale_free``).
It pulses ``ev_missing`` and takes no engine cycles. While it waits, the
streams behind it in the order wait too. A computable instant is taken when
``slot_open`` and ``scale_ready`` are both high:

- ``slot_open`` is high while the engine is not running. With three lanes it
  is high also in the cycle of the last tap, unless a coefficient access waits
  (``coef_req``), which then gets the next cycle.
- ``scale_ready`` is high while ``src_scale`` is empty, or while it holds no
  waiting descriptor and its instant is either one published without
  computation or has sent every channel of its earlier passes into the
  multiplier.

A descriptor that ``src_scale`` cannot start at once waits in its pending
registers and moves up when the last channel of the instant before enters the
multiplier. The channels of the last pass have two sets of sum registers,
filled in turn at the end of each last pass and drained in turn as channel 7
enters the multiplier, so the next instant's last pass can end while the one
before still waits for the multiplier. A flush of the waiting descriptor's
stream sets its stale flag (``pending_stale``).

A computed instant is marked old when
``run length < 64 + ((w - n0) mod 80) + ((newest - w) mod 80)``, which is the
run at n0 from the start of the present run. An incomplete n0 breaks the run at
the next sample, so this test always marks its instant old. An old instant is
computed in full, and its values are set to zero in ``src_scale``.

A computed instant issues one tap every cycle for ceil(8 / ``LANES``) passes of
64 taps. Each tap reads both coefficient banks in cycle I and every history
bank that a lane needs three cycles later, in cycle E = I + 3, so that the
interpolated coefficient meets the samples at the lanes. With three lanes the
next instant's first tap can follow the last tap directly. With four lanes the
engine is idle for at least one cycle between instants, which gives every bank
a free cycle for the writes that ``queue_low`` waits for.

.. list-table:: Banks read by each lane
   :header-rows: 1

   * - ``LANES``
     - Pass
     - Lane 0, 1, 2, 3 reads channel (bank)
   * - 4
     - 0
     - 0 (0), 1 (1), 2 (2), 3 (3)
   * - 4
     - 1
     - 4 (0), 5 (1), 6 (2), 7 (3)
   * - 3
     - 0
     - 0 (0), 1 (1), 2 (2)
   * - 3
     - 1
     - 3 (3), 4 (0), 5 (1)
   * - 3
     - 2
     - 6 (2), 7 (3), idle

A cycle counts towards ``ev_engine_busy`` when it issues a tap, or when a
computable instant waits right after such a cycle. Waiting for ``queue_low``,
for ``scale_ready`` or behind a coefficient access therefore counts, and an
idle engine does not. The count is delayed by four cycles, so that a tap issued
in cycle I is counted in cycle E + 1 together with ``ev_engine_instant``, which
pulses for the last tap of each computed instant. ``ENGINE_CYCLES`` grows by
192 for each instant with three lanes, and by 193 for an instant that follows
a coefficient access. With four lanes it grows by 128 for an isolated instant
and by 129, or 132 + k with k words queued for the fullest bank, for one that
follows another.

Coefficient path
----------------

``src_coef`` addresses both banks from the tap's phase and index. The odd bank
always reads word (p div 2) x 32 + j div 2. The even bank reads the same word
for an even phase, word ((p + 1) div 2) x 32 + j div 2 for an odd phase, and
word (j + 1) div 2 of phase 0 for phase 31. Phase 31 at tap 63 takes zero as
its neighbour.

.. list-table:: Coefficient pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - I
     - Request to both banks
   * - I + 2
     - Read data in the wrapper registers. Halves selected, ``h[p+1][j] - h[p][j]`` registered (17 bits)
   * - I + 3
     - Radix-4 Booth recoding of the weight, eight rows reduced to two, registered
   * - I + 4
     - ``h[p][j]`` added above the 12 fraction bits, one carry chain, bits 29:12 registered as c (18 bits)
   * - I + 5 = E + 2
     - c broadcast to the lanes

A register access from ``src_regs`` is issued in a cycle without a tap, so it
waits at most one instant. ``coef_done`` follows three cycles after the issue,
with the read data registered in the same cycle.

Rotator and lanes
-----------------

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - E
     - History requests
   * - E + 2
     - Read data in the wrapper registers, rotated to the lanes and registered. c registered at each lane
   * - E + 3
     - 24 x 18 product, radix-4 Booth recoding of c, ten rows reduced to two, registered
   * - E + 4
     - Accumulator plus both rows in a carry-save stage and a 48-bit adder. The first tap of a pass replaces the accumulator
   * - E + 5
     - Sum of the pass held in the accumulator

The rotator maps lane l of pass q to bank (q x ``LANES`` + l) mod 4, which is
the identity for four lanes.

Scaling
-------

``src_scale`` holds one instant: its description and eight 48-bit sums. Each
pass writes ``LANES`` sums five cycles after its last history read. The
channels are scaled in order 0 to 7, each once its sum is present. An expired
or missing instant does not wait for sums.

The product ``(y >>> 14) x GAIN`` is formed with one radix-4 Booth digit of the
gain a cycle, most significant first, in 12 cycles. The next cycle adds
``OFFSET`` to bits 57:16, saturates to INT32 and loads the result register,
which holds ``res_valid`` and the fields until ``res_ready``. ``GAIN`` and
``OFFSET`` are read when a channel enters the multiplier. The unit can take the
next instant (``scale_free``) as soon as channel 7 has entered the multiplier.

.. list-table:: Quality word
   :header-rows: 1

   * - Instant
     - Value
     - Quality
   * - Expired or missing
     - 0
     - 0x041, plus 0x200 if inaccurate
   * - Old data
     - 0
     - 0x081, plus 0x200 if inaccurate
   * - Computed, saturated
     - INT32 limit
     - 0x007, plus 0x200 if inaccurate
   * - Computed, inaccurate
     - v
     - 0x203
   * - Computed
     - v
     - 0x000

``TEST`` adds 0x800 to every quality word of the stream. ``ev_overflow`` pulses
for every saturated channel of a computed instant that is not old.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - Sample or time at the port
     - Input stage and grid compare
     - 3
   * - Instant reached at the port
     - Firing
     - 5
   * - Firing
     - Waiting instant visible to the engine
     - 13
   * - Engine take
     - First coefficient read (I)
     - 1
   * - First coefficient read
     - First history read (E)
     - 3
   * - Last history read of a pass
     - Sums in ``src_scale``
     - 5
   * - Channel start
     - Result register loaded
     - 13 or more, with ``res_ready`` low
   * - Register access issued
     - ``coef_done``
     - 3
