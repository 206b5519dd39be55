032 The repaired RTL through global route
=========================================

``make place report-place NUM_CORES=8``, then ``make grt NUM_CORES=8`` and
``make route NUM_CORES=6`` (stopped in its trunk stage), in a clean clone of commit ``c9afb34`` at
``/work/r032`` with ``build/`` under ``/var/cache/biebrza_r032``, started from
synthesis on an empty build folder. ``c9afb34`` holds the RTL repairs of the
design review's section "Review of the block at its ports" (rows P1 to P3),
the engine's back-to-back take and its cycle count, and the shift-mode timing
of ``scan_en``. Its RTL, constraints and flow files are those of the commits
that follow it, which change only the testbench, the model's cases and the
documents.

This record has the stages through global routing and the trunk stage, which
was stopped before it ended. No detailed route of the other nets, ECO stage,
final stage, project check of the routed design or sign-off has run on this
RTL.

Synthesis and placement
-----------------------

Synthesis gave 90,857 cells (90,956 for the RTL of run 029). Placement took
22 minutes at 8 threads (14:44 to 15:06)::

    Design area 3237883 um^2 46% utilization.
    place_timing_gate: ok: WNS -0.071 ns (limit -0.667 ns), TNS -0.112 ns, 2 failing endpoints

    slack    levels start                                  end
    -0.071   23     u_regs/addr_q[1]$_DFF_PN0_/Q           u_regs/core_ack_rdata[1]$_DFFE_PN0P_/D
    -0.040   32     u_steer/queue_count[1]$_DFF_PN0_/Q     u_steer/head_row[0]$_DFFE_PN0P_/D

Run 027 placed the earlier RTL at +0.623 ns. The loss is within the 5 % that
the placed gate allows, and the global route stage's repair recovers it
(below).

Clock tree and global route
---------------------------

The clock tree stage split 216 clock gates of ``clk`` into 6,535 copies (214 before;
the two more gate the second sum set of the scaling stage). Its
final report shows 55 ns of slew on the test enables of the copies: the
copies' ``SCE`` pins are joined to the net of the original gate, so a few
``scan_en`` buffers carry 1,500 to 1,960 loads until the global route stage's
design repair rebuffers them. Since ``func.sdc`` bounds ``scan_en`` with a
maximum delay instead of a false path, that slew also shows as the stage's
worst setup path (-51.74 ns to ``clk_gate_39_43/SCE``). After the global
route stage the report has no slew, capacitance or fanout violation.

Global route, 12 min 16 s at 8 threads, 0 overflow::

    Total          3074144        797164           25.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7422054 um
    "globalroute__timing__setup__ws": 0.297923
    "globalroute__timing__setup__tns": 0
    "globalroute__timing__hold__ws": 0.150066

Run 027 ended this stage at +0.205 ns setup with 25.77 % of resources.

Scan enable in the shift mode
-----------------------------

``constraints/shift.sdc`` now holds ``scan_mode`` alone by case analysis, so
``scan_en`` is timed at 50 ns against its 20 ns budget. Read in a scratch
OpenROAD session on the flow's corners, with ``constraints/shift.sdc``:

.. list-table::
   :header-rows: 1

   * - Database
     - Clock
     - ``scan_en`` setup (ns)
     - ``scan_en`` hold, ``clk`` (ns)
     - ``scan_en`` hold, ``apb_pclk`` (ns)
   * - ``3_place.odb``, placement parasitics
     - ideal
     - +12.24 (ss, ``ptp_east[63]``)
     - +0.31 (ff)
     - +0.52 (ff)
   * - ``5_1_grt.odb``, global-route parasitics
     - propagated
     - +9.74 (ss, ``ptp_east[54]``)
     - +0.46 (ff)
     - +0.81 (ff)

These are estimates before routing; sign-off's shift mode on the routed
database has not been run.

Trunk stage
-----------

``make route NUM_CORES=6`` started the trunk stage (``flow/trunk_route.tcl``,
the 1,191 trunk-rule nets routed alone on met3 and met4) at 15:29. It was
stopped at 16:39, after 42 optimization iterations, because it was not
converging. Violations by iteration::

    3753 714 552 82 35 23 23 4 4 4 4 4 4 4 8 5 5 4 4 4 4 4 6 5 5 4 4 4
    81 61 25 12 12 8 8 8 8 8 8 8 12 8

The cause was not read from the route's reports before the stop. Record 031
notes that this stage can leave a spacing fault between two trunk nets.

Not run
-------

The clock check with its extraction for each corner (``make check-clock``),
the ECO stage, the final stage, the project's checks of the routed design and
sign-off. The scratch session's script was not committed; it read the
database, ``constraints/shift.sdc`` and ``report_checks -from scan_en``.
