007 Clock tree trials on the placed database of run 005
=======================================================

Each trial ran the clock-tree hook (``flow/htree.tcl``) and the tree builder
on ``3_place.odb`` of run 005 in a scratch session, then read the latencies
with placement parasitics (``report_clock_latency``, slow corner unless
named). The trunk (root, half, quarter and tap buffers, all
``clkbuf_16``) was the same in every trial.

Trunk
-----

From the path report of the first trial, slow corner with the derates::

    0.14    0.14 ^ clk (in)
    0.50    0.65 ^ clk_trunk_root/X (sky130_fd_sc_hd__clkbuf_16)      0.18 pF
    0.72    1.36 ^ clk_trunk_half_0/X (sky130_fd_sc_hd__clkbuf_16)    0.32 pF
    0.78    2.14 ^ clk_trunk_quarter_1/X (sky130_fd_sc_hd__clkbuf_16) 0.26 pF
    0.59    2.73 ^ clk_tap_2/X (sky130_fd_sc_hd__clkbuf_16)           0.14 pF

The trunk takes 2.7 ns to the taps, against 2.26 ns in the specification's
estimate (its Liberty figures with the 1.113 derate). The half segments load
their buffers with 0.32 pF, at the limit that the specification sets.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Below the taps
     - Latency min to max (ns)
     - Finding
   * - A
     - Every sink on its eighth's tap; the tree builder builds each tap's
       tree and a tree below each of the 214 clock gates
     - 1.11 to 7.14
     - Registers behind a gate trail the others by about 3 ns: a tap's
       tree reaches the gate in three levels, the gate takes 0.77 ns, and
       the tree below it has four more levels although the largest gated
       net has 131 registers.
   * - B
     - The tree builder alone, from the ``clk`` port, without the trunk
     - 1.99 to 7.81
     - The tool's own tree shows the same gap between gated and free
       registers; its latency balancing inserted no buffer.
   * - C
     - Clock gates on a second tap buffer in each eighth (a gate tap), the
       tree builder below the gates, clusters of 30 sinks within 100 um
     - 1.10 to 6.55
     - Gates get their clock 1.3 ns earlier; the trees below the gates
       stay four levels deep.
   * - D
     - Gate taps as in C; below each gate one ``clkbuf_16`` and a
       ``clkbuf_8`` for each cluster of at most 24 registers
     - 1.11 to 6.31
     - The registers of a gated bank are spread over up to 1.5 mm, so the
       cluster buffers drive up to 0.42 pF and the gated branch stays about
       2 ns later than the free registers under 3 or 4 tree levels.

Decision
--------

Trial D is kept for the first routed run, with the insertion delay (about
6.3 ns against 4.0) and the skew (about 5 ns against 0.6) as open misses.
The cause that remains is placement: the registers behind one clock gate
are scattered, because placement does not know which gate clocks them. The
next step is to keep each gated bank together at placement (a region or
padding by gate), or to clone gates by cluster so that each copy sits by
its registers. The minimum of about 1.1 ns is the SRAMs' clock pins, which
the tree builder puts on short branches of their own.
