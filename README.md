# Biebrza-SRC

Biebrza-SRC is the sample-rate converter and sampled-value publisher of an instrument-transformer merging-unit chip. It converts three streams of eight 24-bit channels, each arriving at about 125 kS/s, to a 96 kS/s grid locked to PTP time, and sends the results to the MAC as IEC 61850-9-2 frames. It is one flat block of 91,557 synthesized cells (36,000 were planned) and eight SRAMs on sky130_fd_sc_hd, designed for 75 MHz on a long-life grade of the library.

![Routed layout: eight SRAMs in two rows, met1 to met4 wiring in the channel and the gaps, met5 straps](runs/routed.png)

The routed block of run 023 (commit `36956cb`, after its ECO stage; at `HEAD` the changed ECO stage does not yet run to its end, record 024): 5,346.6 x 1,338.2 um, SRAMs in dark grey, met1 blue, met2 red, met3 green, met4 ochre, met5 straps grey. Its placement is `runs/placed.png` and the congestion map of its global route `runs/congestion.png`. Run 023 has not been signed off in full.

## Status

The block is not signed off. The last whole sign-off is run 016 (`make signoff` from a clean checkout of commit `2aa9c31`), which ended `SIGNOFF FAIL` with its misses in `signoff/pending`. Since then `HEAD` has changed the floorplan, the placement of the cells on SRAM pins, the whole core clock distribution and the power grid in the channel, and registered one RTL signal (records 019 to 023). Run 023 took `HEAD`'s placement and routing through detailed routing, its ECO stage and the final stage, and `signoff run` judged its timing groups and structure only (record 023); run 024 found that the ECO stage's routes opened 174 trunk-rule nets, and changed the stage, which at `HEAD` does not yet run to its end (record 024); the checks that were not run on it (function, equivalence, layout decks, power and IR) still give run 016's figures below, with the old outline and clock tree. The RTL was frozen at commit `5a1e4f9`; one change has been made since, at `7c9835b`, with run 022's placed worst path as its reason (specification, RTL freeze). Figures come from the runs named; `runs/README.rst` has the table of runs and a record of each.

