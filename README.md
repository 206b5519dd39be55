# Biebrza-SRC

Biebrza-SRC is the sample-rate converter and sampled-value publisher of an instrument-transformer merging-unit chip. It converts three streams of eight 24-bit channels, each arriving at about 125 kS/s, to a 96 kS/s grid locked to PTP time, and sends the results to the MAC as IEC 61850-9-2 frames. It is one flat block of about 36,000 cells and eight SRAMs on sky130_fd_sc_hd, closed at 75 MHz on a long-life grade of the library.

![Placed layout: eight SRAMs in two rows across the channel, logic in the channel and the gaps](runs/placed.png)

The placed block (run 008): 5,627.6 x 1,273.0 um, SRAMs in dark grey, standard cells in blue.

## Status

The block is not signed off, and no whole `signoff run` has been made yet. The RTL (frozen at commit `5a1e4f9`), the testbench, the flow through placement with scan chains, the clock tree and global routing are done; detailed routing is nearly done, and GDS and the whole sign-off run are open, and the clock tree misses its insertion, skew and slew targets (rows below, and `signoff/pending`). Figures come from the runs named; `runs/README.rst` has the table of runs and a record of each.

| Target | Limit | Measured | Run that gives it |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, ideal clock, with scan flip-flops, clock gates, OCV, the long-life derate and 0.4 ns uncertainty | worst slack at least -0.667 ns (5 % of 13.333 ns) | +0.309 ns, TNS 0 | run 008, `make report-place` (the same in CI) |
| Core clock at ss_100C_1v60 at global route, propagated clock, global-route parasitics | 13.333 ns (75 MHz) | WNS -0.02 ns, TNS -0.03 ns | run 009 |
| Core clock at ss_100C_1v60 after routing | 13.333 ns (75 MHz) | open | `make signoff`, timing |
| Global routing overflow | none | 0 on every layer, 21.7 % of resources | run 009 |
| Detailed routing | no violations | 0 router violations after 8 iterations; 10 nets over the antenna ratio were being repaired when the figures were written | run 010 |
| Hold at every corner | uncertainty 0.05 ns | open | `make signoff`, timing |
| APB clock | 20.0 ns (50 MHz) | open | `make signoff`, timing |
| Frame outputs from the `clk` port | 2.93 ns clock-to-output, wire and buffer | open | timing after the clock tree |
| Core clock skew | 0.6 ns at every corner | after the clock tree, placement parasitics: 2.16 ns slow, 1.16 ns typical, 0.79 ns fast (missed) | run 008, `flow/check_clock.tcl` |
| Core clock insertion delay | 4.0 ns at every corner | 5.46 ns slow (missed), 3.00 ns typical, 2.07 ns fast | run 008, `flow/check_clock.tcl` |
| Clock trunks on met3 and met4 at double width | every trunk segment | open | clock wiring report |
| Transition | 1.0 ns data, 0.5 ns clock | placed: two data pins at 1.01 ns | run 005; `make signoff` for the final figure |
| Static IR drop, 8 mW per SRAM | 3 % per rail | open (hand estimate 0.75 % on met5) | `make signoff`, drop |
| Throughput | at most 192 cycles per instant | 192 | `make signoff-ci`, `workload` run, commit `5a1e4f9` |
| Testbench, twelve runs | all pass, under 40 s | 16 of 16 items, 34.9 s of simulation | `make signoff-ci` on commit `5a1e4f9` |
| Mutants | at least 85 %, control 70 % | 30 of 30 caught (100 %), control 20 of 20 | `make signoff-ci` on commit `5a1e4f9` (record 004) |
| Coverage | 90 % of lines and branches | 99.06 % lines, 98.12 % branches | `make signoff-ci` (in CI), commit `5a1e4f9` RTL |
| Cells | 36,000 planned; locked setting 72,000; sign-off bar 1.5 x 72,000 | 91,565 with `LANES` = 3 | run 005, synthesis |
| Utilization | 45 % at the floorplan | 45.1 % at the floorplan, 47 % after global routing | runs 008 and 009 |
| Scan | 9 chains, shift at 20 MHz | 15,330 scan flip-flops in 8 chains of 1,900 or 1,901 (`clk`) and one of 124 (`apb_pclk`); shift simulation passes | runs 006 and 008, `make scan-sim` (in CI) |
| DRC and LVS | clean | open | `make signoff`, decks |

