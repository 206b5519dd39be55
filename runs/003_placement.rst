003 First placement, three lanes
================================

Commit ``e39f622``, ``make place report-place``: floorplan sized for 45 %
utilization, SRAMs placed by ``flow/macros.tcl``, scan flip-flops, taps, the
power grid, timing-driven global placement without the routability loop, and
detailed placement. The clock was ideal.

Result
------

Worst setup slack at ss_100C_1v60 with placement parasitics, the derates and
0.4 ns of uncertainty: +0.255 ns, TNS 0. The worst path ran from the input
stage's queue count (``u_input``) to the head sample count in steering
(``u_steer``), 30 cell levels. A few nets in ``u_scale`` had transitions of
about 1.01 ns, above the 1.0 ns limit. Design area 3.217 mm2 over a 7.01 mm2
core, 46 % utilization. Global placement took about 19 minutes and used about
two threads on average.

The logs of this run were not kept; run 004 repeats it on the next commit.

Decision
--------

Placed timing is within 5 % of the period (at least -0.667 ns), so no path
was cut in the RTL.