| Target | Limit | Measured | Run that gives it |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, ideal clock, with scan flip-flops, clock gates, OCV, the long-life derate and 0.4 ns uncertainty | worst slack at least -0.667 ns (5 % of 13.333 ns) | +0.864 ns, TNS 0 (-1.167 ns in run 022 before the RTL change of `7c9835b`) | run 023, `make report-place` (the same in CI) |
| Core clock at ss_100C_1v60 at global route, propagated clock, global-route parasitics | 13.333 ns (75 MHz) | no negative slack; repair ended at +0.016 ns with its 0.3 ns margin (run 023, the stage-budget clock distribution), +0.060 ns in run 016 | runs 016 and 023 |
| Setup after routing, sign-off's extraction | slack at least 0 at every corner and mode | +0.108 ns at ss_100C_1v60 func, +4.513 ns typical, +5.417 ns fast; shift mode +1.309 ns (run 023, after its ECO stage; sign-off's timing groups only, with 174 nets of partial parasitics); -0.347 ns in run 016 | run 023, `signoff run --only` the timing groups; `runs/023_worst_paths.txt` |
| Hold after routing | slack at least 0, uncertainty 0.05 ns | +0.020 ns at ff_n40C_1v95, +0.077 ns typical, +0.202 ns slow (run 023, as above); +0.067 ns fast in run 016 | runs 016 and 023 |
| Output ports (frame outputs, `irq`, APB read data) | port budgets of the specification | +1.729 ns at ss_100C_1v60 (worst `irq`) | run 012 |
| Global routing overflow | none | 0 on every layer, 22.31 % of resources, after the router took the trunk rule off one half net (run 023); 0 and 21.66 % in run 016 | runs 016 and 023 |
| Detailed routing | no violations | 0 router and 0 antenna violations after three routes in 1 h 46 min at 12 threads, 4,743,727 um of wire, 825,978 vias; the ECO stage's four routes left 0 of either (run 023) | run 023 |
| Core clock skew | 0.6 ns at every corner | 1.427 ns slow and 0.809 ns typical (missed), 0.575 ns fast after routing (run 023, `flow/check_clock.tcl`), against 0.354 ns at the slow corner at the clock tree stage with placement parasitics; 2.081 ns slow in run 016 | runs 016 and 023, `flow/check_clock.tcl`, `flow/clock_stages.tcl` |
| Core clock insertion delay | 4.0 ns at every corner, with 0.3 ns to spare before routing (review row C2) | after routing 3.385 ns slow, 1.856 ns typical, 1.290 ns fast (run 023, `flow/check_clock.tcl`); at the clock tree stage 3.921 ns at the slow corner with placement parasitics (run 023), so the 0.3 ns to spare is not reached in ten attempts (records 019 to 023); 4.886 ns slow in run 016 | runs 016 and 023 |
| Clock transition | 0.5 ns at every pin of the tree (own check); sign-off's clock slew bars | 0.398 ns at most at ss_100C_1v60 over 32,521 clock pins; sign-off: 123.7 ps at register clock pins at tt_025C_1v80 against 150 ps (run 023); 0.618 ns and 341 ps in run 016 (missed) | runs 016 and 023 |
| Port registers' clock spread | sign-off's 0.5 ns | 0.902 ns slow, 0.527 ns typical (missed), 0.342 ns fast (run 023); 1.463 ns slow in run 016 | runs 016 and 023 |
| Clock trunks on met3 and met4 at double width | every trunk segment, pin access aside (the via stack and a stub of three tracks) | 4,946 segments off (missed), 26,028 um on met1 and met2 on 609 nets, 1,930 of them near a pin but longer than a stub (run 023); 1,382 in run 016 | runs 016 and 023, `flow/clock_wiring.tcl` |
| Data transition and load | 1.0 ns; Liberty's capacitance limits | after the ECO stage 69 pins over 1.0 ns at ss_100C_1v60 (worst 2.858 ns, at an antenna diode), 26 typical, 15 fast, and 5 outputs over their load limit (worst 156.3 fF against 81.5 fF), all missed; no SRAM pin over a limit; 209 pins before the ECO stage (run 023); 367 in run 016 | runs 016 and 023 |
| Static IR drop, 8 mW per SRAM | 3 % per rail | 1.33 % VDD (23.9 mV), 1.28 % VSS (23.1 mV), fed at both ends of each met5 strap, estimates with 8 mW per SRAM (run 012); none in run 016, whose workload failed on the final netlist | runs 012 and 016 |
| Power | reported | 141.6 mW, `workload` run at tt_025C_1v80, an estimate with 8 mW per SRAM (run 012); none in run 016, as above | runs 012 and 016 |
| DRC | clean | the KLayout deck passes and the GDS holds the database's shapes, fill included; the check's only miss is run 012's stale pending row (removed since) | run 016 |
| LVS | clean | the extracted GDS matches the database, fill included; the check's only miss is the pending row of run 012's missing fill, which nothing fails under any more (removed since) | run 016 |
| Throughput | at most 192 cycles per instant | 192 | run 016, `bench` |
| Testbench, twelve runs | all pass, under 40 s | 16 of 16 items | `make signoff-ci` with the bench and RTL of commit `3d34561`, and run 016 |
| Gate-level simulation | every run from random starts and all ones | 17 of 24: seven runs of the final netlist fail, caused by the twice-driven `scan_out[2]` (fixed at `5b3714f`) | run 016 |
| Mutants | at least 85 %, control 70 % | passed | `make signoff-ci` with the bench and RTL of commit `3d34561`, and run 016 |
| Coverage | 90 % of lines and branches | passed | `make signoff-ci` (in CI) |
| Cells | 36,000 planned; locked setting 72,000; sign-off bar 1.5 x 72,000 | 91,557 synthesized; 108,129 cells and 61,329 taps after routing (run 016); 108,300 after the balanced clock tree stage (run 015) | runs 015 and 016 (`size` passed) |
| Utilization | 45 % at the floorplan | 45.07 % at the floorplan, 47.70 % routed (fill and decap not counted) | run 016, `flow/check_utilization.tcl` |
| Outline goals | core at most 7,015,980 um2, die at most 7,163,800 um2, 4:1 | run 016: 7,015,980 and 7,163,760 um2, aspect 4.42 (`goals` passed); `HEAD`: 7,015,653 and 7,158,694 um2, aspect 3.997 | run 016 `goals`; run 019, `flow/check_floorplan.tcl` |
| Scan | 9 chains, shift at 20 MHz | 8 chains of 1,900 or 1,901 (`clk`) and one of 124 (`apb_pclk`); the final netlist of run 016 does not compile in the simulation (`scan_out[2]` driven twice); at `5b3714f` the clock tree stage's netlist passes all 9 chains | run 016, `make scan-sim` |
| Hand-off views | GDS, LEF, derated Liberty for each corner, netlist, SPEF, SDC, pin order; each model within 10 ps of the block's own timing on the checked arcs | all views built from run 016's database; 48 arcs at three corners within 2.6 ps; 300 LEF pins equal to the RTL's ports, on their edges; 5,627.64 x 1,272.96 um in LEF and models; met5 free of obstructions | run 017, `make handoff-check` |

The outline comes from 45 % utilization over the cells of the frozen RTL, with 2.28 mm2 of SRAMs (8 x 683.1 x 416.54 um), shaped so that the die is 4:1: core 5,329.1 x 1,316.5 um (7.02 mm2), die 5,349.3 x 1,338.2 um (7.16 mm2). The locked limits hold the die area as a goal, and `signoff/biebrza_src.toml` the core area (specification, Floorplan, RTL freeze).

