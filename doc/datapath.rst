Data path
=========

This chapter defines every value that the block sends, bit for bit. The
reference model in ``model/`` follows it, and the testbench compares frames
with the model word for word. Numbers in 8.40 format are unsigned fixed point
with 8 integer and 40 fraction bits, in units of one input sample. ``>>>`` is
an arithmetic shift right, which rounds towards minus infinity.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RING``
     - 80
     - samples of each channel in the history ring
   * - ``NOMINAL``
     - round(125/96 x 2^40) = 0x14D_5555_5555
     - nominal step, input samples per grid instant
   * - ``GROUP_DELAY``
     - 31.984375 x 2^40 = 0x1FFC_0000_0000
     - the prototype's group delay, 1023.5/32 input samples
   * - ``RATE``
     - 45,812,984
     - round(2^40 / 24,000), input samples per third of a nanosecond at 125 kS/s
   * - ``STEP_MIN``, ``STEP_MAX``
     - 0.5 x 2^40, 2.5 x 2^40
     - limits of the net step
   * - ``RELOAD_LIMIT``
     - 2 x 2^40
     - largest error that the loop corrects
   * - ``SETTLE_LIMIT``
     - 2^34 (1/64 sample)
     - error below which an instant counts towards settling
   * - ``SETTLE_COUNT``
     - 64
     - instants in a row below ``SETTLE_LIMIT`` that settle the loop
   * - ``PRIME_COUNT``
     - 64
     - complete samples in a run before outputs are valid
   * - ``WAIT_LIMIT``
     - 48
     - instants a stream's waiting instant may stay before it is published without computation

Grid instants
-------------

Grid instant k of second S lies at S + k x 31250/3 ns, for k = 0 to 95,999.
Times of the grid are kept in thirds of a nanosecond, so instant k of a second
lies at ``T3 = 31250 k`` within it. ``ptp_time`` reaches instant k when its
seconds equal S and 3 x nanoseconds is at least ``31250 k``, or its seconds are
above S. The grid fires instant k five ``clk`` cycles after the cycle in which
``ptp_time`` at the port reached it. Every stream that is enabled when instant
k fires evaluates it. The smpCnt of instant k is ``k mod 48000``, so it is 0 at
every PPS edge and every half second.

A step of PTP time restarts the grid. The grid is restarted when, in some
cycle, the time of the next instant is more than one grid period ahead of
``ptp_time`` (a step back) or ``ptp_time`` has passed it by more than one grid
period (a step forward). The next instant is then the first at or after the
time at which the step was found. The grid does not look for a step in the
three cycles after a firing: a step that reaches the port in the three cycles
after the one in which ``ptp_time`` reached the fired instant is found as if it
had come in the fourth, from ``ptp_time`` at the port in that cycle. Every
stream's waiting instants and partly assembled frame are discarded, every
enabled stream reloads at its next instant, and ``IRQ_STATUS.TIME_STEP`` is
set. An instant that the engine is computing or scaling is discarded too. No
instant fired before a restart is sent after it, however many restarts follow
while it is in the block.

A restart takes 23 cycles. An instant due in that time fires at its end, and a
step in that time is acted on at its end, from the time then. After a core
reset the grid starts in the same way at the first instant at or after the
present time, without setting ``TIME_STEP``.

The grid runs whether or not a stream is enabled, so a step sets
``IRQ_STATUS.TIME_STEP`` also when every stream is disabled. Across the wrap of
the seconds field from 2^32 - 1 to 0 the grid runs on, and the first instant
after it is published without computation.

Samples and positions
---------------------

Each stream counts its samples from its enable, n = 0, 1, 2 and so on, and
sample n occupies place ``n mod 80`` of each channel's ring. Sample n has the
timestamp ``t_n``, in nanoseconds of ``ptp_time``. A position is a sample
number with a fraction, and the accumulator holds positions modulo 80.

When instant k fires, the steering of stream s takes as sample a the newer of
the stream's two newest samples whose timestamp lies strictly before the
instant, and computes the instant's target position::

    dt3     = min(T3_k - 3 t_a, 2^20 - 1)      (thirds of a ns, across seconds)
    target  = (a x 2^40 + dt3 x RATE + GROUP_DELAY + LATENCY x 2^30) mod (80 x 2^40)

If neither of the two newest samples since the stream's enable lies before
the instant, the stream has no target. It has none either when
``T3_k - 3 t_a`` is ``2^16`` or more (sample a is 21.8 us or more before the
instant), and its input is then taken as lost. Without this limit the target
of a stopped stream would run on until n0 aliased to a written place of the
ring and stale samples were sent as good.

Steering
--------

Each stream keeps an accumulator ``acc`` (8.40, below 80 x 2^40), a trim
``trim`` (signed), an integral ``integ`` (signed) and a settle count. When
instant k fires for an enabled stream:

1. The instant's accumulator value is ``A = acc``.
2. ``acc`` becomes ``(A + NOMINAL + trim) mod (80 x 2^40)``. This is the one
   cycle update.
