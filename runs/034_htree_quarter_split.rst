034 The H-tree's quarter split by routed length, through global route
=====================================================================

``make place NUM_CORES=8`` on an empty build folder at ``1cb8bc1`` (the flow
of run 033), then ``make final NUM_CORES=14`` in a clean clone of
``bc88184``, whose only flow change is the quarter split and row order of
``flow/htree.tcl``. The trunk stage had not ended when this record was
written, so it holds placement, the clock tree and the global route, and
the trunk stage as far as it had run. No detailed route of the other nets, ECO
stage, final stage, project check of the routed design or sign-off has run
on this flow.

Why
---

Run 033 missed the clock transition at ss_100C_1v60 on its RC max
extraction: 0.506 ns at ``clk_tap_81/A``, the five tap inputs of
``clk_trunk_quarter_13_out`` (the SDC's clock path limit is 0.5 ns; sign-off
names the items ``biebrza_src:electrical:slew/func/ss_100C_1v60`` and
``biebrza_src:electrical:slew/shift/ss_100C_1v60``). Routed, that net had
1,691 um of wire (1,132 um met3, 559 um met4), against an estimate of
40 um of branch a tap; its buffer stood in the top row, 224 um above its
taps' median height, since the rows followed the order of the split.

Placement
---------

Synthesis and placement repeat run 032 exactly at the same thread count:
``Design area 3237883 um^2 46% utilization`` after placement, as in record
032. On that placement a scratch session (``flow/htree.tcl`` of run 033
sourced on ``3_place.odb``, each quarter net's geometry listed) gave the
taps of every quarter net, and run 033's ``runs/033_clock_wiring.rpt`` their
routed lengths. A least-squares fit over the 29 quarter nets gives the
routed length as 1.26 um per um to the farthest tap, 43.8 um a tap, 1.04 um
per um between the buffer's row and the taps' median height, less 252 um:
within 100 um root mean square and 202 um at worst.

Clock tree
----------

14 minutes at 14 threads::

    [INFO FLW-0604] H-tree: 2 root, 9 half and 34 quarter buffers, 169 taps (by quarter 21 67 51 30)
    [INFO FLW-0666] clock balance: 638 leaf pad buffers, sinks 3.715 to 4.096 ns

Run 033's flow built 29 quarter and 8 half buffers on the same placement.
The 34 quarter nets (``FLW-0610`` lines) are estimated at 161 to 277 fF,
0.27 to 0.44 ns at the slow corner, with every buffer's row within 77 um of
its taps' median height. The latest sink at the clock tree stage, on
placement parasitics, is 4.096 ns, over the 4.0 ns insertion limit; the
limit applies after routing (3.848 ns in run 033), and this run has no
routed figure.

Global route
------------

28 minutes at 14 threads, 0 overflow after extra iterations, 26.01 % of
resources; after the repair with its 0.3 ns margin setup ended at
+0.254 ns and hold at +0.150 ns, with 33 hold buffers. Design area
3,472,901 um2.

Trunk stage
-----------

The trunk stage (``flow/trunk_route.tcl``) routes the 1,238 trunk-rule nets
alone (1,191 in run 033). Its first route ended after 10 iterations with 24
violations (run 033: 4), 8 trunk nets then needed antenna repair, and the
second route stood at 52 violations in its fourth iteration at 19:13,
after two hours and nine minutes, against 34.6 minutes in run 033.
The five added quarter nets run in parallel with the others along the
channel's met3, which is the likeliest cause; it was not traced further.
Record 035 traced it to the global-route stage's antenna diodes on the
trunk-rule nets, 44 of them beside one pad's input; run 035 went on from
this run's global route.
