# Biebrza-SRC

Biebrza-SRC is the sample-rate converter and sampled-value publisher of an instrument-transformer merging-unit chip. It converts three streams of eight 24-bit channels, each arriving at about 125 kS/s, to a 96 kS/s grid locked to PTP time, and sends the results to the MAC as IEC 61850-9-2 frames. It is one flat block of about 36,000 cells and eight SRAMs on sky130_fd_sc_hd, closed at 75 MHz on a long-life grade of the library.

![Routed layout: eight SRAMs in two rows, met1 to met4 wiring in the channel and the gaps, met5 straps](runs/routed.png)

The routed block (run 011): 5,627.6 x 1,273.0 um, SRAMs in dark grey, met1 blue, met2 red, met3 green, met4 ochre, met5 straps grey.

## Status

The block is not signed off. The first whole `signoff run`, on the routed GDS of commit `937ac18` in both modes at every corner (run 012), ended `SIGNOFF FAIL` with 18 checks passed and 11 failed. Its misses and the project's own checks' misses are in `signoff/pending`, each with its figure. The RTL is frozen at commit `5a1e4f9`. Figures come from the runs named; `runs/README.rst` has the table of runs and a record of each.

| Target | Limit | Measured | Run that gives it |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, ideal clock, with scan flip-flops, clock gates, OCV, the long-life derate and 0.4 ns uncertainty | worst slack at least -0.667 ns (5 % of 13.333 ns) | +0.309 ns, TNS 0 | run 008, `make report-place` (the same in CI) |
| Core clock at ss_100C_1v60 at global route, propagated clock, global-route parasitics | 13.333 ns (75 MHz) | WNS -0.02 ns, TNS -0.03 ns | run 009 |
| Setup after routing, sign-off's extraction | slack at least 0 at every corner and mode | -0.679 ns at ss_100C_1v60 func, 32 of 34,254 endpoints (missed); +3.684 ns typical, +4.947 ns fast; shift mode +0.432 ns | run 012, `signoff run` |
| Hold after routing | slack at least 0, uncertainty 0.05 ns | +0.067 ns at ff_n40C_1v95, +0.145 ns typical, +0.328 ns slow | run 012 |
| Output ports (frame outputs, `irq`, APB read data) | port budgets of the specification | +1.729 ns at ss_100C_1v60 (worst `irq`) | run 012 |
| Global routing overflow | none | 0 on every layer, 21.8 % of resources | runs 009 and 011 |
| Detailed routing | no violations | 0 router violations, 0 antenna violations after three antenna rounds; 4,675,974 um of wire, 784,297 vias; 2 h 27 min at 8 threads | run 011 |
| Core clock skew | 0.6 ns at every corner | 2.066 ns slow, 1.110 ns typical, 0.755 ns fast (missed) | run 012, `flow/check_clock.tcl` |
| Core clock insertion delay | 4.0 ns at every corner | 4.858 ns slow (missed), 2.665 ns typical, 1.843 ns fast | run 012, `flow/check_clock.tcl` |
| Clock transition | 0.5 ns at every pin of the tree (own check); sign-off's clock slew bars | 0.785 ns at ss_100C_1v60 on eight nets (missed); sign-off: 346 ps at tt_025C_1v80 against 150 ps (missed) | run 012 |
| Port registers' clock spread | sign-off's 0.5 ns | 1.466 ns slow, 0.781 ns typical, 0.511 ns fast (missed) | run 012 |
| Clock trunks on met3 and met4 at double width | every trunk segment | the H-tree trunk keeps to it; 71 segments of the tree builder's upper levels and the `apb_pclk` root do not (missed) | run 012, `flow/clock_wiring.tcl` |
| Data transition and load | 1.0 ns; Liberty's capacitance limits | 722 pins over 1.0 ns at ss_100C_1v60, worst 1.516 ns at an SRAM input; one SRAM output drives 110.6 fF against 27.56 fF (missed) | run 012 |
| Static IR drop, 8 mW per SRAM | 3 % per rail | 1.33 % VDD (23.9 mV), 1.28 % VSS (23.1 mV), fed at both ends of each met5 strap | run 012 |
| Power | reported | 141.6 mW, `workload` run at tt_025C_1v80 | run 012 |
| DRC | clean | the KLayout deck passes; the GDS lacked the database's metal fill (fixed since by `flow/gds_tech.py`, deck not run again) | run 012 |
| LVS | clean | netlist matches (9 of 10 items); the same missing fill | run 012 |
| Throughput | at most 192 cycles per instant | 192 | run 012, `bench` |
| Testbench, twelve runs | all pass, under 40 s | 16 of 16 items | `make signoff-ci` with the bench and RTL of commit `3d34561`, and run 012 |
| Gate-level simulation | every run from random starts and all ones | 19 of 24: five runs of the final netlist fail, caused by one clock gate copy without a clock (run 012) | run 012 |
| Mutants | at least 85 %, control 70 % | passed | `make signoff-ci` with the bench and RTL of commit `3d34561`, and run 012 |
| Coverage | 90 % of lines and branches | passed | `make signoff-ci` (in CI) |
| Cells | 36,000 planned; locked setting 72,000; sign-off bar 1.5 x 72,000 | 91,557 synthesized; 108,054 cells and 61,329 taps after routing | run 012 (`size` passed) |
| Utilization | 45 % at the floorplan | 45.07 % at the floorplan, 47.66 % routed (fill and decap not counted) | run 012, `flow/check_utilization.tcl` |
| Outline goals | core at most 7,015,980 um2, die at most 7,163,800 um2 | 7,015,980 and 7,163,760 um2 | run 012, `goals` |
| Scan | 9 chains, shift at 20 MHz | 8 chains of 1,900 or 1,901 (`clk`) and one of 124 (`apb_pclk`); in the final netlist chain 3 failed for the gate copy without a clock, the other 8 passed | run 012, `make scan-sim` |

