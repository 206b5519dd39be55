Interface
=========

This chapter gives everything that can be seen at the ports and registers of
``biebrza_src``. The arithmetic behind the values is in the data path chapter.
Times that refer to a port value refer to the value at the port in a rising
edge of the named clock.

Ports
-----

All data ports are synchronous to ``clk`` except the APB group, which is
synchronous to ``apb_pclk``. Resets are active low and asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 75 MHz (13.333 ns)
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset
   * - ``irq``
     - out
     - 1
     - south
     - Interrupt, high while any enabled bit of ``IRQ_STATUS`` is set
   * - ``smp<s>_valid``
     - in
     - 1
     - west
     - Sample word of stream s (s = 0, 1, 2) is present in this cycle
   * - ``smp<s>_chan``
     - in
     - 3
     - west
     - Channel number of the word
   * - ``smp<s>_data``
     - in
     - 24
     - west
     - Sample, two's complement
   * - ``ptp_time``
     - in
     - 64
     - east
     - PTP time, seconds in bits 63:32, nanoseconds (0 to 999,999,999) in bits 31:0
   * - ``ptp_sync``
     - in
     - 2
     - east
     - Synchronization state: 0 none, 1 local, 2 global; sent as smpSynch
   * - ``frm_valid``
     - out
     - 1
     - east
     - A frame word is present
   * - ``frm_ready``
     - in
     - 1
     - east
     - The MAC takes the word in this cycle if ``frm_valid`` is high
   * - ``frm_data``
     - out
     - 32
     - east
     - Frame word, first octet in bits 31:24
   * - ``frm_keep``
     - out
     - 4
     - east
     - Valid octets of the word, ``frm_keep[3]`` for bits 31:24
   * - ``frm_first``
     - out
     - 1
     - east
     - First word of a frame
   * - ``frm_last``
     - out
     - 1
     - east
     - Last word of a frame
   * - ``apb_pclk``
     - in
     - 1
     - south
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - south
     - APB reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - south
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - south
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - The access had no effect (see the error table)
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - south
     - Test mode, bypasses the reset synchronizers with the reset ports
   * - ``scan_in``
     - in
     - 9
     - south
     - Scan chain inputs, chains 0 to 7 in the core domain, chain 8 in the APB domain
   * - ``scan_out``
     - out
     - 9
     - south
     - Scan chain outputs

In functional use, ``scan_en`` and ``scan_mode`` are held low. ``scan_out``
carries no function then.

Sample input
~~~~~~~~~~~~

Each stream delivers one input instant (one sample of each of its eight
channels) per input period. The input rate is 125 kS/s within 1 %, so the
period is 7.92 to 8.08 us, and each stream has its own rate. Its words arrive in channel order 0 to
7, each with ``smp<s>_valid`` high for one cycle, and all eight within one
input period. There is no back-pressure.

The input stage treats the words of one stream as follows:

- A word of channel 0 starts a new sample. The sample takes the next place
  of the stream's 80-sample ring. Its timestamp is the value of ``ptp_time``
  in the same cycle.
- A word whose channel is the one after the previous accepted word of the
  sample is written to the ring. Any other word is dropped and makes the
  current sample incomplete. A word after channel 7, other than channel 0, is
  dropped and leaves the sample complete.
- A sample is complete when channels 0 to 7 have been accepted in order.
  It counts as written once its eight words are in the history banks.
- A sample breaks the stream's run when the sample before it was incomplete,
  or when its timestamp is more than 12,000 ns after the previous sample's
  timestamp. The run starts again with this sample.
- Words are dropped while the stream is disabled.

PTP time
~~~~~~~~

``ptp_time`` must advance monotonically by about 13.3 ns per cycle, except for
a step. A step larger than one grid period (10,416.667 ns), forwards or back,
restarts the grid (see grid instants in the data path chapter).
``ptp_sync`` is sampled in the cycle in which an instant fires, and the
instant carries its port value of five ``clk`` cycles before the firing. It may
change at any time.

Frame output
~~~~~~~~~~~~

