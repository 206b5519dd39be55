024 The ECO stage with the trunk-rule nets held
===============================================

Run 023's ``5_route.odb`` (commit ``36956cb``, record 023) through a new
ECO stage, ``make eco NUM_CORES=12`` in ``build/``, six times with the
stage's script changed after each; the last attempt ran the script of
commit ``af3ca85``. Placement, clock tree, global and
detailed route are those of run 023: their inputs did not change, and the
stages were not run again. No attempt reached the end of the stage, so
this run has no final database and no sign-off.

The open nets of run 023
------------------------

Record 023 found 174 signal nets open in the final layout, all with the
trunk rule, and did not know whether they were open before the ECO stage.
Run 023's databases were written out as DEF (``write_def``), and the paths
of one point, such as ``NEW met3 ( 83490 762620 300 )``, were counted in
them; ``eco_hold::point_segments`` (``flow/eco_hold.tcl``, below) lists the
trunk-rule nets with such a path from a database directly:

.. list-table::
   :header-rows: 1

   * - Database of run 023
     - One-point paths in its DEF
     - Nets that hold them
   * - ``5_route.odb`` (detailed route)
     - 0
     - 0; ``point_segments`` lists none
   * - ``5_4_eco_route_1.odb`` (the ECO stage's first route)
     - 346
     - 188, every one with the trunk rule
   * - ``5_4_eco_route_2.odb``, ``_3``, ``_4``
     - 324, 321, 321
     - not counted
   * - ``6_final.odb``
     - 321 (209 on met3, 112 on met4)
     - 175; ``point_segments`` lists 176

In ``clk_local_13_out``, for one, ``5_route.odb`` has a met3 segment from
(82.80, 762.62) to (120.06, 762.62) um; in the ECO stage's first route the
router moved the net's west end to a via at x 83.49 um, and wrote the
segment as the single point (83.49, 762.62), so the net's west pins lost
their path to the rest. The ECO's repair leaves clock nets alone: the
pins of ``clk_local_13_out`` are the same in both databases, and in this
run's stage, whose repair is the same but for the barred buffers, no
trunk-rule net had its pins changed before the first route (``FLW-0735``
below). The router rips up and lays again the nets near each change,
trunk-rule nets among them, and it rewrote the wiring of every one of the
780 trunk-rule nets in the first route (each lost its ``TAPER`` marks).
The same router, in the detailed-route stage's own session, wrote every
trunk-rule net whole, also in its second route after the antenna repair;
only the ECO stage broke them, the one stage that starts the router on a
routed database read from disk. The ECO stage's 0 router violations did not show it, and
nor did its checks.

The change
----------

``flow/eco_hold.tcl``, used by ``flow/eco_route.tcl`` around each of its
routes:

- Before a route, every trunk-rule net whose pins are as last routed is
  held: its wiring is read path by path (``dbWireDecoder``, with the patch
  rectangles read from the wire's own data) into special-wire shapes of the
  same layers and vias, the wiring itself and the net's guides are set
  aside, and the net is made special. The router then treats the shapes as
  fixed and does not route the net. 780 nets, 24,482 shapes.
- After the route, the shapes go, the net is a signal net again, and its
  own wiring and guides are put back unchanged. On ``5_route.odb``, holding
  and releasing every trunk-rule net gives a DEF whose NETS section equals
  that of the database as read, line for line, and the same guides on
  every net.
- A trunk-rule net whose pins changed (an antenna diode, say) loses its
  wiring and is routed anew, whole.
- The stage ends with ``eco_hold::point_segments`` and fails if any
  trunk-rule net has a one-point path (``FLW-0734``, counted in
  ``FLW-0718``, read by ``flow/eco_gate.py``). On run 023's ``6_final.odb``
  it lists 176 nets; on its ``5_route.odb``, none.

Five first attempts of the stage failed and were changed:

- The router stopped on the guides of the special nets (DRT-0218, "Guide is
  not connected to design", 264 nets); the guides are now set aside too.
- The first route then ended its iterations with 2 met1 spacing violations
  between rerouted nets and held trunk nets (``u_steer/_07775_`` with
  ``clk_local_400_out``, ``net18290`` with ``clk_tap_106_out``), which it
  could not mend with the trunk nets fixed. The stage was stopped. A route
  that ends with violations is now followed by one more (five at most), in
  which the trunk-rule nets named in the router's violation report are
  routed anew, and each route stops after 24 iterations instead of 64
  (the stage's routes needed 7 to 8 in records 018 and 023).
- With that change the first route again ended with the same 2 violations
  and wrote ``5_4_eco_route_1.odb``, which has no trunk-rule net with a
  one-point path. The antenna repair that followed (8 nets) crashed in the
  global router (segmentation fault in
  ``GlobalRouter::findPinAccessPointPositions``): the router's pin access
  had replaced the access points of every pin, but the pins of the held
  nets still pointed at the old ones. On that database, in a session of its
  own, ``repair_antennas`` crashed the same way, and ran to its end
  (251 diodes) once the trunk-rule nets' pins had their access points
  cleared. The held pins now give up their access points before the route.
- With that change the antenna repair ran (128 nets within its 30% margin,
  251 diodes), and the second route stopped at once on one trunk-rule net,
  ``clk_local_pad_166_out``, whose guides the router refused (DRT-0218).
  The repair had given diodes to three trunk-rule nets that the antenna
  check after the first route did not list (its 8 nets were all data
  nets), and of the 780 trunk-rule nets 770 were held for the second
  route and 5 routed anew, so 5 came to it without wiring. The repair now
  holds the trunk-rule nets as the routes do, all but those routed anew in
  the route before it, which are the only ones that can have changed since
  the detailed route's antenna check; and a trunk-rule net without wiring is
  routed anew. A route now stops after 16 iterations.
- With that change the repair held every trunk-rule net (126 nets within
  its margin, 248 diodes, none on a trunk-rule net), and the second route,
  with ``clk_local_400_out`` and ``clk_tap_106_out`` routed anew and the
  other 778 held, stopped in its first iteration on an internal error of
  the router (DRT-0053, "updateGCWorker cannot find frNet in DRWorker"). It
  had started from 2 violations. The error names no net; that one of the
  two violations held a special net is the likely cause, but was not
  shown. The routes now take turns: after
  a route that ends with router violations, the next route leaves every
  trunk-rule net free, as the stage did in run 023, and the trunk-rule nets
  that such a route writes with a one-point path lose their wiring and are
  routed anew in a route that holds the others, which starts only from a
  route without violations. Six routes at most.

In the same stage, the repair may no longer use buffers of drive 1 or 2
(``clkbuf_1``, ``buf_1``, ``clkbuf_2``, ``buf_2``): in run 023 eleven of
the 15 nets over the transition limit after the stage were driven by
``clkbuf_1`` wire buffers of its repair. With only the drive-1 cells barred,
the repair took ``clkbuf_2`` for the same wires (seen in the first
attempt); with both barred it took ``clkbuf_4``.

ECO stage
---------

Every attempt measured the routed database and repaired it as in run 023,
but for the barred buffers (the figures of ``flow/slew_causes.tcl`` before
the repair are those of record 023)::

    [INFO FLW-0703] before: setup worst slack -0.195 ns, total -1.160 ns, 9 endpoints below zero
    [INFO FLW-0701] repaired: ss_100C_1v60: 23 pins over the transition limit, worst u_steer/_25189_/A 1.335 ns
    [INFO FLW-0703] repaired: setup worst slack 0.123 ns, total 0.000 ns, 0 endpoints below zero
    [INFO FLW-0721] added 7 sky130_fd_sc_hd__buf_6
    [INFO FLW-0721] added 13 sky130_fd_sc_hd__clkbuf_4
    [INFO FLW-0721] added 1 sky130_fd_sc_hd__buf_4
    [INFO FLW-0712] 21 cells added, 130 resized, 0 removed, 110950 locked while legalizing
    [INFO FLW-0713] 419 nets changed, wiring removed from 398
    [INFO FLW-0735] 0 trunk-rule nets routed anew:
    [INFO FLW-0731] held the wiring of 780 trunk-rule nets as 24482 fixed shapes

No trunk-rule net had its pins changed by the repair. The first route, with
every trunk-rule net held, ended with the same 2 router violations in each
of the five attempts that got that far (the two met1 spacing violations
above, read from its violation report in the last attempt, where it
stopped at its limit of 16 iterations), 4,612,334 um of wire and 815,403
vias, and wrote
``5_4_eco_route_1.odb``, in which ``eco_hold::point_segments`` finds no
trunk-rule net with a one-point path (188 in run 023's first ECO route).
Its antenna check lists 8 nets, all data nets rerouted by the ECO. The
repair of those 8 (with the trunk-rule nets held) put in 248 diodes.

The last attempt's second route, with the trunk-rule nets free, stopped at
once: the router found the guides of 264 trunk-rule nets not connected to
their pins (DRT-0218), as in the first attempt, where those nets were
special. Their guides are the ones put back after the first route, equal
to the originals on every net (above), but their pins had no access points
after the first route, since the hold took them away, and the second trial
below shows that this is why the router refused the guides. The stage's script
at this commit therefore stops at its second route.

One trial in a session of its own, on the first route's
``5_4_eco_route_1.odb``: with the guides of every trunk-rule net taken
away (16,171 guides), a route with the trunk-rule nets free did not stop on
DRT-0218, but from a database with 2 violations its first two iterations
left 1,536 and 1,535, and its third stopped on
a reset pin without an access point (DRT-1231,
``u_input/g_stream[2].delay_valid[1]``, net ``net13733``, as in run 023's
ECO stage). It was not taken further.

A second trial on the same database, with ``net13733``'s wiring removed:
OpenROAD's ``pin_access`` gave every pin of the trunk-rule nets access
points again (none left without), and a route with the trunk-rule nets
free and their guides kept then did not stop on DRT-0218 either. So the
held pins' missing access points are why the router refused those guides.
But its first two iterations, too, left 1,540 and 1,535 violations from a
database with 2, and it was stopped there.
In both trials the router, reading the trunk-rule nets' wiring from disk,
found some 1,540 violations that the detailed-route stage's own session
did not have.

A third trial on the same database kept the trunk-rule nets held, as the
stage's routes do: the wiring of both nets of each of the 2 violations
(``u_steer/_07775_`` and ``clk_local_400_out``, ``net18290`` and
``clk_tap_106_out``) removed, ``pin_access`` run, the other 778 trunk-rule
nets held. Its first two iterations left 1,643 and 1,537 violations, and
its third stopped on the same reset pin (DRT-1231, ``net13733``, whose
wiring this trial kept). So the 1,540 or so violations come with reading
the first route's database in a session of its own, whether the trunk-rule
nets are free or held; within the stage's session the second route
started from 2. Where they lie was not read.

What was not done
-----------------

No attempt reached the final stage, so there is no routed database of
this run, no sign-off, no picture and no path excerpt. Run 023's records
of those stand, with its 176 open trunk-rule nets. Two ways forward were
not tried in the stage's own session: giving the held pins their access
points back with ``pin_access`` after each held route (the second trial
shows that it mends DRT-0218; it takes about 9 minutes at this size), and
keeping the trunk-rule nets held in every route while routing anew, whole,
both nets of each violation that a held route leaves, so that the next
held route starts from a database without those violations (the attempt
with DRT-0053 routed anew only the trunk-rule net of each and started from
the violations still there; the third trial did both, but in a session of
its own, where the database read back brought some 1,600 violations of its
own). None of the three trials was run to its end.