Closed: the specification, the review table, the reference model, the RTL with `LANES` = 3 (record 001) and its freeze with the outline above, the testbench with coverage and mutants in CI, the constraints for both modes, the long-life grade, scan chains and their shift simulation, the H-tree trunk, global and detailed routing without violations, fill and GDS, a whole sign-off run of the routed GDS, and `make signoff` from a clean checkout to its end (run 016).

Open:

- Run 016's final netlist drove `scan_out[2]` twice: `flow/port_buffers.tcl` moved the port to its buffer's net while the old net kept the port's name. That caused sign-off's loop, fighting drivers, equivalence and RTL comparison misses, seven gate-level runs, the failed workload (so no power or IR figure), and the scan simulation that did not compile. Fixed at `5b3714f`: the clock tree stage's netlist then passes all 9 scan chains, but nothing after the clock tree has run with it.
- The clock tree. Run 016, with the tree of run 012, misses skew, insertion delay, clock transition, the port registers' spread and the trunk rule. `HEAD` builds the whole core clock from a stage budget (specification, Clock tree): six cells to every register, with the taps spread along the channel, quarter buffers shared by load and pads at local buffers before leaves (record 020). At the clock tree stage of run 023 it gives 3.921 ns of insertion and 0.354 ns of skew at the slow corner, against 5.37 ns for the tree of record 015, and 3.880 to 4.053 ns on the placements of runs 020 to 022. The 0.3 ns to spare that review row C2 asks for before routing is not reached (0.079 ns). In run 023's global route the router took the trunk rule off one half net, `clk_trunk_half_4_out`, to end without overflow. After routing, insertion delay and clock transition are inside their limits at every corner, but the skew is 1.427 ns at the slow corner and the port registers' spread 0.902 ns: the taps' arrivals, balanced on estimated wires, spread once routed. 4,946 trunk segments lie on met1 and met2, since the trunk rule does not bar those layers (record 023).
- Global routing. At 0.8 um above a grid line the south SRAM row's pins overflowed (record 020), since the router takes every vertical track of a routing cell that a macro enters as blocked; on a grid line they routed, and 17 overflows were left in the channel at the coefficient SRAMs' east edge, beside a strap's via stacks (run 022), whose placement missed the placed limit on the path from the input queue counts. `HEAD` registers that path's start in the RTL, puts the south row on the grid line and takes the via stacks off the straps within 10 um of SRAM edges in the channel (record 023): placed +0.864 ns, and the global route ends without overflow after 41 iterations, with 2 overflowing cells left in that column after 30 and the trunk rule off one half net.
- Data transition and load. Run 023's routed database had 209 pins over 1.0 ns at the slow corner before its ECO stage (367 in run 016), none on SRAM nets. The ECO stage's repair brought setup from -0.195 to +0.108 ns and the pins over to 69, but its `clkbuf_1` wire buffers on long APB and register-file nets, and the diodes that its three antenna rounds added after the repair, raised the worst transition to 2.858 ns and left 15 pins over at the fast corner and 5 outputs over their load limit (record 023). The stage now bars buffers of drive 1 and 2, and its repair then took `clkbuf_4` and `buf_6` for those wires, but it has not yet run to its end (record 024); a repair after the last antenna round is still to come (review row C4).
- Setup and hold after routing are met at every corner and mode in run 023 (+0.108 ns setup at the slow corner, +0.020 ns hold at the fast corner), by sign-off's timing groups; the register read path of run 016's setup miss has +2.696 ns at global route (review row C5), so it is not pipelined. These figures rest on the parasitics of 174 nets that sign-off reads as partial: `apb_pclk`'s root and clock local nets with the trunk rule, which sign-off's routing check finds open in the layout, with 437 met3 and met4 pieces under the minimum area on them, though the router counted no violation (record 023). They must be routed closed before the timing figures count.
- The ECO stage (record 024). Run 023's `5_route.odb` has no trunk-rule net with a one-point path; the ECO stage's routes, started on that routed database, wrote the trunk-rule nets that they ripped up with one-point paths (188 nets after its first route, 176 in the final database), and so opened them. `flow/eco_hold.tcl` now holds every trunk-rule net as fixed shapes of its own wiring while the stage routes, and puts the unchanged wiring back after: the stage's first route then leaves no such net, but ends with 2 met1 spacing violations against held nets. The route after it, with the trunk-rule nets free, stops at once: the router refuses the guides of 264 trunk-rule nets (DRT-0218), because the hold took their pins' access points away (a trial with `pin_access` mends it). So `make eco` stops at its second route at `HEAD`, and `make` cannot build the final database until this is solved; run 023's final database is the last one. Three trials on the first route's database in sessions of their own, with the trunk-rule nets free or held, each began with some 1,540 to 1,640 violations from a database with 2, which the stage's own second routes did not have; so the next step stays within the stage's session: keep the trunk-rule nets held in every route, route anew both nets of any violation that a held route leaves, and give the held pins access points back with `pin_access` after each held route.
- The 4:1 outline and the SRAM pin cells (record 019) are routed in run 023: the longest net on an SRAM pin fell from 1,184 to 220 um at placement, and after routing no SRAM pin is over the transition or load limits.
- Release 1.0 has not been made. The release run (`make signoff` from a clean checkout of the release commit, then `signoff run --release` on the same build) needs a `HEAD` that signs off; run 023 is routed but misses the clock skew, port clock spread, trunk wiring, data transition and parasitics checks, and its function, equivalence, layout, power and IR checks were not run. The hand-off views of run 017 come from run 016's database.
- The cell count is 2.5 times the plan's estimate, because the flow maps adders for delay rather than as ripple chains (record 001).
- CI takes 40 to 50 minutes against an aim of 20 minutes, although its parts now run side by side. The flow through placement alone is its critical path: `.ci/run` on a clean clone of commit `de250f0` passed in 40 min 22 s, 33.9 minutes of it the flow through placement; in the run of commit `83da698`, on a machine shared with other work, the flow took 44.8 minutes, and on a clean clone of `3f00a89`, beside a 12-thread flow run, `.ci/run` passed in 44 min 18 s (the flow 37.5 minutes).
- The accumulator step check (review row R4) passes every bench run, but no run drives the net step near its clamp of 0.5 or 2.5 samples, or restarts a stream while its loop update is in flight.