A frame is a sequence of words from ``frm_first`` to ``frm_last``. A word is
transferred in every cycle in which ``frm_valid`` and ``frm_ready`` are both
high. Once ``frm_valid`` is high it stays high, with the word unchanged, until
the word is transferred. Within a frame, ``frm_valid`` is high in every cycle
from the first word to the last, so the MAC sees no bubble. Between frames
``frm_valid`` may be low for any number of cycles. ``frm_keep`` is ``4'b1111``
on every word but the last, whose ``frm_keep`` is ``1000``, ``1100``, ``1110``
or ``1111`` for one to four octets. Octets beyond ``frm_keep`` are zero.

A frame holds no frame check sequence or padding, which the MAC adds. Every
output of this group is driven from its own register.

A core reset ends any frame at once, without ``frm_last``. The MAC must
discard such a frame.

APB
~~~

The APB slave follows APB3. Every access has at least one wait state, since it
is carried into the core domain by a request and acknowledge handshake. The
access completes with ``apb_pready`` high for one cycle, with ``apb_prdata``
and ``apb_pslverr`` valid in that cycle. ``apb_prdata`` is zero outside a read's
last cycle. An access that completes with ``apb_pslverr`` has no effect on
any register or memory, and a read returns zero.

.. list-table:: Accesses that complete with ``apb_pslverr``
   :header-rows: 1

   * - Case
     - Outcome
   * - Address outside the register map
     - Error, no effect
   * - Write to a read-only register or read of a write-only one
     - Error, no effect
   * - Coefficient write while any stream is enabled
     - Error, no effect
   * - Write to a stream's static configuration while that stream is enabled
     - Error, no effect
   * - Write to ``CONFREV`` or ``SRC_MAC_*`` while any stream is enabled
     - Error, no effect
   * - Write to ``CTRL`` that enables a stream while ``STATUS.COEF_VALID`` is 0
     - Error, no effect (the whole write, also for other bits)
   * - The core is in reset when the access starts, or enters reset before it acknowledges the access
     - Error, no effect

Registers
---------

Addresses are byte offsets. Every register is 32 bits wide. Bits not listed
read as zero and ignore writes. The reset value applies after a core reset,
since every register lives in the core domain. An APB reset changes no
register.

.. list-table:: Global registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4253_5243
     - Block identification, ASCII "BSRC"
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [2:0] ``EN``, stream s is enabled when bit s is 1
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [2:0] ``SETTLED``, [5:3] ``PRIMED``, [6] ``COEF_VALID``, [9:7] ``INPUT_OK``
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [2:0] ``DROP``, [5:3] ``RELOAD``, [8:6] ``MISSING``, [11:9] ``OVERFLOW``, [12] ``TIME_STEP``
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same layout as ``IRQ_STATUS``
   * - 0x0014
     - ``LOOP``
     - RW
     - 0x0000_0A04
     - [3:0] ``KP``, [11:8] ``KI``; shifts of the proportional and integral gains
   * - 0x0018
     - ``LATENCY``
     - RW
     - 0
     - [13:0] decimator latency in units of 1/1024 input sample (0 to 15.999)
   * - 0x001C
     - ``CONFREV``
     - RW
     - 1
     - confRev sent in every ASDU
   * - 0x0020
     - ``SRC_MAC_HI``
     - RW
     - 0
     - [15:0] source MAC address, octets 0 and 1 (octet 0 in bits 15:8)
   * - 0x0024
     - ``SRC_MAC_LO``
     - RW
     - 0
     - [31:0] source MAC address, octets 2 to 5 (octet 2 in bits 31:24)
   * - 0x0028
     - ``COEF_COUNT``
     - RO
     - 0
     - [10:0] coefficient words written in order since the last core reset
   * - 0x002C
     - ``ENGINE_CYCLES``
     - RO
     - 0
     - [31:0] cycles in which the engine computed an instant, wrapping
   * - 0x0030
     - ``ENGINE_INSTANTS``
     - RO
     - 0
     - [31:0] instants computed by the engine, wrapping
   * - 0x0100 + 0x100 s
     - stream s registers
     -
     -
     - see below
   * - 0x2000 to 0x2FFC
     - ``COEF[i]``
     - RW
     - unknown
     - coefficient word i = (offset - 0x2000) / 4; words 0 to 511 are ``u_coef_even``, 512 to 1023 ``u_coef_odd``

