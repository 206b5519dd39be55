030 The clock trunk routed alone on met3 and met4
=================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clean clone of commit
``ba9fc8c`` at ``/var/cache/biebrza_r030``, whose ``build/`` held run 029's
results through global route (``5_1_grt.odb``), with every later result
removed. ``ba9fc8c`` differs from run 029's ``86dff13`` in the Makefile, the
ECO stage's files and two new scripts (``flow/trunk_route.tcl``,
``flow/route_detail.tcl``), so the stamps from synthesis to global route
were unchanged and those stages were not run again; ``make`` started at the
new trunk stage. The trunk stage, detailed routing, the ECO stage, the final
stage, the project's checks and the sign-off ran in this run.

The cause
---------

In run 029, 2,888 trunk segments, 11,273 um, lay on met1 and met2
(``runs/029_clock_wiring.rpt``), though global routing holds clock nets to
met3 and met4 (``MIN_CLK_ROUTING_LAYER``). Run 029's ``5_1_grt.odb`` and
its routed result, read in a scratch session:

- ``clk_local_125_out`` joins ``clk_local_125/X`` to ``clk_leaf_538/A``,
  some 5 um apart in two neighbouring routing cells. Its guides are li1,
  met1 and met2 over each pin's cell and met3 across both; the detailed
  router wired it on met1 (7.8 um) and met2 (2.0 um) and left met3 unused.
  Run 029's report counts 1,585 of its 2,888 segments near a pin, longer
  than a stub of three tracks: runs of a few um inside the routing cells
  where the guides give the pin layers.
- ``clk_local_100_out`` has a met4 guide from y = 1,055.7 to 1,076.4 um
  that joins two of its loads, ``clk_leaf_424/A`` and ``clk_leaf_425/A``;
  the router joined them on met2 instead, 13.4 um at x = 2,774.0 um, across
  a routing cell where only the met4 guide lies (26.7 um of its wiring is
  on met2).
- ``clk_local_139_out`` has a met1 guide 48.3 um long from global routing
  itself, which the router followed (44.5 um on met1). Why global routing
  put one there despite the clock layer range was not traced.

The detailed router takes a layer range for the whole block only
(``set_routing_layers``; ``detailed_route -bottom_routing_layer`` is refused,
``DRT-0509``), and no range or layer cost for single nets.

Scratch studies
---------------

In ``/var/cache/wire2``, on run 029's ``5_1_grt.odb``, 12 threads:

1. The trunk-rule nets alone: every other signal net deleted from a copy,
   ``set_routing_layers -signal met3-met4``, ``detailed_route
   -via_access_layer met3 -droute_end_iter 20``. 3.5 minutes. Every pin was
   reached by a via stack, and the 142,171 um of trunk wire lay on met3
   (82,554 um) and met4 (59,617 um), none on met1 or met2. One met3 spacing
   violation was left, between ``clk_local_pad_84_out`` and
   ``clk_local_pad_353_out``. ``flow/clock_wiring.tcl`` on that database:
   ``ok: every trunk segment outside pin access is on met3 or met4 at twice
   the default width``. ``check_antennas`` found 6 trunk-rule nets whose met3
   side-area ratio (441 to 548) exceeds 400 at a buffer input.
2. The same route with the other nets kept in the database and routed after
   it in the same session. A port without a net stops the router (signal
   11 in ``processBTermsAboveTopLayer``), so ports stay connected; nets
   whose guides are kept but whose pins are not stop it too (``DRT-0222``,
   "Pin ... is not visited by any guide"), so guides are set aside with the
   pins. With 500 nets given back their pins and guides and the block's
   range set back to met1-met4, the second ``detailed_route`` of the
   session still routed on met3 and met4 only (0 um on met1 and met2): the
   router keeps the layer range of its first route for the session. So the
   trunk route needs a session of its own, and the other nets are routed
   in the next session, which reads the trunk wiring from disk.
3. That next session: the trunk-routed database of study 2, every other net
   given back its pins and guides, ``set_routing_layers -signal met1-met4
   -clock met3-met4`` and the route stage's ``detailed_route``. Its first
   two iterations left 58,035 and 24,544 violations (run 029's route:
   51,862 and 20,450). It was stopped there, since this run's route stage
   answers the same question in full.

Records 023 and 024 found some 1,540 violations, which did not converge,
where a route read all of a routed block's wiring from disk. Here only the
trunk-rule nets are read from disk, and the rest of the block is unrouted.

The change
----------

``ba9fc8c``:

- ``flow/trunk_route.tcl`` (new): reads a database, sets aside the pins and
  guides of every signal net without the trunk rule (ports stay
  connected), sets the signal layers to met3 and met4, routes the
  trunk-rule nets that have no wiring (``-via_access_layer met3``, at most
  30 iterations), repairs antennas and routes again in the same session (at
  most three rounds), puts back every pin, guide and layer range, and
  writes the database. It fails if a trunk-rule net is left without wiring
  or with a one-point segment (``FLW-0754``).
- The Makefile runs it after global route (``5_1_trunk.odb``), and the
  route stage runs the flow's own detailed-route script on that database
  (``flow/route_detail.tcl``); filler cells follow as before.
