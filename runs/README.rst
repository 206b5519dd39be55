Runs
====

One row for each run that decided something, failed ones too. Slack and TNS
are setup at ss_100C_1v60 with the derates and 0.4 ns of uncertainty; hold is
at ff_n40C_1v95. A dash means that the stage of the run does not give the
figure. Area is the design area that OpenROAD reports (cells and SRAMs), and
the core area in brackets.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 001
     - ``c749f3d``
     - synthesis, ``LANES`` = 4
     - -
     - -
     - -
     - -
     - -
     - 3.00
     - First synthesis and the lane count
   * - 002
     - ``e39f622``
     - synthesis, ``LANES`` = 3
     - -
     - -
     - -
     - -
     - -
     - -
     - Three lanes: synthesis and a fault in the scaling stage
   * - 003
     - ``e39f622``
     - detailed placement, ideal clock
     - +0.255
     - 0
     - -
     - -
     - -
     - 3.217 (7.01)
     - First placement, three lanes
   * - 004
     - ``e39f622``
     - sign-off bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - Mutant survivors and the expired-instant order
   * - 005
     - ``5a1e4f9``
     - detailed placement, ideal clock
     - +0.203
     - 0
     - -
     - -
     - -
     - 3.220 (7.02)
     - Placement of the current RTL
   * - 006
     - ``5a1e4f9``
     - scan chains stitched on run 005's global placement, placement repeated
     - -
     - -
     - -
     - -
     - -
     - -
     - Scan chains stitched by location
   * - 007
     - ``5a1e4f9``
     - clock tree trials on run 005's placement
     - -
     - -
     - -
     - -
     - -
     - -
     - Clock tree trials on the placed database of run 005
   * - 008
     - ``3cf5e9e``
     - clock tree and its repair
     - +0.078 (placement parasitics)
     - 0
     - repaired at 0.15 ns margin
     - -
     - -
     - 3.29 (7.02)
     - Placement with the scan chains, and the clock tree
   * - 009
     - ``3c75fb0``
     - global route, repair, antenna repair
     - -0.02 (global-route parasitics)
     - -0.03
     - repaired at 0.15 ns margin
     - 0
     - -
     - 3.33 (7.02)
     - Global routing with repair and antenna repair
   * - 010
     - ``533ebaa``
     - detailed route, antenna rounds running
     - -
     - -
     - -
     - -
     - 0 router violations before the antenna rounds
     - -
     - Detailed routing (not finished at the time of writing)
   * - 011
     - ``937ac18``
     - detailed route with three antenna rounds
     - -
     - -
     - -
     - 0
     - 0 router violations, 0 antenna
     - -
     - Detailed routing with the antenna rounds
   * - 012
     - ``937ac18``
     - fill, GDS, whole sign-off run
     - -0.679 (sign-off)
     - -6.085
     - +0.067
     - 0
     - deck passes; fill missing from the GDS
     - 3.27 (7.02)
     - The first whole sign-off run
   * - 013
     - ``937ac18``
     - clean checkout: every stage to GDS, then sign-off
     - -
     - -
     - -
     - 0
     - same databases as runs 011 and 012
     - -
     - make signoff from a clean checkout
   * - 014
     - ``6797045``
     - final stage with the ECO (stopped); clock tree with the copies apart; hand-off views
     - -
     - -
     - -
     - -
     - ECO route rerouted the whole block (59,112 in its first pass)
     - -
     - The ECO for the open clock pin, the gate copies apart, and the hand-off views
   * - 015
     - ``4a7f3eb``
     - clock tree trials (clock tree stage); global route with the leaf drivers and balancing
     - +0.16 (global route)
     - 0
     - -
     - 0
     - 8 antenna left after 6,695 diodes (6 after 6,525 before)
     - 3.43 (7.02)
     - Leaf drivers and clock balancing
   * - 016
     - ``2aa9c31``
     - clean checkout: every stage, own checks and the whole sign-off run, to the end
     - -0.347 (sign-off)
     - -1.556
     - +0.067
     - 0
     - 0 router violations; deck and LVS clean, fill in the GDS
     - 3.35 (7.02)
     - make signoff from a clean checkout, to its end
   * - 017
     - ``2aa9c31`` (database)
     - hand-off views and their check, from run 016's final database
     - -
     - -
     - -
     - -
     - -
     - -
     - Derated timing models and a check of the hand-off views
   * - 018
     - ``8f92591``
     - ECO stage on a copy of run 016's ``5_route.odb`` (stopped in its fourth route)
     - +0.108 (in the session after repair, not routed)
     - 0
     - -
     - -
     - 0 router violations after three routes; 1 antenna violation left
     - -
     - ECO on the routed database: transition, load and setup
   * - 019
     - ``681e618`` to ``0b1dda1``
     - 4:1 outline and SRAM pin cells (placement); clock from a stage budget (clock tree stage, six attempts); global routes stopped in overflow
     - -0.264 (placed, ideal clock); +0.276 (clock tree stage repair)
     - -6.679 (placed)
     - -
     - overflow left after 30 iterations; trunk rule taken off 172, 88 and 38 nets (attempts 3, 5, 6)
     - -
     - 3.39 (7.02)
     - The 4:1 outline, the SRAM pin cells and the clock from a stage budget
   * - 020
     - ``ef4d689`` to ``d716a5c``
     - clock attempts 7 to 7c (clock tree stage); the flow's global route of 7c, stopped on 43 overflows at the south SRAM row's pins
     - +0.289 (clock tree stage repair, 7c)
     - -
     - -
     - 43 after 30 iterations, trunk rule kept on all 1,202 nets
     - -
     - -
     - Spread clock taps, load-shared quarter buffers and the south SRAM edge
   * - 021
     - ``d716a5c``
     - global route, stopped after the trunk rule was taken off 2 nets
     - +0.303 (clock tree stage repair)
     - -
     - -
     - 260 after 10 iterations: 208 on one edge above ``u_coef_odd``, 14 on south SRAM pins, 38 east of the coefficient SRAMs
     - -
     - -
     - The south SRAM edge 1.74 um above the routing grid
   * - 022
     - ``4de58c5``
     - global route, failed on overflow; placed timing gate missed (-1.167 ns), so ``3f00a89`` returned the south row to 0.8 um
     - +0.287 (clock tree stage repair)
     - -
     - -
     - 17 after 30 iterations, none on SRAM pins, trunk rule kept on every net
     - -
     - -
     - The south SRAM edge on the routing grid
   * - 023
     - ``36956cb``
     - detailed routing without violations (trunk rule taken off one net at global route)
     - +0.016 (global-route repair); placed +0.864
     - -
     - -
     - 0 after 41 iterations
     - -
     - -
     - The input queue cut, the south SRAM edge on the grid and the channel grid
   * - 024
     - ``af3ca85``
     - run 023's detailed route through the ECO stage's first route (trunk-rule nets held, none left open); the stage stopped at its second route (DRT-0218)
     - -
     - -
     - -
     - -
     - 2 router violations after the first ECO route
     - -
     - The ECO stage with the trunk-rule nets held
   * - 025
     - ``89c15ed``
     - run 023's detailed route through the ECO stage that routes the block anew (0 router and antenna violations, no trunk-rule net open), the final stage and ``make signoff`` to its end: SIGNOFF FAIL on stale pending rows, hold, 9 transition pins and the port registers' clock spread
     - +0.134 (sign-off)
     - 0
     - -0.166 (slow); -0.103 fast
     - 0 (run 023's global route)
     - 0 router violations; deck and LVS clean, 0 opens
     - 3.37 (7.01), sign-off's cell and SRAM area
     - The ECO stage routes the block anew
   * - 026
     - ``8271e4d``
     - run 023's detailed route through the ECO stage with wire buffers and hold repair in its second pass (0 router and antenna violations), the final stage and ``make signoff``: SIGNOFF FAIL only on the stale hold row; hold met at every corner; open: 6 transition pins on one trunk net and the port registers' clock spread
     - +0.138 (sign-off)
     - 0
     - +0.110
     - 0 (run 023's global route)
     - 0 router violations; deck and LVS clean, 0 opens
     - 3.37 (7.01), sign-off's cell and SRAM area
     - Wire buffers and hold repair in the ECO stage
   * - 027
     - ``8271e4d``, ``PLACE_DENSITY=0.30``
     - run 023's floorplan placed at density 0.30, clock tree and global route; not routed
     - +0.623 placed; +0.205 at the end of repair at global route
     - 0
     - -
     - 0 after 10 iterations, trunk rule on every net
     - -
     - 3.23 (7.01)
     - Placement density and the trunk's detour
   * - 028
     - ``0a8440f``; release run on ``b0f183e``
     - run 027's global route, detailed route, ECO, final, ``make signoff`` and ``signoff run --release``
     - +0.130
     - 0
     - +0.152
     - 0
     - 0 router violations; deck and LVS clean
     - 3.40 (7.01), sign-off's cell and SRAM area
     - The placement at density 0.30 routed; release 1.0
   * - 029
     - ``86dff13``; release run on ``9c43498``
     - run 028's detailed route, ECO with the skew trim, final, ``make signoff`` and ``signoff run --release``
     - +0.106
     - 0
     - +0.153
     - 0
     - 0 router violations; deck and LVS clean
     - 3.40 (7.01), sign-off's cell and SRAM area
     - Skew trim in the ECO stage; release 1.0
   * - 030
     - ``ba9fc8c`` (taken back at ``7839092``)
     - run 029's global route, the trunk routed alone on met3 and met4, detailed route; stopped at the ECO stage
     - -
     - -
     - -
     - 0
     - 0 router violations after routing; 3,935 trunk segments on met1 and met2
     - -
     - The clock trunk routed alone on met3 and met4
   * - 031
     - ``7c177d9``
     - run 030's trunk stage, detailed route with the trunk held; ECO and later stages started, not ended in this record
     - -
     - -
     - -
     - 0
     - 0 router violations after routing; clock wiring check passed
     - -
     - The trunk held while the rest is routed
   * - 032
     - ``c9afb34``
     - synthesis to global route of the repaired RTL; trunk stage stopped after 42 iterations with 8 violations
     - -0.071 placed, +0.298 at global route
     - -0.112 placed, 0 at global route
     - +0.150 at global route
     - 0
     - -
     - 3.238 (7.01)
     - The repaired RTL through global route
   * - 033
     - ``0f04e7d``, sign-off at ``a372a7a``
     - run 032's global route to GDS and sign-off (``SIGNOFF OPEN``: core area goal +0.04 %); clock check misses transition by 6 ps
     - +0.175 after routing
     - 0
     - +0.150 after routing
     - 0
     - 0
     - 3.486 (7.02)
     - The repaired RTL routed and signed off
   * - 034
     - ``bc88184``
     - run 032's placement, the clock tree with the quarter split by routed length, global route; trunk stage not ended
     - +0.254 at global route
     - 0 at global route
     - +0.150 at global route
     - 0
     - -
     - 3.473 (7.02)
     - The H-tree's quarter split by routed length, through global route
   * - 035
     - ``69000d4``
     - run 034's global route to GDS and sign-off (``SIGNOFF OPEN``: core area goal +0.04 %); the trunk's diodes sized on its own wiring; every project check passes, clock transition 0.496 ns at most
     - +0.224 after routing
     - 0
     - +0.133 after routing
     - 0
     - 0
     - 3.487 (7.02)
     - The quarter split routed and taken through sign-off, with the trunk's diodes sized on its wiring

The records are the files ``NNN_*.rst`` in this folder. ``placed.png`` is the picture of run 032's placement, written by ``make report-place`` (``flow/place_image.py``);
``congestion.png`` the congestion map of run 032's global route (``flow/congestion_map.tcl``, drawn by
``flow/congestion_image.py``), and ``routed.png`` the routed layout of run 035, written by ``flow/route_image.py`` as
``make report-route`` does.