``STATUS`` bits per stream s:

- ``SETTLED[s]``: the stream's loop is settled (data path chapter).
- ``PRIMED[s]``: the stream's current run holds at least 64 complete samples.
- ``INPUT_OK[s]``: the newest sample of the stream was written less than
  12,000 ns of PTP time ago.
- ``COEF_VALID``: ``COEF_COUNT`` is 1024.

``SETTLED``, ``PRIMED`` and ``INPUT_OK`` read 0 while the stream is disabled.

``IRQ_STATUS`` bits are set by events and cleared by writing 1. A bit that is
set again in the same cycle as it is cleared stays set.

- ``DROP[s]``: a frame of stream s was dropped because no frame slot was free.
- ``RELOAD[s]``: the accumulator of stream s was reloaded.
- ``MISSING[s]``: an instant of stream s was published without computation.
  ``MISSING[s]`` is set when such an instant is published, whether or not its
  frame is sent. An instant discarded before it is published sets nothing.
- ``OVERFLOW[s]``: a value of stream s saturated.
- ``TIME_STEP``: a step of PTP time restarted the grid.

``ENGINE_CYCLES`` counts every cycle in which the engine issues a tap, and
every cycle in which a computable instant waits right after such a cycle.
``ENGINE_CYCLES`` divided by ``ENGINE_INSTANTS`` over a window is the mean
number of cycles that the engine spends on a grid instant. Instants published
without computation are not counted, but a computable instant that waits
behind one right after a tap counts its waiting cycles.

``COEF_COUNT`` counts coefficient writes in ascending order of address. A write
to word ``COEF_COUNT`` increments it, and a write to any other word leaves it
unchanged. A core reset sets it to 0, because a reset can interrupt a write
and leave any word of the banks wrong. Load the 1,024 words in order from word
0 after every core reset. Streams can be enabled only once all 1,024 words are
written. Coefficient reads are allowed at any time.

.. list-table:: Stream registers, at 0x0100 + 0x100 s
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``SCFG``
     - RW, static
     - 0x0022_0001
     - [2:0] ``NOASDU`` (1 to 4), [8] ``TEST``, [21:16] ``SVID_LEN`` (1 to 34)
   * - 0x04
     - ``APPID``
     - RW, static
     - 0x4000
     - [15:0] APPID
   * - 0x08
     - ``VLAN``
     - RW, static
     - 0x8000
     - [15:0] VLAN tag control information (priority, DEI, VLAN ID)
   * - 0x0C
     - ``DST_MAC_HI``
     - RW, static
     - 0x010C
     - [15:0] destination MAC address, octets 0 and 1
   * - 0x10
     - ``DST_MAC_LO``
     - RW, static
     - 0xCD04_0000
     - [31:0] destination MAC address, octets 2 to 5
   * - 0x14
     - ``DROPS``
     - RO
     - 0
     - [15:0] frames dropped since the stream was enabled, saturating
   * - 0x20 + 4 i
     - ``SVID[i]``, i = 0 to 8
     - RW, static
     - 0
     - svID octets 4i to 4i + 3, octet 4i in bits 31:24
   * - 0x80 + 8 c
     - ``GAIN[c]``, c = 0 to 7
     - RW
     - 0x01_0000
     - [23:0] gain of channel c, signed, 16 fraction bits
   * - 0x84 + 8 c
     - ``OFFSET[c]``
     - RW
     - 0
     - [31:0] offset of channel c, signed

A static register can be written only while its stream is disabled. Values
written to ``NOASDU`` outside 1 to 4 read back as written and act as 4 when
above 4 and as 1 when 0. Values written to ``SVID_LEN`` outside 1 to 34 read
back as written and act as 34 when above 34 and as 1 when 0. ``GAIN`` and
``OFFSET`` can be written at any time. A channel's value in an ASDU computed
while such a write completes uses either the old or the new setting, and every
later instant the new one. ``LOOP`` and ``LATENCY`` act from the next instant
that the steering evaluates. A write to ``LOOP`` or ``LATENCY`` can act on an
instant that ``ptp_time`` reached at the port up to 14 ``clk`` cycles before
the write took effect in the core. A disable of stream s, or a grid restart,
discards the loop update and the ``RELOAD`` of an instant that fired up to
9 + s cycles before it, that is one that ``ptp_time`` reached up to 14 + s
cycles before.