## Documents

The specification is in `doc/`, starting from its Specification chapter. The Interface chapter gives the ports, registers, frames and resets, and the Data path chapter defines every value bit for bit. The Design review chapter lists each finding and the run that covers it, and the Integration chapter is written for the chip team.

## Building

| Command | What it does |
|---|---|
| `make` | Builds the block through placement and writes the placed timing report and picture |
| `make bench` | Runs the testbench on the RTL under `signoff` |
| `make place` | Runs the flow through global and detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | The later stages: clock tree, global routing, detailed routing, and the final stage: the ECO that connects clock pins the tree left open (`flow/eco_clock_pins.tcl`), fill, final report and GDS |
| `make eco` | The ECO between detailed routing and the final stage: transition, capacitance and setup repair on `5_route.odb` with parasitics extracted at each corner, legalization of the new and resized cells only, and an incremental route of the changed nets, with the trunk-rule nets held as fixed shapes so that the router does not rewrite them; writes `5_4_eco.odb`, which `make final` takes (`flow/eco_route.tcl`, `flow/eco_hold.tcl`, records 018 and 024) |
| `make report-route` | The routed picture and the congestion map of the global route |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SDC, pin order, and the SPEF and derated timing model of each corner (`flow/handoff.tcl`; Integration chapter). `HANDOFF_ODB` names the routed database, by default the flow's `6_final.odb` |
| `make handoff-check` | Checks the views: each model's arcs against the block's own timing at its corner, the LEF's pins against the RTL and the pin plan, its obstructions, and the pin count and size of LEF and models read into OpenROAD (`flow/handoff_check.tcl`); `make handoff-check-bad` runs it on a model without the grade, which must fail |
| `make acc-range` | The bench with the accumulator range checker bound in (review row R4) |
| `make acc-step` | The bench with the accumulator step checker bound in: every update is the step or the reload of the Data path chapter (review row R4) |
| `make ci` | The checks that CI runs: the model, bench, coverage and mutants, the flow through placement, the placed checks and their bad-input cases, the accumulator range and step checks, and `signoff run --early`. Independent parts run side by side within 15 threads, and each part's log and time go to `build/ci/` |
| `make signoff` | Rebuilds every stage to GDS and runs `signoff` in full, then the project's own checks of the routed design: clock insertion, skew and slew (`flow/check_clock.tcl`), clock wiring by layer and width (`flow/clock_wiring.tcl`), utilization, the four-state reset simulation, the scan shift simulation of the final netlist, and the grade in every timing run (`flow/check_grade_runs.py`). From a clean checkout at 12 threads it reached the GDS in 3 h 45 min and ended after 5 h 19 min, 82 minutes of it `signoff run` (record 016); most of the sign-off run is the KLayout deck. |
| `bash .ci/run` | What CI calls: it installs the packages and runs the test command, `make ci` |

Generated files go to `build/`, which is not committed. Each stage reruns when the content of its inputs changes (`flow/stamp.py`). `make ci NUM_CORES=8` took 50 min 22 s from a fresh clone of commit `83da698`; `make signoff` takes hours, so it runs outside CI.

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
