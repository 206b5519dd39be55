001 First synthesis and the lane count
======================================

Commit ``c749f3d``, RTL with ``LANES`` = 4, ``make synth`` (ORFS synthesis
with ``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_ARGS`` = -noabc, ``ABC_AREA`` = 1,
empty adder map), and for comparison a plain Yosys ``synth`` with its own ABC
pass on the same sources.

Result
------

The flow's mapping gave 96,265 cells with 15,277 flip-flops, 3.00 mm2 with the
eight SRAMs (about 0.72 mm2 of standard cells). The plain Yosys mapping with
ABC gave 54,178 cells. Cells by module in the flow's netlist, from
``flow/module_cells.py``:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``src_steer``
     - 30,632
   * - ``src_input``
     - 14,505
   * - ``src_regs``
     - 9,876
   * - ``src_assemble``
     - 7,435
   * - ``src_scale``
     - 5,571
   * - ``src_lane``, each of four
     - 5,142
   * - ``src_coef``
     - 3,172
   * - ``src_engine``
     - 1,710
   * - ``src_frame_tx``
     - 1,550

The logs of this run were not kept; the figures above are those copied from
its reports when it ran.

Decision
--------

The locked limits set ``cells`` = 72,000, twice the plan's estimate of 36,000,
and sign-off accepts up to 1.5 times that in the synthesized netlist. The
flow's mapping, which maps adders for delay and not as ripple chains, gives
about 1.8 times the cells of the ABC mapping. A lane is 5,142 cells, so three
lanes come about 5,100 cells nearer 36,000 than four. Three lanes take
ceil(8 / 3) x 64 = 192 cycles per instant, which meets the throughput goal of
at most 192 (the testbench's ``workload`` run printed ``FIGURE
instant_cycles 192`` with three lanes and 127 with four). ``LANES`` was set
to 3 (commit ``e39f622``).

Run 002 synthesized the three-lane RTL: 91,015 cells.
