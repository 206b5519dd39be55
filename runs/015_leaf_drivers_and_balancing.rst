015 Leaf drivers and clock balancing
====================================

Trials of the clock tree below the H-tree taps, on the placed database of the
flow (``3_place.odb``, the same placement as runs 012 and 013), and the clock
tree and global-route stages of the flow with the change that was kept.

Method
------

Each trial ran the flow's clock tree stage in a scratch folder with
``CTS_SNAPSHOTS=1``, which writes the database after the tree builder and
detailed placement and before the project's repair hook, with variants of
``flow/htree.tcl`` set by environment variables. ``flow/check_clock.tcl``
then read that database with placement parasitics (``func`` mode). Where the
table says "balanced", ``flow/clock_balance.tcl`` ran on the snapshot first
in a session of its own, with the slow Liberty, the ``func`` constraints and
placement parasitics, as the flow's hook runs it. The typical-corner clock
transition at register clock pins was read in a session of its own with the
typical Liberty, against sign-off's 0.15 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf drivers below the taps
     - Tree builder clusters
     - Insertion / skew, ss_100C_1v60 (ns)
     - Skew typical / fast (ns)
     - Register clock pins over 0.15 ns at typical
   * - v0
     - gate copies of at most 24 registers within 120 um; free registers on
       the taps (the flow of runs 012 and 013)
     - 30 sinks, 100 um
     - 5.455 / 2.161
     - 1.161 / -
     - 4,540 of 15,346, up to 0.331 ns
   * - v1
     - gate copies of 12 within 60 um; free registers in clusters of 12
       within 60 um behind a ``clkbuf_8``
     - 20, 150 um
     - 5.212 / 1.765
     - 0.924 / -
     - -
   * - v2
     - as v1
     - 40, 250 um
     - 5.360 / 1.733
     - -
     - -
   * - v3
     - gate copies and free clusters of 16 within 80 um
     - 30, 200 um
     - 5.283 / 1.598
     - -
     - 821, up to 0.290 ns
   * - v4, balanced
     - as v3, and a ``clkbuf_8`` for each SRAM clock pin
     - 30, 200 um
     - 5.377 / 0.378
     - 0.223 / 0.165
     - 802, up to 0.237 ns (all behind gate copies)
   * - v5, balanced
     - gate copies of 8 within 40 um; free clusters of 16 within 80 um;
       SRAM clock pins alone
     - 30, 200 um
     - 5.372 / 0.396
     - 0.238 / 0.180
     - 4, up to 0.184 ns
   * - v6
     - as v4, with ``-distance_between_buffers 150``
     - 30, 200 um
     - latest tap sink 5.504 before balancing
     - -
     - -

Findings:

- Leaf drivers alone (v1 to v3) put gated and free registers one cell below
  the tree builder's leaves alike; the gated registers no longer trail the
  free ones by the gate's delay. The skew stays at 1.6 to 1.8 ns, since the
  taps' trees differ: the eighths hold 28 to 2,752 leaf drivers, and the
  tree builder makes two to five levels accordingly.
- Balancing (v4, v5) brings the sinks within 0.4 ns at the slow corner and
  0.24 ns at the typical one. It added 13 pad buffers at the taps and 3,209
  to 3,346 ahead of leaves, and moved the latest sink by nothing (v5: 5.372
  ns, the latest tap after one pad of tap 6).
- The first version of the leaf step padded cells that drove clock cells as
  well as sinks; each such pad delayed the whole branch below, the latest
  sink rose from 5.276 to 5.980 ns in three rounds, and 11,176 pads were
  added (v1). A sink on such a net is now a leaf of its own.
- Gate copies of at most 8 registers within 40 um (v5) keep the clock
  transition at register pins under sign-off's 0.15 ns but for 4 pins,
  against 802 with 16 (v4). They bring the copies from 1,866 to 5,630.
- The insertion delay stays about 5.4 ns at the slow corner against 4.0 ns:
  the trunk takes 2.7 ns to the taps, and the tree builder's levels, the
  leaf driver and the balance come on top.
- At the slow corner the own check still finds the clock transition over
  0.5 ns on 4 nets of the tree builder's middle levels (up to 0.657 ns, v5).