Enabling a stream (``CTRL.EN[s]`` from 0 to 1) starts it afresh: its run, loop
and frame assembly start again, and its first frame starts at the first instant
whose smpCnt is a multiple of ``NOASDU``. Disabling it discards its waiting
instants, the instant being computed or scaled and the frame being assembled,
and sends the frames that are already complete. An instant fired before an
enable or a disable is never sent after it, however often ``CTRL.EN[s]``
changes while the instant is in the block.

Frame format
------------

Each frame carries ``NOASDU`` ASDUs of one stream, for consecutive instants
of one enable and one grid start, whose first smpCnt is a multiple of
``NOASDU``. Octets are sent in this order.
Lengths are BER definite lengths in the shortest form: one octet below 128,
``0x81`` and one octet below 256, else ``0x82`` and two octets.

.. list-table:: Frame header
   :header-rows: 1

   * - Octets
     - Field
     - Value
   * - 6
     - destination MAC
     - ``DST_MAC``
   * - 6
     - source MAC
     - ``SRC_MAC``
   * - 2
     - TPID
     - 0x8100
   * - 2
     - TCI
     - ``VLAN``
   * - 2
     - EtherType
     - 0x88BA
   * - 2
     - APPID
     - ``APPID``
   * - 2
     - Length
     - 8 + octets of the savPdu TLV
   * - 2
     - Reserved 1
     - 0x8000 if ``TEST`` is 1, else 0
   * - 2
     - Reserved 2
     - 0
   * - 1 + L + n
     - savPdu
     - tag 0x60, length, then noASDU and seqASDU
   * - 3
     - noASDU
     - 0x80 0x01 ``NOASDU``
   * - 1 + L + n
     - seqASDU
     - tag 0xA2, length, then ``NOASDU`` ASDUs

.. list-table:: ASDU
   :header-rows: 1

   * - Octets
     - Field
     - Value
   * - 2
     - ASDU tag and length
     - 0x30, 81 + ``SVID_LEN``
   * - 2 + ``SVID_LEN``
     - svID
     - 0x80, ``SVID_LEN``, the first ``SVID_LEN`` octets of ``SVID``
   * - 4
     - smpCnt
     - 0x82 0x02, smpCnt, most significant octet first
   * - 6
     - confRev
     - 0x83 0x04, ``CONFREV``, most significant octet first
   * - 3
     - smpSynch
     - 0x85 0x01, ``ptp_sync`` of the instant
   * - 66
     - seqData
     - 0x87 0x40, then for channels 0 to 7 the value (INT32) and the quality (32 bits), each most significant octet first

An ASDU has 83 + ``SVID_LEN`` octets. With four ASDUs and a 34-octet svID a
frame has 505 octets, or 127 words.

.. list-table:: Quality bits
   :header-rows: 1

   * - Bits
     - Name
     - Set when
   * - 1:0
     - validity
     - 00 good, 01 invalid, 11 questionable; invalid wins over questionable
   * - 2
     - overflow
     - the channel's value saturated (questionable), never in an invalid instant
   * - 6
     - failure
     - the instant was published without computation (invalid)
   * - 7
     - oldData
     - the run at the instant's sample n0 was shorter than 64 complete samples, or n0 is incomplete (invalid)
   * - 9
     - inaccurate
     - the instant reloaded, or the loop was not settled before the instant's own loop update (questionable)
   * - 11
     - test
     - ``TEST`` is 1

Every channel of an invalid instant carries the value 0.

Frame slots
-----------