3. The error is ``e = A - target``, wrapped into [-40 x 2^40, 40 x 2^40).
4. The stream reloads at its first instant with a target after enable or
   after a time step, and whenever ``|e| > RELOAD_LIMIT``. On a reload the
   instant's position is ``target``, ``acc`` becomes
   ``(target + NOMINAL) mod (80 x 2^40)``, ``integ`` and ``trim`` become 0, the
   settle count becomes 0 and ``IRQ_STATUS.RELOAD[s]`` is set.
5. Otherwise the instant's position is ``A``, and::

       integ = clamp(integ + (e >>> KI), -2^40, 2^40)
       trim  = clamp(-(e >>> KP) - integ, STEP_MIN - NOMINAL, STEP_MAX - NOMINAL)

   The settle count increments, saturating at 64, if ``|e| < SETTLE_LIMIT``,
   and becomes 0 otherwise.

6. The loop is settled when the settle count is 64 (``STATUS.SETTLED``).

An instant with no target is published without computation as soon as the
stream's older instants are published. Every other instant waits with its
position ``pos``, its smpCnt and its flags until it can be computed.

Because the clamp acts on ``trim``, the one-cycle sum in step 2 always lies
between A + 0.5 and A + 2.5 samples, and one conditional subtraction of 80
wraps it.

Issue and deadline
------------------

The instant's newest sample is ``n0 = floor(pos)`` (a place in the ring). Let
``v`` be the place of the stream's newest started sample, complete or not, and
``w`` the place of its newest written sample. The engine measures::

    started = (v - n0) mod 80
    behind  = (w - n0) mod 80

An instant is computable when ``started < 16`` and ``behind <= started``, that
is once sample n0 is written. When ``16 <= started <= 27`` its window has
passed. It is then published without computation as soon as it is the
stream's head, without waiting for the deadline and without holding up the
instants behind it. When ``started`` is 28 or more the window is still ahead.
An instant fires with n0 at most 52 samples ahead of ``v``, which covers the
group delay (31.98), ``LATENCY`` (up to 16.00), ``dt3`` (below 2^16 thirds of a
nanosecond, or 2.73 samples) and 2 samples of loop error, so ``started`` stays
at 80 - 52 = 28 or more until sample n0 starts. The reference model uses the
same bound (``PASSED_LIMIT`` = 27).

An instant started with ``w`` at most 15 past n0 still finds its oldest tap
n0 - 63 in the ring, since that place is overwritten only by sample n0 + 17.
Instants of one stream are taken in order. When a stream's oldest waiting
instant has waited while ``WAIT_LIMIT`` later instants of that stream fired, it
is published without computation.

Filter
------

The top five fraction bits of ``pos`` give the phase ``p`` (bits 39:35) and the
next twelve the weight ``f`` (bits 34:23). The coefficients are
``h[p][j] = g[32 j + p]`` of the 2048-tap prototype ``g`` (16-bit, signed), and
``h[32][j] = h[0][j + 1]`` with ``h[0][64] = 0``. For tap j = 0 to 63::

    c_j = h[p][j] + ((f x (h[p + 1][j] - h[p][j])) >>> 12)      (18 bits, signed)

and for each channel ch::

    y = sum over j of c_j x x[n0 - j][ch]                          (48 bits, signed)

where ``x[m][ch]`` is the 24-bit sample of channel ch at ring place ``m mod 80``.
The coefficient memory holds phase p, taps 2i and 2i + 1 in word
``(p div 2) x 32 + i`` of ``u_coef_even`` (p even) or ``u_coef_odd`` (p odd),
tap 2i in bits 15:0. As a ``COEF`` word index, that is
``(p mod 2) x 512 + (p div 2) x 32 + i``. A prototype with unit gain at DC has
phases that sum to 2^14.

Scaling
-------

For channel ch with ``GAIN[ch]`` (signed, 24 bits) and ``OFFSET[ch]`` (signed,
32 bits)::

    v = (((y >>> 14) x GAIN) >>> 16) + OFFSET

The value sent is ``v`` saturated to [-2^31, 2^31 - 1]. If it saturates, the
channel's quality has overflow set and ``IRQ_STATUS.OVERFLOW[s]`` is set. An
invalid instant sets neither overflow nor ``IRQ_STATUS.OVERFLOW``.

Quality of an instant
---------------------

.. list-table::
   :header-rows: 1

   * - Condition at the instant
     - Quality
   * - published without computation (no target, the window passed, or the deadline passed)
     - invalid and failure, and inaccurate where it applies, never oldData or overflow; every value 0
   * - the run at sample n0 held fewer than 64 complete samples, counting n0, or sample n0 is incomplete
     - invalid, oldData; every value 0
   * - the instant reloaded, or the loop was not settled before the instant's own loop update
     - questionable, inaccurate
   * - the channel saturated
     - questionable, overflow
   * - ``TEST`` is 1
     - test

The run at sample n0 is the number of complete samples from the start of the
stream's present run up to and including n0.