- The ECO stage (``flow/eco_route.tcl``, ``flow/eco.mk``) runs in two
  sessions: the repair phase trims the clock, repairs, legalizes, removes
  all signal wiring and writes ``5_4_eco_repaired.odb``; the trunk route
  writes ``5_4_eco_trunk.odb``; the route phase routes the other nets,
  repairs antennas, extracts, repairs again and routes the changes, as the
  stage's one session did.

Trunk stage
-----------

``flow/trunk_route.tcl`` on ``5_1_grt.odb``, 22:26 to 22:36 at 12 threads::

    [INFO FLW-0751] 964 trunk-rule nets, 964 of them without wiring; 108563 other signal nets set aside (380449 pins, 932140 guides)
    [INFO FLW-0752] 6 trunk-rule nets with antenna violations, repair and route again
    [INFO FLW-0752] 1 trunk-rule nets with antenna violations, repair and route again
    [INFO FLW-0753] trunk route: 3 router violations, 0 antenna violations, 0 trunk-rule nets without wiring, 0 with a one-point segment; layers put back to met1-met4, clock met3-met4; 10.2 min

``flow/clock_wiring.tcl`` on ``5_1_trunk.odb`` (the leaf nets not yet
routed, which it lists as 8,378 nets without wire)::

    clock_wiring:   trunk  met3       0.600      78367.9       4188.6
    clock_wiring:   trunk  met4       0.600      59288.2        314.1
    clock_wiring: ok: every trunk segment outside pin access is on met3 or met4 at twice the default width

Detailed route stage
--------------------

``flow/route_detail.tcl`` (the flow's detailed route on ``5_1_trunk.odb``),
22:36 to 23:56 at 12 threads, 80 minutes (run 029's route: 75 minutes). The
router's violations by iteration: 58,139, 23,949, 18,588, 1,750, 127, 7,
then 2 for seven iterations, 4, and 0 at iteration 18 (run 029: 0 at
iteration 5). The antenna rounds put in 109 diodes for 87 violations and 6
for 6, and ended with none. 5,435,946 um of wire.

``flow/clock_wiring.tcl`` on ``5_route.odb``::

    clock_wiring: 3935 trunk segments off met3 and met4 at double width, 25276.1 um, on 539 nets; by layer: met2 1880, met1 2055
    clock_wiring: 1414 of these segments lie near a pin but are longer than a stub of 3 tracks
    clock_wiring: FAILED with 3935 misses

Worse than run 029 (2,888 segments, 11,273 um, on 675 nets), and now on the
H-tree's own nets too (``clk_trunk_quarter_12_out`` 44 segments,
``clk_trunk_half_2_out`` 32). The route did not keep the trunk wiring that
it read: the wire data of 667 of the 964 trunk-rule nets differ in size
between ``5_1_trunk.odb`` and ``5_route.odb``, so the router ripped up and
rewired at least those, with the whole block's layer range. A route in a
new session treats the wiring it reads as a start, not as fixed.

The run was stopped at the ECO stage's first extraction, since the ECO
stage routes the same way and could only repeat this; no final database,
checks or sign-off exist for it. The attempt is recorded as the third on the
trunk wiring (after the trunk rule with the clock layer range, and the
lower placement density of records 027 and 028).

``7839092`` takes the change back, so the flow is run 029's again and the
release stands on it; ``ba9fc8c`` keeps ``flow/trunk_route.tcl``,
``flow/route_detail.tcl`` and the two-phase ECO stage for a later attempt.

The trunk held: a whole-block route in a scratch session
--------------------------------------------------------

After the stop, a scratch session in ``/var/cache/wire2`` read run 030's
``5_1_trunk.odb`` and held the wiring of the 964 trunk-rule nets as fixed
shapes, with the procedures of record 024's ECO hold (``flow/eco_hold.tcl``
of commit ``fec208d``: each net made special with its wiring as special
shapes, its wiring and guides set aside and its pins' access points
cleared), then ran the route stage's ``detailed_route`` at 14 threads,
released the nets and checked::

    [INFO FLW-0731] held the wiring of 964 trunk-rule nets as 31980 fixed shapes
    route done at 1960 s, violations 0
    [INFO FLW-0733] released the wiring of 964 trunk-rule nets
    one-point: 0
    [INFO ANT-0002] Found 93 net violations.

The router's violations by iteration were 50,510, 21,725, and 0 at
iteration 8, in 32.7 minutes (run 029's route: 51,862, 20,450, and 0 at
iteration 5, in 75 minutes at 12 threads with its antenna rounds).
``flow/clock_wiring.tcl`` on the released database, the whole block
routed::

    clock_wiring:   trunk  met3       0.600      78367.9       4188.6
    clock_wiring:   trunk  met4       0.600      59288.2        314.1
    clock_wiring:   leaf   met1       0.140     123436.6       3937.1
    clock_wiring:   leaf   met2       0.140     118797.1       2349.3
    clock_wiring:   leaf   met3       0.300      24970.5        485.5
    clock_wiring:   leaf   met4       0.300      10221.2         36.8
    clock_wiring: ok: every trunk segment outside pin access is on met3 or met4 at twice the default width
    clock_wiring: PASSED

So the trunk can be routed on met3 and met4 with the rest of the block
around it. None of the 93 nets with antenna violations (no antenna round
ran in this session) carries the trunk rule; one is a clock leaf net,
``clk_local_262_out``, which drives two clock gates besides four leaf
buffers and so keeps the default rule.
