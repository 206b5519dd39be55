008 Placement with the scan chains, and the clock tree
======================================================

Commit ``3cf5e9e``: ``make place`` (4 threads) with the chains stitched after
global placement and the flow's setup exception on the test controls, then
``make cts`` (7 threads) with the trunk and the clock-gate copies of
``flow/htree.tcl``. The same placement in CI's clean checkout (8 threads)
gave the same slack.

Placement
---------

::

    WNS 0.309 ns, TNS 0.000 ns, 0 failing endpoints
    0.309    35     u_input/g_stream[0].g_queue[1].count[1]$_DFF_PN0_/Q   u_steer/head_row[1]$_DFFE_PN0P_/D
    check_floorplan: ok: 9 chains of 1900 1901 1901 1901 1900 1901 1901 1901 124 flip-flops, all 15330 on a chain, every scan enable connected

Before the setup exception on ``scan_en`` and ``scan_mode`` the same flow
read WNS -11.796 ns, TNS -58,778 ns over 9,896 endpoints, all on the path
from ``scan_en`` to the scan enables (record 005 has the first placement).
Stage times: global placement 17.3 min, repair 6.4 min, detailed placement
5.5 min, 34 min from synthesis.

Clock tree
----------

::

    [INFO FLW-0607] 214 clock gates of clk split into 1866 copies of at most 24 registers each
    [INFO FLW-0604] H-tree: root, 2 half, 4 quarter and 8 tap buffers; sinks by tap: 386 271 528 1813 917 2470 996 239
    [INFO RSZ-0038] Inserted 492 buffers in 183 nets.
    [INFO RSZ-0032] Inserted 2271 hold buffers.

The copies of the gates share the RTL gate's enable, so the enable nets
gained loads (one ``nor3_1`` drove 23 gates with a 20 ns transition before
repair, slack -12.0 ns at the gates). ``repair_design`` before
``repair_timing`` cleared that. After repair: setup WNS +0.078 ns at the
slow corner with propagated clocks and placement parasitics; hold repaired
with 2,271 buffers against a margin of 0.15 ns. 12.0 minutes.

``flow/check_clock.tcl`` on ``4_cts.odb`` (placement parasitics, an
estimate)::

    ss_100C_1v60 func: insertion delay 5.455 ns ... limit 4.0 ns          FAIL
    ss_100C_1v60 func: skew 2.161 ns, latency 3.294 ns at ptp_east[33]$_DFF_PN0_/CLK to 5.455 ns at u_input/g_stream[0].written_time[46]$_DFF_P_/CLK   FAIL
    ss_100C_1v60 func: slew 0.750 ns at clkbuf_leaf_27_clk_tap_3_out_regs/A   FAIL (ten nets over 0.5 ns)
    tt_025C_1v80 func: insertion delay 2.998 ns                            ok
    tt_025C_1v80 func: skew 1.161 ns                                       FAIL
    ff_n40C_1v95 func: insertion delay 2.070 ns, skew 0.787 ns             skew FAIL
    ff_n40C_1v95: slew at most 0.395 ns over 21277 pins on 2791 clock nets ok

Findings
--------

- The skew comes from the depth of the tree builder's local trees, which
  differs from tap to tap with the load: two levels below tap 7 (239 sinks),
  five below tap 5 (2,470 sinks). The taps' loads follow the placement of
  the logic, which is heavy between the coefficient and frame banks.
- The slow-corner slew misses are on the tree builder's mid-level nets of
  taps 3, 5 and 6, and on three gate copies with 17 to 25 registers.
- Next: balance the taps (delay the shallow ones, or divide the sinks of the
  heavy eighths over two taps) and keep each tap's tree within one level
  count.
