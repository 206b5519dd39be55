006 Scan chains stitched by location
====================================

The global placement of run 005 (``3_3_place_gp.odb``), with
``flow/scan_stitch.tcl`` run on a copy as the flow's ``POST_GLOBAL_PLACE_TCL``
hook, then resize and detailed placement on 4 threads, then ``make scan-sim``
and ``make scan-sim-bad`` on the result.

Tool lines
----------

::

    [INFO FLW-0550] scan chain 0 (clk): 1900 flip-flops
    [INFO FLW-0550] scan chain 8 (apb_pclk): 124 flip-flops
    [INFO FLW-0551] 15330 scan flip-flops in 9 chains, 0 taken from Q_N, 0 synchronizer first stages moved off a chain end, 9 tie cells removed
    scan_sim: PASSED: 9 chains, lengths 1900 1901 1901 1901 1900 1901 1901 1901 124
    scan_shift: chain 3 length 1901 FAIL, first miss after edge 1903 (got 1), the pattern comes out after 1900 edges
    scan_sim: FAILED: 1 of 9 chains

Chains 1 to 3 and 5 to 7 have 1,901 flip-flops, chains 0 and 4 have 1,900.
The floorplan check traced the same nine chains through the database from
``scan_in`` to ``scan_out`` and found every scan flip-flop on one chain with
its scan enable connected; on a copy with chain 2 cut it failed.

Findings
--------

- After ``scan_replace`` the SCE and SCD pins of all 15,330 flip-flops were
  unconnected, and each ``scan_out`` bit was driven by its own tie cell. The
  hook connects SCE to ``scan_en`` and removes the ties.
- Resize after stitching inserted 341 buffers in 87 nets, against 60 in 64
  nets without chains, mostly on ``scan_en`` (15,342 loads) and on the long
  nets between the south pins and the ends of the outer chains.
- No chain ended on a synchronizer's first stage in this placement. The rule
  was exercised by forcing two first stages to the end of chain 8, and the
  hook moved them.
- The simulation is functional (a delay of 1 ns on the flip-flops, none on
  other cells). It proves connection, order and length, not hold in shift
  mode, which is left to the shift-mode timing in sign-off. It has not yet
  been run on a routed netlist.