The outline comes from 45 % utilization over the cells of the frozen RTL: core 5,607.4 x 1,251.2 um (7.02 mm2), die 5,627.6 x 1,273.0 um (7.16 mm2), with 2.28 mm2 of SRAMs (8 x 683.1 x 416.54 um). It is held as a goal in `signoff/biebrza_src.toml` (specification, Floorplan, RTL freeze).

Closed: the specification, the review table, the reference model, the RTL with `LANES` = 3 (record 001) and its freeze with the outline above, the testbench with coverage and mutants in CI, the constraints for both modes, the long-life grade, the flow through placement with its checks, the scan chains and their shift simulation, and global routing without overflow.

Open:

- Detailed routing reached no router violations but had not finished its antenna rounds (run 010); fill, GDS, `make signoff` and the whole sign-off run in both modes have not run, so DRC, LVS, routed timing, power and drop have no figure yet.
- The clock tree: insertion delay 5.46 ns and skew 2.16 ns at the slow corner against 4.0 and 0.6 ns, and ten nets over the 0.5 ns clock transition (record 008, `signoff/pending`). The cause is the unequal depth of the tree builder's levels below the eight taps.
- The frame outputs meet the 2.93 ns budget at global route by 12 ps; a hold delay cell on the output path takes most of it (record 009).
- The hand-off views (`make handoff`) are not written.
- The cell count is 2.5 times the plan's estimate, because the flow maps adders for delay rather than as ripple chains (record 001).
- CI takes about an hour on 8 threads, against an aim of 20 minutes; global placement of the full block is 17 minutes of it.
- The assertion inside the RTL on the accumulator's range (review row R4) is not written.

## Documents

The specification is in `doc/`, starting from its Specification chapter. The Interface chapter gives the ports, registers, frames and resets, and the Data path chapter defines every value bit for bit. The Design review chapter lists each finding and the run that covers it, and the Integration chapter is written for the chip team.

## Building

| Command | What it does |
|---|---|
| `make` | Builds the block through placement and writes the placed timing report and picture |
| `make bench` | Runs the testbench on the RTL under `signoff` |
| `make place` | Runs the flow through global and detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | The later stages: clock tree, global routing, detailed routing, fill and GDS |
| `make ci` | The checks that CI runs: the model, bench, coverage and mutants, the flow through placement, the placed checks and their bad-input cases, and `signoff run --early` |
| `make signoff` | Rebuilds every stage to GDS and runs `signoff` in full, then the project's own checks of the routed design: clock insertion, skew and slew (`flow/check_clock.tcl`), clock wiring by layer and width (`flow/clock_wiring.tcl`), utilization, the four-state reset simulation, the scan shift simulation of the final netlist, and the grade in every timing run (`flow/check_grade_runs.py`). It has not yet run to the end. |
| `bash .ci/run` | What CI calls: it installs the packages and runs the test command, `make ci` |

Generated files go to `build/`, which is not committed. Each stage reruns when the content of its inputs changes (`flow/stamp.py`). `bash .ci/run` takes about 45 minutes on 8 threads; `make signoff` takes hours, so it runs outside CI.

The design is signed off only when `signoff run signoff/biebrza_src.toml` ends with `SIGNOFF PASS` and the project's own checks pass. `SIGNOFF OPEN`, `PARTIAL` or `FAIL` means that it is not signed off. Misses are listed in `signoff/pending`: rows keyed `biebrza_src:CHECK` are sign-off's, rows without a colon are the project's own checks. `signoff` is a tool the project needs; nothing in the repository wraps or repeats its checks.

## Tools

- Verilator 5 and Icarus Verilog
- Yosys with its built-in `read_slang`
- OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts at `$FLOW_HOME`
- Magic, Netgen and KLayout
- Python 3.11 with pytest
- The sky130A PDK at `$PDK_ROOT`, with sky130_fd_sc_hd and the sky130 SRAM macros
- `signoff`, the installed sign-off command, which the project needs: only its `SIGNOFF PASS` signs the block off

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | Self-checking testbench |
| `model/` | Reference model |
| `constraints/` | SDC for each mode |
| `flow/` | Synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `signoff/` | Sign-off configuration and limits |
| `doc/` | Specification (reStructuredText) |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/`, `tests/fixtures/` | Test inputs written by the project, and files taken from elsewhere |
