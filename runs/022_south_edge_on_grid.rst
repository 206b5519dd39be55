022 The south SRAM edge on the routing grid
============================================

``make grt NUM_CORES=12`` in ``build/`` with commit ``4de58c5`` (the south
row's top edge on a 6.9 um grid line, clock attempt 7c), from the floorplan
on, and ``.ci/run`` on a clean clone of the same commit. The global route
ended with 17 overflows, and CI failed on the placed timing gate, so commit
``3f00a89`` returned the south row to 0.8 um above a grid line. The
databases of this run are kept outside the repository for the next attempt.

Placement
---------

The south row stands at y 38.860 um (top edge 455.40 um). The placement
missed the placed timing limit of the specification (5 % of the period),
in ``build/`` at 12 threads and in CI at 8 threads alike::

    Placed timing at ss_100C_1v60, ideal clocks, placement parasitics
    WNS -1.167 ns, TNS -43.718 ns, 67 failing endpoints
    -1.167   31     u_input/g_stream[1].g_queue[0].count[0]$_DFF_PN0_/Q          u_steer/head_smpcnt[15]$_DFFE_PN0P_/D

Run 019, with the row 0.8 um above the line and otherwise the same inputs,
placed at -0.264 ns. The failing endpoints all lie on the 31-level path from
an input queue's count to the steering's sample count. In this placement it
runs from ``u_input`` at x 778 um through ``u_engine`` to ``u_steer`` at x 2,802
um, with single hops of 1,060 um (``u_engine/place11540`` to ``u_engine/_1686_``)
and 575 um (``u_engine/place10526`` to ``u_engine/_1699_``), each costing about
0.5 ns::

    u_engine/place11540/A                                             3.881  (  907.1   737.1)
    u_engine/_1686_/A                                                 4.485  ( 1967.0   731.7)
    u_engine/place10526/A                                             5.576  ( 1963.7   671.8)
    u_engine/_1699_/A                                                 6.073  ( 2539.2   674.6)
    u_steer/head_smpcnt[15]$_DFFE_PN0P_/D                            13.385  ( 2801.9   655.5)

The same path was not traced in run 019's placement, so why the global
placer spread it this far here is not known. The specification cuts such a
path in the RTL while placed timing misses the limit; that was not done, and
the RTL is unchanged.

Clock tree stage
----------------

::

    [INFO FLW-0604] H-tree: 2 root, 7 half and 26 quarter buffers, 151 taps (by quarter 23 64 39 25)
    clock_stages: 15206 register clock pins, latest 4.053 ns at u_steer/trim[109]$_DFFE_PN0P_/CLK, earliest 3.692 ns at u_input/g_stream[0].g_queue[3].g_entry[1].entry_q[15]$_DFF_P_/CLK
    clock_stages: mean arrival 3.839 ns over the 15206 register clock pins

119 pads at taps, 454 at local buffers and 1,092 at leaves. Setup repair
ended at +0.287 ns, one endpoint under its 0.3 ns margin. The same tree on
run 021's placement gave 3.880 ns, so the latest register moves by 0.17 ns
between two placements of the same netlist.

Global route
------------

Pin access took 743 s. The router kept the trunk rule on every trunk net,
and no overflow was left at the SRAM pins. The overflow fell to 5 after 20
iterations and ended at 17::

    met1  1 / 0 / 2    met2  0 / 0 / 0    met3  1 / 1 / 5    met4  0 / 1 / 10    total 17
    [ERROR GRT-0116] Global routing finished with congestion.

The horizontal overflows left lie in the column of routing cells at x
3,491.4 um, just east of the coefficient SRAMs, in the channel (record 021):
all east-west wiring between the lane side and the frame side passes the
channel there, beside a VSS met4 strap with its via stack in every row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020 (attempt 7c, edge 0.8 um above a line)
     - Run 022 (edge on a line)
   * - Placed WNS, ss_100C_1v60 (ns)
     - -0.264 (run 019)
     - -1.167
   * - Latest, earliest register at the clock tree stage (ns)
     - 4.033, 3.675
     - 4.053, 3.692
   * - Overflow after 30 iterations at global route
     - 43, 42 of them on south SRAM pins
     - 17, none on SRAM pins
   * - Trunk rule taken off
     - none
     - none

A diagnostic copy of this run's clock tree stage database, with the VSS
met4 strap and its via stacks removed between x 3,490 and 3,505 um in the
channel (378 shapes), was routed globally beside the unchanged database,
both without the trunk rule, 10 iterations and no pin access:

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - Strap removed there
   * - Overflow, met1 / met3 / met4
     - 3 / 66 / 14
     - 0 / 49 / 10
   * - Overflowing cells in the column at x 3,491.4 um
     - 9
     - 1

So the strap's via stacks, 5.4 um east of the coefficient SRAMs' edge where
the channel's east-west wiring fans out, take a large part of the column's
capacity. The copy only locates the cause: the grid was not changed.

Not run
-------

- Detailed routing, and setup at global route: the flow stops on the
  overflow before its repair, so review row C5 is still not judged.
- Why the global placer spread the queue-count path over 2 mm in this
  placement, and a fix of the power grid for the overflow east of the
  coefficient SRAMs.
