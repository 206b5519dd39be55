021 The south SRAM edge 1.74 um above the routing grid
======================================================

``make grt NUM_CORES=12`` in ``build/`` with commit ``d716a5c`` (clock attempt
7c, the south row's top edge 1.74 um above a 6.9 um grid line), from the
floorplan on. It was stopped in the global route's overflow iterations,
after the router had taken the trunk rule off two nets.

Floorplan, placement and clock tree
-----------------------------------

The south row moved up by 0.94 um (``u_coef_odd/u_macro`` at y 40.600, top
457.14 um); the floorplan check and its failing case pass. Placement took
about 25 minutes at 12 threads. The clock tree stage built the same
structure on the new placement::

    [INFO FLW-0604] H-tree: 2 root, 7 half and 25 quarter buffers, 141 taps (by quarter 23 65 39 14)
    [INFO FLW-0666] clock balance: 767 leaf pad buffers, sinks 3.517 to 3.880 ns
    clock_stages: 15206 register clock pins, latest 3.880 ns at u_steer/acc[27]$_DFFE_PN0P_/CLK, earliest 3.522 ns at g_lane[0].u_lane/result[39]$_DFF_P_/CLK
    clock_stages: mean arrival 3.661 ns over the 15206 register clock pins

16 pads at taps and 176 at local buffers. Setup repair at the stage ended at
+0.303 ns with its 0.3 ns margin (no endpoint under it), with 2,259 hold
buffers. At the slow corner with placement parasitics this is the first
attempt under the 4.0 ns insertion target (3.880 ns) with 0.36 ns of
spread; the 0.3 ns to spare that the budget asks for is not reached.

Global route
------------

Pin access took 408 s. The router's overflow iterations then took the
trunk rule off two local nets and began again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_local_130_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_local_136_out

The report after 10 iterations held 260 overflows in 54 cells: 208 on one
edge above ``u_coef_odd``, where the double-width ``clk_trunk_quarter_19_out``
crossed an edge of capacity 1 in the row of routing cells at y 455.4 um, 14
more on the south row's pins in that row, and 38 along the column of cells
at x 3,491.4 um, just east of the coefficient SRAMs, in the channel.

The row at y 455.4 um still had capacity 0 to 2 on its vertical edges with
the pins inside it. The router takes every vertical track of a routing
cell that a macro enters as blocked, whatever the depth, so moving the pins
within the cell did not help. Global routes of this run's clock tree stage
database without the trunk rule (10 iterations, no pin access) with the
south row as built and lowered by 1.74 um, so that its top edge lies on the
grid line at 455.4 um:

.. list-table::
   :header-rows: 1

   * - South row top edge
     - 1.74 um above a line (as built)
     - On the line
   * - Overflow, met2 / met3 / met4
     - 15 / 84 / 13
     - 0 / 83 / 3
   * - Overflowing cells at the south row's pins
     - 16
     - 0
   * - Overflowing cells in the column at x 3,491.4 um
     - 41
     - 36

Commit ``4de58c5`` puts the south row's top edge on a grid line (run 022).

The column at x 3,491.4 um
--------------------------

The coefficient SRAMs span x 2,808 to 3,491 um in both rows, so all
east-west wiring between the lanes and the frame side passes the channel
there. The column just east of them holds a VSS met4 strap of the grid
(x 3,496.8 um) with its via stack in every row, and 54 % cell density,
against 46 to 47 % 200 um to either side. In attempt 7c the flow's route
left one overflow in it; on this placement, 36 to 41 in the standalone
routes. It is not fixed here.

Not run
-------

Detailed routing, and every figure after global route.