- v6's buffers along long clock wires made the trees later; not kept.

v5 is the flow's tree now (``flow/htree.tcl``, ``flow/clock_balance.tcl``
sourced by ``flow/cts_post.tcl``).

The flow with the change
------------------------

The clock tree and global-route stages of the flow ran with v5 in the
working build (``make grt NUM_CORES=3``), on the same placement as the
clean-checkout run of record 016, which has the tree of runs 012 and 013
with the same repair margins and port buffers. Figures of that run are given
beside, as "before".

Clock tree stage::

    [INFO FLW-0607] 214 clock gates of clk split into 5630 copies of at most 8 registers each
    [INFO FLW-0608] 706 leaf buffers: 8 for SRAM clock pins, 698 for clusters of at most 16 free registers
    [INFO FLW-0604] H-tree: root, 2 half, 4 quarter and 8 tap buffers; sinks by tap: 265 285 812 2752 290 1623 281 28
    [INFO FLW-0664] clock balance: 13 tap pad buffers (0 2 1 1 2 1 4 2 6 1 7 6), sinks 4.493 to 5.372 ns
    [INFO FLW-0665] clock balance leaves, round 0: 2472 of 6336 padded, latest 5.372 ns
    [INFO FLW-0665] clock balance leaves, round 1: 622 of 6336 padded, latest 5.372 ns
    [INFO FLW-0665] clock balance leaves, round 2: 115 of 6336 padded, latest 5.372 ns
    [INFO FLW-0666] clock balance: 3209 leaf pad buffers, sinks 4.976 to 5.372 ns

- Cells after the stage: 108,300, before 101,258. Setup repair in the
  stage ended at +0.253 ns (before +0.300 ns); hold repair added 1,810
  buffers (before 2,278).
- ``flow/check_clock.tcl`` on the stage's database (placement parasitics):
  insertion 5.370 / 2.955 / 2.039 ns and skew 0.386 / 0.219 / 0.166 ns at
  slow / typical / fast; clock transition over 0.5 ns on 4 nets at the slow
  corner, up to 0.657 ns (``clknet_1_0__leaf_clk_tap_6_out``, the tree
  builder's middle level of tap 6).

Global route, first attempt: the trunk rule went to every clock net whose
loads were all clock buffers, 590 nets, now including the nets into the leaf
buffers. Routing had no overflow (24 extra iterations, 8 min 15 s), but the
incremental route after ``repair_design`` stopped::

    [ERROR GRT-0183] Net clknet_leaf_72_clk_tap_3_out: heap underflow during 3D maze routing.

``flow/route_pre.tcl`` now counts the leaf drivers as the final buffers and
gives the rule to the 66 nets above them.

Global route, second attempt:

.. list-table::
   :header-rows: 1

   * - Figure
     - v5
     - Before
   * - Overflow
     - 0 on every layer, 22.08 % of resources
     - 0, 21.66 %
   * - Wire length
     - 6,606,687 um
     - 6,382,638 um
   * - Setup repair, slow corner, from / to
     - -0.869 / +0.155 ns, 78 endpoints inside the 0.3 ns margin
     - -0.934 / +0.060 ns, 556 endpoints
   * - Hold buffers in the stage
     - 44
     - 55

The stage's own report (``5_global_route.rpt``) gives no negative setup
slack and TNS 0 at the slow corner with global-route parasitics, as before.

Antenna repair after global route (``repair_antennas -iterations 5
-ratio_margin 30``)::

    [INFO GRT-0012] Found 1566 antenna violations.
    [INFO GRT-0015] Inserted 4693 diodes.
    ...
    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 72 diodes.

6,695 diodes in all, against 1,609 violations, 6,525 diodes and 6 left
before: about the same. 6,651 of them are on signal nets, most on nets
into the SRAMs' inputs, whose Liberty gate area is the 0.06 um2 of the
grade (``u_coef_even/net12393``, 395 um long, has 55 diodes here and 44
before); 44 are on clock nets.

Detailed routing, fill, GDS and sign-off have not run with this tree; the
whole sign-off of record 016 judges the tree before it.
