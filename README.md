# Biebrza-SRC

Biebrza-SRC is the sample-rate converter and sampled-value publisher of an instrument-transformer merging-unit chip. It converts three streams of eight 24-bit channels, each arriving at about 125 kS/s, to a 96 kS/s grid locked to PTP time, and sends the results to the MAC as IEC 61850-9-2 frames. It is one flat block of about 36,000 cells and eight SRAMs on sky130_fd_sc_hd, closed at 75 MHz on a long-life grade of the library.

![Placed layout: eight SRAMs in two rows across the channel, logic in the channel and the gaps](runs/placed.png)

The placed block (run 005): 5,627.6 x 1,273.0 um, SRAMs in dark grey, standard cells in blue.

## Status

The block is not signed off. The RTL, the testbench and the flow through placement are complete; the clock tree, routing and the whole sign-off run are open. Figures below come from commit `5a1e4f9` (RTL) and the runs named; `runs/README.rst` has the table of runs.

| Target | Limit | Measured | Run that gives it |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, ideal clock, with scan flip-flops, clock gates, OCV, the long-life derate and 0.4 ns uncertainty | worst slack at least -0.667 ns (5 % of 13.333 ns) | +0.203 ns, TNS 0 | run 005, `make report-place` |
| Core clock at ss_100C_1v60 after routing | 13.333 ns (75 MHz) | open | `make signoff`, timing |
| Hold at every corner | uncertainty 0.05 ns | open | `make signoff`, timing |
| APB clock | 20.0 ns (50 MHz) | open | `make signoff`, timing |
| Frame outputs from the `clk` port | 2.93 ns clock-to-output, wire and buffer | open | timing after the clock tree |
| Core clock skew | 0.6 ns | open | clock tree stage, skew and insertion script |
| Core clock insertion delay | 4.0 ns | open | clock tree stage, skew and insertion script |
| Clock trunks on met3 and met4 at double width | every trunk segment | open | clock wiring report |
| Transition | 1.0 ns data, 0.5 ns clock | placed: two data pins at 1.01 ns | run 005; `make signoff` for the final figure |
| Static IR drop, 8 mW per SRAM | 3 % per rail | open (hand estimate 0.75 % on met5) | `make signoff`, drop |
| Throughput | at most 192 cycles per instant | 192 | `make signoff-ci`, `workload` run, commit `5a1e4f9` |
| Testbench, twelve runs | all pass, under 40 s | 16 of 16 items, 34.9 s of simulation | `make signoff-ci` on commit `5a1e4f9` |
| Mutants | at least 85 %, control 70 % | 30 of 30 caught (100 %), control 20 of 20 | `make signoff-ci` on commit `5a1e4f9` (record 004) |
| Coverage | 90 % of lines and branches | 99.06 % lines, 98.12 % branches | `make signoff-ci` (in CI), commit `5a1e4f9` RTL |
| Cells | 36,000 planned; locked setting 72,000; sign-off bar 1.5 x 72,000 | 91,565 with `LANES` = 3 | run 005, synthesis |
| Utilization | 45 % at the floorplan | 45.1 % at the floorplan, 46 % placed | run 005, `make check-floorplan` |
| Scan | 9 chains, shift at 20 MHz | 15,330 scan flip-flops in 8 chains of 1,900 or 1,901 (`clk`) and one of 124 (`apb_pclk`); shift simulation passes | run 006, `make scan-sim` |
| DRC and LVS | clean | open | `make signoff`, decks |

The outline comes from 45 % utilization: core 5,607.4 x 1,251.2 um, die 5,627.6 x 1,273.0 um (7.16 mm2), with 2.28 mm2 of SRAMs (8 x 683.1 x 416.54 um). It is fixed at RTL freeze.

Closed: the specification, the review table, the reference model, the RTL with `LANES` = 3 (record 001), the testbench with mutants, the constraints for both modes, the long-life grade, the flow through placement with its checks, and the scan chains. Open: the clock tree, routing, GDS, the whole sign-off run, the hand-off views and RTL freeze. The cell count is 2.5 times the plan's estimate, because the flow maps adders for delay rather than as ripple chains (record 001).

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
| `make signoff` | Rebuilds every stage to GDS and runs `signoff` and the project's own checks (being written) |
| `bash .ci/run` | What CI calls: it installs the packages and runs the test command, `make ci` |

Generated files go to `build/`, which is not committed. Each stage reruns when the content of its inputs changes (`flow/stamp.py`). `bash .ci/run` takes about 45 minutes on 8 threads; `make signoff` takes hours, so it runs outside CI.

The design is signed off only when `signoff run signoff/biebrza_src.toml` ends with `SIGNOFF PASS` and the project's own checks pass. `SIGNOFF OPEN`, `PARTIAL` or `FAIL` means that it is not signed off. Misses that may land are listed in `signoff/pending`.

## Tools

- Verilator 5 and Icarus Verilog
- Yosys with its built-in `read_slang`
- OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts at `$FLOW_HOME`
- Magic, Netgen and KLayout
- Python 3.11
- The sky130A PDK at `$PDK_ROOT`, with sky130_fd_sc_hd and the sky130 SRAM macros
- `signoff`, the installed sign-off command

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
