009 Global routing with repair and antenna repair
=================================================

Commit ``3cf5e9e`` plus the record commit, ``make grt`` (8 threads) on the
clock tree of run 008. 27.0 minutes.

Tool lines
----------

::

    [INFO FLW-0612] clock trunk rule on 106 nets
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            753297        219840           29.18%             0 /  0 /  0
    met2            846393        212409           25.10%             0 /  0 /  0
    met3            887119        184842           20.84%             0 /  0 /  0
    met4            593216         51167            8.63%             0 /  0 /  0
    Total          3080025        668258           21.70%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6387957 um
    [INFO RSZ-0094] Found 1930 endpoints with setup violations.
        0* ... WNS -1.185 ...
    final ... WNS  0.051 ...
    [INFO RSZ-0032] Inserted 50 hold buffers.
    [INFO GRT-0012] Found 1641 antenna violations.
    [INFO GRT-0015] Inserted 4663 diodes.
    [INFO GRT-0015] Inserted 1450 diodes.
    [INFO GRT-0015] Inserted 372 diodes.
    [INFO ANT-0002] Found 0 net violations.
    Design area 3326853 um^2 47% utilization.

The layer adjustments of ``flow/route_pre.tcl`` (0.45, 0.35, 0.10, 0.10 on
met1 to met4) left no overflow at the first pass. With global-route
parasitics the repair took setup at the slow corner from -1.185 to
+0.051 ns; after the antenna diodes the final report reads WNS -0.02 ns,
TNS -0.03 ns, ``clk`` setup skew 2.60 ns (latency 3.09 ns at
``u_coef_odd``'s clock pin to 5.37 ns at ``u_regs/coef_wdata[16]``).

Findings
--------

- Antenna repair needed 6,485 diodes in three rounds: the SRAM pins carry
  the grade's gate area, and the nets from the channel to the SRAM pins are
  long. The check with the 30% margin ended at 12 violations; the plain
  check at 0.
- The trunk rule reached 106 clock nets: the nets of the H-tree and
  the tree builder's nets that drive only clock buffers.
- Frame outputs (a separate report on ``5_1_grt.odb`` with the functional
  constraints and global-route parasitics): ``frm_last`` leaves its register
  at 3.79 ns of clock latency and reaches the port at 6.921 ns, against
  13.333 - 6.0 - 0.4 = 6.933 ns counted from the ``clk`` port. Of that, 1.357
  ns is a ``dlygate4sd3_1`` that hold repair inserted against the 0.0 ns
  minimum output delay, which counts from the mean clock arrival (about
  4.7 ns). The sign-off form of the budget reads +4.749 ns.
