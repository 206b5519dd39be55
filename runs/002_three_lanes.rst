002 Three lanes: synthesis and a fault in the scaling stage as Yosys reads it
=============================================================================

Commit ``e39f622``, ``LANES`` = 3, the same synthesis settings as run 001.

Synthesis
---------

91,015 cells. The lanes fell from four to three; the rest is unchanged.

Fault found on the way
----------------------

With three lanes the RTL as Yosys's ``read_slang`` reads it stopped after its
first instant, while Verilator ran it correctly. The scaling stage built its
mask of finished channel sums in a loop of indexed writes::

    sum_write = '0;
    for (int l = 0; l < LANES; l++)
      if (pass_end[4] && pass_index[4] * LANES + l < 8)
        sum_write[pass_index[4] * LANES + l] = 1'b1;

and Yosys kept only the first of the writes, so channels 1 and 2 of each pass
never completed and the assembler waited for ever. The mask is now written
bit by bit, one assignment per channel (``rtl/src_scale.sv``). The bench,
coverage and mutants passed again afterwards.

Weakness: another loop of indexed writes to one variable would be read the
same way. Sign-off's equivalence check of the final netlist against the RTL
is the check that would show such a case; it has not been run yet.