The frame banks hold eight slots of 128 words, four in ``u_frame0`` and four
in ``u_frame1``. A slot is taken when the first ASDU of a frame is assembled
and freed when the frame's last word is transferred. Complete frames are sent
in the order in which they were completed. When no slot is free for a new
frame, the whole frame is dropped: none of its ASDUs is sent, ``DROPS`` counts
it and ``IRQ_STATUS.DROP[s]`` is set. smpCnt runs on, the engine does not stall
and no queued frame is changed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Input write and engine read on one history bank in one cycle
     - The engine reads. The write waits in its bank's queue. With three lanes every bank is idle in one pass of each instant. With four lanes the engine starts an instant only while every queue is empty. No sample is overwritten while an instant that reads it waits.
   * - Engine read and APB access on a coefficient bank
     - The engine reads. An APB access waits for a cycle without a tap, at most until the end of the instant being computed. An APB write is refused while any stream is enabled, so it can meet only the instant that the engine finishes after the last stream is disabled.
   * - Assembler write and sender read on a frame bank
     - The sender reads. The assembler waits.
   * - Instants of two or three streams due in one cycle
     - Each stream fires its own instant in that cycle. The engine first publishes instants whose deadline has passed, then takes the heads of the waiting instants, each time in stream order 0, 1, 2. An instant published without computation is taken only while the engine is not running and the scaling stage is empty, and the streams after it wait meanwhile. It takes no engine cycles. Its eight channels pass through scaling and assembly in 16 cycles, 2 a channel, once the multiplier is free, where a computed channel takes 14 (a start cycle, 12 radix-4 Booth digits of the gain and a result cycle). A computed instant can be taken in the next cycle and waits in the scaling stage behind it. The next instant published without computation waits until the scaling stage is empty again. Between two computed instants it delays the first tap of the second to 26 cycles after the last tap of the first with three lanes, instead of 1, and to 54 with four, instead of 2 or more (derived from the RTL, with every result taken at once). The order of frames of different streams on the output is free; within a stream frames follow smpCnt.
   * - APB access while the core is in reset
     - Completes with ``apb_pslverr``, no effect
   * - Core reset before the core acknowledges an APB access
     - Completes with ``apb_pslverr``, no effect
   * - APB access that the core acknowledged before ``rst_n`` fell, completing within 3 ``apb_pclk`` cycles (60 ns) after the fall
     - Either OKAY (a write took effect and the reset clears the register, a read returns the value from before the reset) or ``apb_pslverr`` with no effect. Later completions carry ``apb_pslverr``.
   * - APB access in the first 8 ``apb_pclk`` cycles after ``rst_n`` rises
     - Either served normally or completed with ``apb_pslverr`` and no effect; the order is free. Later accesses are served.
   * - APB reset during an access
     - The access is abandoned. A write that the core has not acknowledged has no effect; one that it had acknowledged has taken effect.
   * - APB access in the first cycle after ``apb_presetn`` rises
     - Served normally
   * - Frame slots all in use at the start of a frame
     - The frame is dropped (see frame slots)
   * - Coefficient write while a stream is enabled
     - Completes with ``apb_pslverr``, no effect
   * - ``GAIN`` or ``OFFSET`` write while the stream runs
     - Old or new value for the instant being scaled, new value after it
   * - ``CTRL`` write that disables a stream while its frame is being sent
     - The frame in flight and every complete frame are sent

Resets
------

Each reset is asserted asynchronously and released through its own
synchronizer, two cycles of its clock after the reset port rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles and 8 ``apb_pclk`` cycles
     - Clears every register of the core domain to its reset value, every stream and instant, every frame slot and the handshake's core side. ``COEF_COUNT`` becomes 0. ``frm_valid`` falls at once. The APB slave sees the reset within three ``apb_pclk`` cycles. From then on it completes a waiting access with an error and refuses new ones, until it sees the core out of reset at most two ``clk`` and three ``apb_pclk`` cycles (86.7 ns) after ``rst_n`` rises.
   * - ``apb_presetn``
     - 8 ``apb_pclk`` cycles and 200 ``clk`` cycles
     - Clears the APB slave and the handshake's APB side. ``apb_pready`` and ``apb_pslverr`` are low during the reset. The core drops an access that it has captured and not acknowledged. Streams, frames and registers carry on.
   * - both
     - the longer of the two
     - Everything is cleared

The minimum lengths let the other domain see the handshake's request or
acknowledge fall through its two-flop synchronizer, and let the core clear its
pipelines, before the reset ends. ``scan_mode`` bypasses both synchronizers
with the reset ports.