The outline comes from 45 % utilization over the cells of the frozen RTL: core 5,607.4 x 1,251.2 um (7.02 mm2), die 5,627.6 x 1,273.0 um (7.16 mm2), with 2.28 mm2 of SRAMs (8 x 683.1 x 416.54 um). It is held as a goal in `signoff/biebrza_src.toml` (specification, Floorplan, RTL freeze).

Closed: the specification, the review table, the reference model, the RTL with `LANES` = 3 (record 001) and its freeze with the outline above, the testbench with coverage and mutants in CI, the constraints for both modes, the long-life grade, scan chains and their shift simulation, the H-tree trunk, global and detailed routing without violations, fill and GDS, and a whole sign-off run of the routed GDS.

Open:

- One clock gate copy without a clock (run 012), which failed gate-level simulation, scan chain 3, and five sign-off checks: `flow/htree.tcl` put two copies at one point and the tree builder kept only one. The copies are kept apart since, and the clock tree stage then leaves no clock pin open (record 014), but nothing after the clock tree has run with the change. The final stage's guard `flow/eco_clock_pins.tcl` could not repair the old routed database: the router rerouted the whole block (record 014). The GDS also lacked the metal fill; `flow/gds_tech.py` gives the GDS writer the fill layers, not yet run.
- The clock tree: skew, insertion delay, clock transition, port registers' spread and the trunk rule on the tree builder's upper levels (records 008 and 012). The local trees below the eight taps differ in depth, and the tree builder leaves the clock gate copies' registers 0.3 to 0.6 ns late. The gated-register lateness is also most of the setup miss.
- Data transition, the SRAM read-data load and three unbuffered scan ports (run 012).
- The RTL comparison leaves 410 registers undecided (run 012).
- `make signoff` from a clean checkout (record 013) ran every stage to the GDS in 4 h 15 min, with the same databases as the working build, and every sign-off check but the deck, LVS and routing checks, which were stopped; at the commit since, it has not run.
- The cell count is 2.5 times the plan's estimate, because the flow maps adders for delay rather than as ripple chains (record 001).
- CI takes about an hour on 8 threads, against an aim of 20 minutes; global placement of the full block is 17 minutes of it.
- The accumulator range check (review row R4) cannot see the wrap of the fault that it was asked for; a check of each step is not written.

## Documents

The specification is in `doc/`, starting from its Specification chapter. The Interface chapter gives the ports, registers, frames and resets, and the Data path chapter defines every value bit for bit. The Design review chapter lists each finding and the run that covers it, and the Integration chapter is written for the chip team.

## Building

| Command | What it does |
|---|---|
| `make` | Builds the block through placement and writes the placed timing report and picture |
| `make bench` | Runs the testbench on the RTL under `signoff` |
| `make place` | Runs the flow through global and detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | The later stages: clock tree, global routing, detailed routing, and the final stage: the ECO that connects clock pins the tree left open (`flow/eco_clock_pins.tcl`), fill, final report and GDS |
| `make report-route` | The routed picture and the congestion map of the global route |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF, SDC, pin order and one timing model a corner (`flow/handoff.tcl`; Integration chapter) |
| `make acc-range` | The bench with the accumulator range checker bound in (review row R4) |
| `make ci` | The checks that CI runs: the model, bench, coverage and mutants, the flow through placement, the placed checks and their bad-input cases, the accumulator range check, and `signoff run --early` |
| `make signoff` | Rebuilds every stage to GDS and runs `signoff` in full, then the project's own checks of the routed design: clock insertion, skew and slew (`flow/check_clock.tcl`), clock wiring by layer and width (`flow/clock_wiring.tcl`), utilization, the four-state reset simulation, the scan shift simulation of the final netlist, and the grade in every timing run (`flow/check_grade_runs.py`). From a clean checkout it reached the GDS in 4 h 15 min at 7 threads (record 013); the sign-off run after it took 79 minutes, most of it the KLayout deck (record 012). |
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
