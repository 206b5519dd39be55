028 The placement at density 0.30 routed
=========================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clean clone of commit
``0a8440f`` at ``/var/cache/biebrza_r028``, whose ``build/`` held run 027's
results through global route. Run 027 built them from the same inputs as
``0a8440f`` (its target density 0.30 given on the command line, the value
that ``flow/config.mk`` carries from ``b8555cd``; the other flow files are
the same), so the stage stamps were written for ``0a8440f``'s files and the
stages from synthesis to global route were not run again. Detailed routing,
the ECO stage, the final stage, the project's checks and the sign-off ran in
this run. The stages before detailed routing ran from a clean clone in CI
(placement, ``.ci/run`` on ``3746b25``) and in run 027 (clock tree and
global route).

Record 027 judged this placement through global route: no overflow after
10 extra iterations, the trunk rule kept on every net, the worst trunk net at
1.40 times its pins' half-perimeter, setup +0.205 ns at the end of the
global-route repair. Two conditions for starting detailed routing were not
met there: setup at least 0.3 ns at global route, and the clock at its
targets with 0.3 ns to spare (3.954 ns of insertion at the clock tree
stage). The run was started anyway, since the global-route estimate could
not show the routed clock, which was the open question of record 027.

Detailed routing
----------------

The route stage (``do-5_2_route``) took 1 h 15 min at 12 threads (1 h 46 min
in run 023). The first route started at 51,862 violations (59,791 in run
023) and ended at 0 after 5 optimization passes; the antenna rounds found 91
and then 2 violations and routed them to 0. Wire: 5,439,379 um, against
4,742,226 um in run 023, as the cells are spread over more of the strip.

Routed clock before the ECO stage
---------------------------------

``flow/check_clock.tcl`` on ``5_route.odb`` with the ECO stage's
extraction of it (OpenRCX with the kit's rules, ``build/eco/before/``), func
mode, slow and typical corners, in a scratch folder::

    check_clock: ok: ss_100C_1v60 func: insertion delay 3.675 ns at u_regs/g_stream[1].appid_word[6]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: ok: ss_100C_1v60 func: skew 0.599 ns, latency 3.077 ns at u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK to 3.675 ns at u_regs/g_stream[1].appid_word[6]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: ss_100C_1v60 func: slew at most 0.477 ns at clk_tap_8/A over 34182 pins on 9342 clock nets, limit 0.5 ns
    check_clock: ok: tt_025C_1v80 func: insertion delay 1.942 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK over 15207 register and 8 SRAM clock pins, limit 4.0 ns
    check_clock: ok: tt_025C_1v80 func: skew 0.285 ns, latency 1.657 ns at u_input/g_stream[0].delay_data[0][7]$_DFF_P_/CLK to 1.942 ns at u_regs/irq_status[9]$_DFF_PN0_/CLK, limit 0.6 ns
    check_clock: ok: tt_025C_1v80 func: slew at most 0.306 ns at clk_tap_8/A over 34182 pins on 9342 clock nets, limit 0.5 ns

Routed at density 0.50 (run 025, kit's extraction of the ECO stage's
route), the same checks gave 4.632 ns of insertion and 1.418 ns of skew at
the slow corner, and two trunk nets over the clock transition limit. With
the channel no longer packed, the routed taps keep the balance of the clock
tree stage: this is the cause that record 027 named. The skew at the slow
corner is 1 ps inside its limit.

``flow/clock_wiring.tcl`` on the same database still finds 2,899 trunk
segments off met3 and met4 at double width (11,302 um on 676 nets, 1,725 on
met2 and 1,174 on met1), most of them on the local clock nets that the check
counts as trunk by their loads; 3,221 in run 026.

The ECO stage's extraction of ``5_route.odb`` (``FLW-0701``, ``FLW-0703``)
has one data pin over 1.0 ns at the slow corner (``u_steer/s4_raw[24]$_DFF_P_/D``,
1.073 ns), none at the typical and fast corners, and setup +0.171 ns at the
slow corner.
