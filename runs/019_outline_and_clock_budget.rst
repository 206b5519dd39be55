019 The 4:1 outline, the SRAM pin cells and the clock from a stage budget
=========================================================================

Floorplan, placement and the clock tree stage of the flow in ``build/`` at 8
threads (commits ``681e618`` to ``69b74aa``), clock trials in a scratch folder
at 4 to 8 threads (to ``0b1dda1``), and three global routes, all stopped in
their overflow iterations. Nothing of this run was routed in detail.

Floorplan
---------

``flow/floorplan_size.tcl`` now solves for the core height that makes the
die 4:1 at the frozen core area::

    [INFO FLW-0502] cells 802949 um2 (15362 flip-flops at scan area), macros 2276308 um2, taps 1.6% of rows
    [INFO FLW-0503] core 5329.10 x 1316.48 um, channel 423.4 um, die 0.000 0.000 5349.340 1338.240 (aspect 3.997)

The frame pair stands 200 um from the core's east edge and the history pair
150 um from its west edge, against 547 and 240 um before. The floorplan check
passes on the placed database, and its failing case now includes a copy with
the outline of run 016::

    check_floorplan: ok: die 5349.34 x 1338.24 um, aspect 3.997
    check_floorplan: FAIL: die 5627.64 x 1272.96 um, aspect 4.421, 4.0 expected

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - This run
   * - Die (um)
     - 5,627.64 x 1,272.96, aspect 4.42
     - 5,349.34 x 1,338.24, aspect 3.997
   * - Die area (um2)
     - 7,163,760
     - 7,158,694
   * - Core area (um2)
     - 7,015,980
     - 7,015,653
   * - Channel between the macro rows (um)
     - 357
     - 425
   * - Utilization at the floorplan
     - 45.07 %
     - 45.1 %

SRAM pin cells
--------------

``flow/sram_pins.tcl`` fixes the cells on SRAM port 0 pins beside their pins
before global placement::

    [INFO FLW-0542] SRAM pins: 456 cells moved to their pins, 144 buffers added, largest offset 28.3 um

A first attempt marked the cells do-not-touch, and the placer's timing
repair then stopped on a net that one of them loaded::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_input/_07204_

The mark now stands on the short nets that the new buffers drive, which
keeps the buffers through the placer's buffer removal and leaves every other
net to repair. ``flow/sram_nets.tcl`` measured the nets on the 632 port 0
pins of the placed databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - This run
   * - Longest net (half perimeter)
     - 1,184.0 um, ``u_coef_odd`` ``din0[2]``
     - 219.8 um, ``u_frame1`` ``addr0[8]``
   * - Nets over 50 um
     - 355
     - 2

The two left are address registers of the frame banks whose outputs also
feed the next flip-flop of a scan chain, stitched after global placement.
The antenna diode count and the routed loads on these nets are not measured
yet.

Placement took 36.5 minutes. Placed timing at the slow corner with an ideal
clock, ``make report-place``: WNS -0.264 ns, TNS -6.679 ns, 46 endpoints,
inside the gate of -0.667 ns.

Clock distribution
------------------

