020 Spread clock taps, load-shared quarter buffers and the south SRAM edge
==========================================================================

Clock attempts 7, 7b and 7c at the clock tree stage and at global route, in a
scratch folder at 8 threads on run 019's placement (commits ``ef4d689`` and
``d716a5c``), and the flow's global route of attempt 7c in ``build/`` at 8
threads. Every figure of the clock tree stage is at ss_100C_1v60 with the
derate and placement parasitics (``flow/clock_stages.tcl``).

Cause
-----

Every global route of the sixth attempt overflowed, and the router took the
trunk rule off tap, quarter and half nets one by one until it was stopped.
A global route of that database with no trunk rule at all, 10 iterations
(``global_route -allow_congestion``, no pin access), still overflowed::

    met1  0 / 79    met2  0 / 51    met3  3 / 479    met4  1 / 238    total 847

and 282 of its 299 overflowing cells lay at x 2,000 to 2,250 um, y 250 to
750 um, around the tap point of the second quarter (3 W / 8), among the
register arrays of ``u_steer``. In that attempt every tap stood in a patch of
300 x 200 um at its tap point, so the second and third quarters put 75 and
77 taps, their pads and the leaf pads of the nearby registers into one patch
each. The sources of the overflowing cells were 1,640 nets of ``u_steer``
and 984 clock nets: 582 leaf pad nets, 179 gate copy nets, 116 local nets
and 75 tap nets.

Fixes
-----

- Taps (attempt 7): each tap stands in the channel below or above its
  group's centre, first anywhere in its quarter, then (7c) within 400 um of
  its tap point and within 100 um of the channel's centre line. The group's
  load estimate counts the wire from that place.
- Balancing (7): a pad ahead of each early local buffer before the leaves, so
  that one pad serves the 16 or so leaf drivers below it.
- Half buffers (7b): up to 4 quarter buffers each instead of 2. Each half net
  runs 1,132 um along the channel, and in attempt 7 the router took the rule
  off two of the ten.
- Quarter buffers (7c): taken nearest first, up to 8 taps and 0.29 pF by
  estimate (7.5 fF and 40 um of branch a tap, 0.2 fF/um out to the farthest).
  With taps spread over the quarter and 8 in order a buffer, quarter nets
  reached 0.59 to 0.63 ns of transition at placement (7b)::

      clk_trunk_quarter_0        n  7 far   1223 yspread   201 dy   250 slew 0.632505
      clk_trunk_quarter_12       n  8 far   1290 yspread   199 dy   188 slew 0.601831

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 6
     - 7
     - 7b
     - 7c
   * - Taps (by quarter), quarter, half buffers
     - 213 (25 75 77 36), 29, 15
     - 138 (21 65 37 15), 19, 10
     - 138, 19, 5
     - 151 (21 65 43 22), 25, 7
   * - Pads at taps, local buffers, leaves
     - 89, none, 3,835
     - 132, 553, 910
     - 127, 541, 847
     - 85, 582, 694
   * - Latest and earliest register (ns)
     - 3.986, 3.618
     - 4.169, 3.810
     - 4.155, 3.797
     - 4.033, 3.675
   * - Worst quarter or half net transition (ns)
     - not measured
     - not measured
     - 0.632
     - 0.529 (``clk_trunk_quarter_24``), 0.522 (``_18``)
   * - Setup slack after the stage's repair (ns)
     - +0.298
     - -0.103
     - +0.308
     - +0.289 (2 endpoints under the 0.3 ns margin)
   * - Global route without the rule, 10 iterations
     - 847 overflow
     - 158
     - not run
     - 99
   * - Global route with the rule, 10 iterations
     - stopped, rule off 38 nets
     - 25 overflow, rule off 8 nets
     - 24 overflow, rule off 2 nets
     - stopped, rule off 3 nets

Spreading the taps cut the overflow without the rule from 847 to 158
(attempt 7) and 99 (7c), and the pads from 3,924 to 1,361. It lengthened the quarter nets, and so the
latest register: 4.033 ns in attempt 7c against 3.986 ns, over the 4.0 ns
target before routing.

Latest register of attempt 7c, stage by stage::

     fanout   cap    slew   delay   time
     4    0.252    0.391    0.608    0.800 ^ clk_trunk_root_0/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.291    0.450    0.744    1.544 ^ clk_trunk_half_3/X (sky130_fd_sc_hd__clkbuf_16)
     5    0.320    0.493    0.810    2.354 ^ clk_trunk_quarter_13/X (sky130_fd_sc_hd__clkbuf_16)
     6    0.187    0.298    0.696    3.050 ^ clk_tap_82/X (sky130_fd_sc_hd__clkbuf_16)
    12    0.159    0.260    0.545    3.595 ^ clk_local_93/X (sky130_fd_sc_hd__clkbuf_16)
    12    0.054    0.163    0.436    4.032 ^ clk_leaf_240/X (sky130_fd_sc_hd__clkbuf_8)

The flow's global route of attempt 7c
-------------------------------------

The flow's own global route (pin access first, 30 iterations) kept the trunk
rule on all 1,202 trunk nets and ended with 43 overflows::

    [INFO FLW-0612] clock trunk rule on 1202 nets
    met2  0 / 1 / 29    met3  1 / 1 / 2    met4  0 / 1 / 12    total 43
    [ERROR GRT-0116] Global routing finished with congestion.

42 of the 43 are one net too many across a vertical edge of capacity 0 to 2
in the row of routing cells at y 455.4 um, all on pins of the south SRAM
row: read data of ``u_hist2``, ``u_hist3``, ``u_coef_odd`` and ``u_frame1`` and
the stub nets of the SRAM pin buffers. The south row is mirrored, so its
port 0 pins (1.06 um long) lie on its top edge, and ``flow/macros.tcl`` set
that edge 0.8 um above a 6.9 um grid line: the pins crossed the line, into a
routing cell that the macro blocks. The north row's pins, on its bottom
edge, lie 1.74 um inside one routing cell, and none of them overflowed.
The south row's top edge now stands 1.74 um above a grid line (``d716a5c``),
and the floorplan check expects it there.

Not run
-------

- Attempt 7's global route with the south edge moved, and everything after
  it, are in the next record.
- The clock's share of power, and any figure after routing, of these
  attempts.
- The standalone global routes skip pin access, so their overflow is not the
  flow's. They served only to compare the attempts with each other.
