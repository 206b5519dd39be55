027 Placement density and the trunk's detour
=============================================

Run 023's floorplan (``2_floorplan.odb``, unchanged since) placed with a
target density of 0.30 instead of 0.50, then the clock tree and global
route stages, ``make grt NUM_CORES=3 PLACE_DENSITY=0.30`` in a build
folder of its own, beside run 026's ECO stage and sign-off. The run stops
at global route: it is not routed, and none of its figures is a routed or
signed-off one. Flow of commit ``8271e4d`` with the density given on the
command line; ``HEAD`` now sets it in ``flow/config.mk``.

Why the trunk was detoured
--------------------------

Record 025 found two trunk nets that the global router of run 023 had
detoured, ``clk_trunk_quarter_18_out`` to 3.11 and ``clk_trunk_half_4_out``
to 2.32 times their pins' half-perimeter, through the channel at x = 3,000
to 4,000 um, whose routing tiles were 80 to 84 % full. Four scratch
sessions on run 023's ``4_cts.odb`` and ``5_1_grt.odb`` (3 threads each,
without the pin access step of the stage, scripts not kept) measured the
guides of the 780 trunk-rule nets as the sum over their guide boxes of
the long side less the short side:

.. list-table::
   :header-rows: 1

   * - Global route
     - Trunk-rule guides (um)
     - ``clk_trunk_half_4_out``
     - ``clk_trunk_quarter_18_out``
     - Overflow
   * - run 023's stage (``5_1_grt.odb``)
     - 128,947
     - 2.32
     - 3.10
     - 0 after 41 extra iterations, trunk rule taken off ``clk_trunk_half_4_out``
   * - trunk-rule nets alone, every other net set special
     - 118,839
     - 1.00
     - 1.16
     - 0
   * - every net, after the trunk-rule nets alone in the same session
     - 133,011
     - 2.09
     - 1.84
     - 0
   * - trunk-rule nets first, their tiles' met3 and met4 capacity reduced
       by their share, then the other nets with the trunk-rule nets set
       special
     - -
     - -
     - -
     - 188 (met3 102, met4 57, met1 27, met2 2) after the extra iterations

Routed alone, every trunk net follows its Steiner tree: the quarter nets
come within 1.29 times their half-perimeter, the half and root nets within
1.01. Routed with the other nets, the router moves trunk nets out of the
channel even without overflow. Holding them on their own routes and
reserving their tracks left the channel without room for the other nets:
188 overflows. (The router's region adjustments also raised met4's
capacity above the layer adjustment, 626,227 derated tracks against
595,004, and warned GRT-0114 on an underflow, so that trial is not a clean
measure; it was dropped.)

The channel is full because the placement packs the cells into the
middle of the strip. The global placer of run 023 reported, in its own
log::

    [INFO GPL-1002] Placed Cell Area            919111.5399
    [INFO GPL-1003] Available Free Area         4406029.4816
    [INFO GPL-1004] Minimum Feasible Density        0.2000 (cell_area / free_area)
    [INFO GPL-1008]     - For 80% usage of free space: 0.2608
    [INFO GPL-1009]     - For 50% usage of free space: 0.4172

At the flow's target of 0.50 the cells take about 42 % of the free area
(``runs/placed.png`` of run 023: the ends of the strip nearly empty, the
channel between the SRAM columns full). The utilization of 45 % that the
floorplan aims at counts the SRAMs' and taps' fixed area; the movable
cells are 0.87 mm2 of the 4.41 mm2 free.

The change
----------

``PLACE_DENSITY`` 0.30 in ``flow/config.mk``, so that the cells take
about 70 % of the free area. CI's flow through placement on a clean clone
of commit ``3746b25``, which carries the change, gave the same placed
setup, +0.623 ns. ``runs/placed.png`` is now this run's
placement (``make report-place`` in the run's folder).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (0.50)
     - Run 027 (0.30)
   * - Global placement HPWL, end
     - 2.992e6 um
     - 3.740e6 um
   * - Placed setup at ss_100C_1v60, ideal clock (``make report-place``)
     - +0.864 ns
     - +0.623 ns, worst ``u_input/g_stream[1].written_place_q[2]`` to ``u_steer/head_row[5]``
   * - Clock tree: taps, leaf buffers, local buffers
     - 145, 748, 728
     - 152, 826, 787
   * - Clock tree: sinks after balancing, placement parasitics, slow corner
     - 3.566 to 3.921 ns, 787 leaf pads
     - 3.601 to 3.954 ns, 577 leaf pads
   * - Pin access, global route
     - 574 s, 511 s (12 threads)
     - 1,147 s, 147 s (3 threads)
   * - Global route: extra iterations, overflow
     - 41, 0 with the trunk rule off one half net
     - 10, 0 with the trunk rule on every net
   * - Global route wire, usage of all layers
     - 6,568,075 um, 22.31 %
     - 7,394,923 um, 25.77 %
   * - Congestion map: tiles at 90 % or more, outside the SRAMs
     - 2,736
     - 538
   * - Channel rows y = 560 to 790 um, x = 3,000 to 4,000 um: usage, tiles at 90 % or more
     - 83 %, 946
     - 75 %, 176
   * - Same rows, x = 2,000 to 2,500 um
     - 86 %, 689
     - 74 %, 56
   * - Trunk and tap nets: guides against pins' half-perimeter
     - 94,599 against 76,814 um (1.23)
     - 96,807 against 86,248 um (1.12)
   * - Worst trunk net, guides against half-perimeter
     - ``clk_trunk_quarter_18_out`` 3.10, ``clk_trunk_half_4_out`` 2.32
     - ``clk_trunk_quarter_23_out`` 1.40, then ``clk_trunk_quarter_4_out`` 1.33
   * - Timing repair at global route (margin 0.3 ns): setup at its end
     - +0.016 ns
     - +0.205 ns
   * - Hold buffers at global route, antenna diodes, nets left with an antenna violation
     - 48, 4,477, 1
     - 18, 5,965, 2 violations
   * - Setup at ss_100C_1v60 in a session on the stage's database and guides, func mode, global-route parasitics
     - +0.201 ns
     - +0.782 ns

The congestion figures are ``flow/congestion_map.tcl``'s table for each
database, summed over the rows named by a scratch script. The tables of
the two congestion maps and the trunk measures were read from the
databases of the runs; no picture of this run's congestion is committed.

What the global route does not show
-----------------------------------

The same sessions estimated the clock with global-route parasitics. In
run 023's database the tap inputs arrive at 1.019 to 2.295 ns with at most
0.402 ns of transition at the slow corner, although after routing taps 94
to 98 had 1.09 ns of transition and arrived 0.22 to 0.48 ns after any
other (record 025): the estimate does not see what the detour and the
trunk's met1 and met2 pieces cost once routed, so it cannot judge the
clock of this run either (1.035 to 2.226 ns and 0.370 ns here). Whether
the routed clock now matches what the clock tree stage balances is known
only after detailed routing.

Against the rule to start detailed routing: no overflow (met), setup at
least 0.3 ns at global route (+0.205 ns at the end of the stage's repair,
missed, though 0.189 ns better than run 023's, which was routed), clock
at its targets with 0.3 ns to spare (3.954 ns, missed, as in every run
since record 019; pending). The run is the next to route: detailed route,
ECO stage and sign-off, about 5 hours at 12 threads, more than was left of
this session after run 026's sign-off.