The distribution of the specification's Clock tree section replaces the
tree builder for ``clk``: root, half and quarter trunk stages, tap bundles at
four tap points, local buffers and leaf drivers. Each attempt below ran the
whole clock tree stage, with the balancing and the repair;
``flow/clock_stages.tcl`` then read the stage's database at the slow corner
with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Cells
     - Latest / earliest register (ns)
     - Skew (ns)
   * - Record 015
     - leaf drivers below the tree builder, eight equal taps
     - 5,630 gate copies, 706 leaf buffers, 13 tap pads, 3,209 leaf pads
     - 5.370 / -
     - 0.386
   * - 1 (run 016's placement)
     - one root, half buffers at the centre, tap groups up to 0.25 pF, pads at the tap inputs
     - 519 to 710 local buffers, 207 taps
     - 4.222 / -
     - -
   * - 2 (this placement)
     - one root driving 16 half buffers, tap groups up to 0.2 pF
     - 738 local buffers, 275 taps, 30 quarter and 16 half buffers
     - 4.030 / 3.634
     - 0.396
   * - 3 (this placement)
     - two roots, half buffers 200 um from the centre, tap groups up to 0.17 pF
     - 738 local buffers, 387 taps, 41 quarter and 21 half buffers, 232 tap and 177 leaf pads
     - 3.958 / 3.562
     - 0.396
   * - 4 (scratch, this placement)
     - as 3, with taps padded only when a whole pad fits (0.45 ns)
     - 50 tap and 1,472 leaf pads
     - 3.926 / 3.563 before the repair
     - 0.363
   * - 5 (scratch, this placement)
     - as 3, with each tap on a 300 um bar of the centre line at its group's x, 8 taps for each quarter buffer
     - 387 taps, 50 quarter and 25 half buffers, 569 tap pads
     - 4.115 / 3.656
     - 0.459
   * - 6 (scratch, this placement)
     - as 5 with 4's pad rule, taps in a 300 x 200 um patch, tap groups up to 0.22 pF, parallel half and quarter buffers at different heights
     - 213 taps, 29 quarter and 15 half buffers, 89 tap and 3,835 leaf pads
     - 3.986 / 3.618
     - 0.368

Attempt 3 is the flow's stage at ``69b74aa``. Its latest and earliest
registers, slow corner, placement parasitics (``build/stages_017b_cts.log``
of the run)::

    latest, 3.958 ns                 cap (pF)  slew  delay  time
    clk (in)                         0.031    0.249  0.192  0.192
    clk_trunk_root_1/X               0.242    0.376  0.597  0.788
    clk_trunk_half_12/X              0.261    0.405  0.701  1.490
    clk_trunk_quarter_24/X           0.215    0.339  0.673  2.163
    clk_tap_235_pad_1/X (clkbuf_4)   0.010    0.083  0.426  2.589
    clk_tap_235_pad_2/X (clkbuf_4)   0.016    0.103  0.301  2.890
    clk_tap_235/X                    0.120    0.204  0.390  3.280
    clk_local_85/X                   0.045    0.100  0.361  3.641
    clk_leaf_374/X (clkbuf_8)        0.036    0.119  0.316  3.957

    earliest, 3.562 ns
    clk (in)                         0.031    0.249  0.192  0.192
    clk_trunk_root_0/X               0.306    0.471  0.663  0.855
    clk_trunk_half_1/X               0.264    0.409  0.764  1.618
    clk_trunk_quarter_2/X            0.220    0.346  0.681  2.300
    clk_tap_23/X                     0.100    0.178  0.506  2.805
    clk_local_225/X                  0.080    0.148  0.388  3.193
    clk_gate_188_4/GCLK (sdlclkp_4)  0.008    0.083  0.369  3.562

The path without pads takes 3.56 ns, as the budget gives (3.53 ns). The
latest register sits behind a tap that balancing padded twice: a pad at a
tap's input takes 0.30 to 0.44 ns, since it sees the quarter net's 0.34 ns
edge, so a tap that was 0.31 ns early ended 0.03 ns late. Attempt 4 pads a
tap only when a whole pad fits, and its latest register is the latest of the
unpadded tree, 3.93 ns, which is set by the spread of loads between taps
(3.22 to 3.93 ns before balancing). The insertion target of 4.0 ns is met at
the clock tree stage; the 0.3 ns to spare that the plan asked for before
routing is not.

Setup repair at the clock tree stage ended at +0.276 ns against its margin
of 0.3 ns (15 endpoints inside the margin), and hold repair added 2,765
buffers. The clock's share of the workload power has not been measured: the
workload needs a routed netlist.

Global route
------------

Attempt 3 went on to the flow's global route in ``build/`` (8 threads). The
trunk rule, now on every clock net whose loads are all buffers, went on 978
nets, against 130 in run 016. The router found overflow after its first
pass, and in its extra iterations it took the rule off trunk nets to relieve
it::

    [INFO FLW-0612] clock trunk rule on 978 nets
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_quarter_25_out

After 55 minutes the rule was off 172 nets (146 tap nets, 23 quarter nets, 2
half nets and one local net) and the router was still in its extra
iterations; the run was stopped there. It gave no setup figure.

The cause is the number of double-width wires in the channel. Each of the
four tap points sent its whole bundle of tap nets out from one spot, 140 to
160 of them in the two dense quarters, and 41 quarter and 21 half buffers ran
their trunk wires side by side along the centre line.

Attempt 5 put each tap on a 300 um bar of the centre line around its tap
point, at its group's x, with at most 8 taps for each quarter buffer. In the
scratch folder (10 threads) the rule went on 1,300 nets, 569 of them behind
the tap pads of the balancing, and the router again found overflow. After
30 extra iterations it began to take the rule off nets again: 88 at the time
of this record (55 tap nets, 29 quarter nets and 4 half nets). The bar
spread the tap nets, and the quarter and half nets, now 50 and 25 side by
side, took their place. Its clock tree stage was also later, 4.115 ns, since
its two roots drove 12 and 13 half buffers (0.32 pF).

Attempt 6, the flow's stage at commit ``0b1dda1``, cut the trunk nets'
count by larger tap groups and put the parallel quarter and half buffers at
different heights of the channel. The rule went on 1,293 nets, 3,835 leaf
pads among their loads, and the router found overflow again. Once its 30
extra iterations had passed it took the rule off 38 nets (24 tap nets, 8
quarter nets, 5 local nets and one half net) in the first ten minutes of a
new round, against 172 and 88 for attempts 3 and 5 at the same point. The
run was stopped there for this record.

To find where, attempt 6's database was routed globally once more on its
own, without the pin access step and with ``-allow_congestion``, in a scratch
session. In 35 minutes the router took the rule off 67 nets and was still
in its rounds when it was stopped. The driver cells of those nets lie between
x = 1,332 and 4,000 um, 36 of them between 2,000 and 2,664 um: tap nets of
the second and third quarters that climb from the tap patch in the channel
to the logic packed north of it beside ``u_coef_even`` (up to y = 1,110 um),
local nets of the lanes there, and the quarter nets that run beside them::

    clk_tap_101_out              x   2713-  3186 y   775- 1110
    clk_trunk_quarter_9_out      x   1338-  2163 y   555-  781

None of the attempts met the conditions for detailed routing (no overflow, the
clock at its targets with margin, setup at least 0.3 ns at global route), so
nothing was routed in detail.

What the next attempt must change
---------------------------------

- Fewer trunk wires side by side: the quarter and half buffers of one side
  placed at different heights of the channel, so that their wires take
  different rows of met3, and fewer of them, through larger tap groups.
- Fewer tap nets: larger local clusters and tap groups, at the cost of the
  tap and local stages' delay, which the budget allows only where the trunk
  stages gain it back.
- Balancing that adds no trunk nets: a leaf pad ahead of a leaf buffer
  makes the net between them a trunk net, and attempt 6 added 3,835 of them.

What was not run
----------------

No detailed route, no sign-off and none of the project's routed checks ran
on this design. The antenna diodes on SRAM nets, the clock wiring report and
the clock's share of the workload power are not measured for it. None of the
global routes finished, so there is no setup figure at global route for the
register read path of review row C5.
