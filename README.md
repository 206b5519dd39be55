# Biebrza-SRC

Biebrza-SRC is the sample-rate converter and sampled-value publisher of an instrument-transformer merging-unit chip. It converts three streams of eight 24-bit channels, each arriving at about 125 kS/s, to a 96 kS/s grid locked to PTP time, and sends the results to the MAC as IEC 61850-9-2 frames. It is one flat block of 90,956 synthesized cells (36,000 were planned) and eight SRAMs on sky130_fd_sc_hd, designed for 75 MHz on a long-life grade of the library.

![Routed layout: eight SRAMs in two rows, met1 to met4 wiring in the channel and the gaps, met5 straps](runs/routed.png)

The routed block of run 026 (run 023's detailed route through the ECO stage of commit `8271e4d`, record 026): 5,346.6 x 1,338.2 um, SRAMs in dark grey, met1 blue, met2 red, met3 green, met4 ochre, met5 straps grey. `runs/congestion.png` is now the congestion map of run 027's global route at target density 0.30 (0 overflow, 538 tiles at 90 % or more), which `HEAD` routes next; run 023's map, at 0.50, is in the history of that file. `runs/placed.png` is the placement of `HEAD`'s flow at target density 0.30 (run 027, record 027), which is not yet routed. Run 026 was signed off in full and ended `SIGNOFF FAIL` on one stale pending row (below).

## Status

The block is not signed off. The last whole sign-off is run 026 (`make signoff` on commit `8271e4d`, with run 023's placement, clock tree and routes, which that commit did not change; record 026). It ended `SIGNOFF FAIL` only on the pending row for hold, under which nothing failed any more: hold is met at every corner of both modes (+0.110 ns at the fast corner) and setup too (+0.138 ns at the slow corner). That row is removed since; the misses left, all listed in `signoff/pending`, are on the clock: 6 data-transition pins on the detoured trunk net `clk_trunk_quarter_18_out` and the port registers' clock spread in sign-off, and the project's checks of clock insertion delay, skew, clock transition and trunk wiring on met1 and met2. After run 026, `HEAD` places at a target density of 0.30 instead of 0.50 (record 027): judged through global route, it removes the trunk's detour; it has not been routed, so `HEAD`'s placement, clock tree and routes differ from run 026's, and no figure of a routed `HEAD` exists yet. Run 026 is not a run from a clean checkout: its placement, clock tree and routes were built by commit `36956cb` (run 023). The RTL was frozen at commit `5a1e4f9`; one change has been made since, at `7c9835b`, with run 022's placed worst path as its reason (specification, RTL freeze). Figures come from the runs named; `runs/README.rst` has the table of runs and a record of each.

| Target | Limit | Measured | Run that gives it |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, ideal clock, with scan flip-flops, clock gates, OCV, the long-life derate and 0.4 ns uncertainty | worst slack at least -0.667 ns (5 % of 13.333 ns) | +0.623 ns, TNS 0, at target density 0.30 (run 027); +0.864 ns at 0.50 (run 023); -1.167 ns in run 022 before the RTL change of `7c9835b` | runs 023 and 027, `make report-place` (the same in CI) |
| Core clock at ss_100C_1v60 at global route, propagated clock, global-route parasitics | 13.333 ns (75 MHz) | no negative slack; repair with its 0.3 ns margin ended at +0.205 ns at density 0.30 (run 027), +0.016 ns at 0.50 (run 023, the stage-budget clock distribution), +0.060 ns in run 016 | runs 016, 023 and 027 |
| Setup after routing, sign-off's extraction | slack at least 0 at every corner and mode | +0.138 ns at ss_100C_1v60 func, +4.120 ns typical, +5.232 ns fast; shift mode +1.726 ns slow (run 026); -0.347 ns in run 016 | run 026, `make signoff`; `runs/026_worst_paths.txt` |
| Hold after routing | slack at least 0, uncertainty 0.05 ns | met at every corner of both modes: +0.372 ns slow, +0.209 ns typical, +0.110 ns fast, after the ECO stage's hold repair (run 026); -0.166 ns slow in run 025, which repaired no hold after routing; +0.067 ns fast in run 016 | runs 016, 025 and 026 |
| Output ports (frame outputs, `irq`, APB read data) | port budgets of the specification | +1.729 ns at ss_100C_1v60 (worst `irq`) | run 012 |
| Global routing overflow | none | 0 on every layer after 10 extra iterations, 25.77 % of resources, trunk rule kept on every net, at density 0.30 (run 027); 0 and 22.31 % after 41 iterations and with the trunk rule taken off one half net at 0.50 (run 023); 0 and 21.66 % in run 016 | runs 016, 023 and 027 |
| Detailed routing | no violations | 0 router and 0 antenna violations: the route stage's three routes in 1 h 46 min at 12 threads (run 023), and the ECO stage's route of the whole block anew with two more routes in the same session, 4,735,736 um of wire, in 118.8 minutes with its repairs (run 026); sign-off's routing check: 0 of 107,318 signal nets open, 0 rule violations (run 026; 174 open nets in run 023) | runs 023 and 026 |
| Core clock skew | 0.6 ns at every corner | 1.268 ns slow and 0.728 ns typical (missed), 0.518 ns fast, on the final database with the flow's extraction (run 026); 1.418 ns slow with the kit's extraction of the ECO stage's second route (run 025); taps 94 to 98 arrive 0.22 to 0.48 ns after any other behind two trunk nets that the global router detoured, and the other taps spread 0.951 ns against the 0.354 ns balanced at the clock tree stage (record 025); 2.081 ns slow in run 016 | runs 016, 025 and 026, `flow/check_clock.tcl`, `flow/clock_stages.tcl` |
| Core clock insertion delay | 4.0 ns at every corner, with 0.3 ns to spare before routing (review row C2) | after routing 4.312 ns slow (missed), 2.411 ns typical, 1.683 ns fast on the final database with the flow's extraction (run 026); 4.632 ns slow with the kit's extraction (run 025); at the clock tree stage 3.921 ns at the slow corner with placement parasitics (run 023), so the 0.3 ns to spare is not reached in ten attempts (records 019 to 023); record 023's 3.385 ns was read with 174 clock nets open; 4.886 ns slow in run 016; 3.954 ns at the clock tree stage at density 0.30 (run 027) | runs 016, 023, 025, 026 and 027 |
| Clock transition | 0.5 ns at every pin of the tree (own check); sign-off's clock slew bars | own check missed: 0.917 ns slow at `clk_tap_97/A` on `clk_trunk_quarter_18_out`, over the limit at every corner, and 0.598 ns slow on `clk_trunk_half_4_out` (final database, flow's extraction, run 026; eight trunk nets over at the slow corner with the kit's extraction in run 025); sign-off: 125.6 ps at register clock pins at tt_025C_1v80 against 150 ps (run 026); 0.618 ns and 341 ps in run 016 (missed) | runs 016, 025 and 026 |
| Port registers' clock spread | sign-off's 0.5 ns | 0.878 ns slow, 0.508 ns typical (missed), 0.327 ns fast, worst `u_coef_even/rdata[15]` (run 026); 1.463 ns slow in run 016 | runs 016 and 026 |
| Clock trunks on met3 and met4 at double width | every trunk segment, pin access aside (the via stack and a stub of three tracks) | 3,221 segments off (missed), 11,957 um on met1 and met2 on 607 nets (run 026, as in run 025, where 1,699 of them were near a pin but longer than a stub); 4,946 in run 023, whose ECO stage had rerouted the trunk nets; 1,382 in run 016 | runs 016, 023, 025 and 026, `flow/clock_wiring.tcl` |
| Data transition and load | 1.0 ns; Liberty's capacitance limits | 6 pins over 1.0 ns at ss_100C_1v60 (missed), all on the detoured trunk net `clk_trunk_quarter_18_out`, worst `clk_tap_97/A` 1.097 ns; no data net over; none typical or fast; no output over its load limit; no SRAM pin over a limit (run 026); 9 pins in run 025, 69 in run 023, 367 in run 016 | runs 016, 023, 025 and 026 |
| Static IR drop, 8 mW per SRAM | 3 % per rail | 1.40 % VDD (25.2 mV), 1.23 % VSS (22.2 mV), fed at both ends of each met5 strap, estimates with 8 mW per SRAM (run 026); 1.33 % and 1.28 % in run 012 | runs 012 and 026 |
| Power | reported | 164.2 mW, `workload` run at tt_025C_1v80: 80.8 mW SRAMs (an estimate with 8 mW per SRAM), 55.9 mW clock (run 025; 164.2 mW in all in run 026); 141.6 mW in run 012 | runs 012, 025 and 026 |
| DRC | clean | the KLayout deck (236 rules) passes and the GDS holds the database's shapes, fill included; density was not checked (run 026) | runs 016 and 026 |
| LVS | clean | the extracted GDS matches the database, fill included: 642,336 instances, 114,496 nets and 302 ports compared in run 025; clean again in run 026 | runs 016, 025 and 026 |
| Throughput | at most 192 cycles per instant | 192 | run 026, `bench` |
| Testbench, twelve runs | all pass, under 40 s | 16 of 16 items | run 026, and `make signoff-ci` in CI |
| Gate-level simulation | every run from random starts and all ones | all 12 runs on the synthesized and on the final netlist, each from three random starts and all ones (runs 025 and 026); 17 of 24 in run 016, for the twice-driven `scan_out[2]` (fixed at `5b3714f`) | runs 016 and 025 |
| Mutants | at least 85 %, control 70 % | 30 of 30 caught (3 proved equivalent), control 20 of 20 (run 025; `mutants` passed again in run 026) | runs 025 and 026, and `make signoff-ci` in CI |
| Coverage | 90 % of lines and branches | 99.07 % of lines, 98.13 % of branches (run 025) | run 025, and `make signoff-ci` in CI |
| Cells | 36,000 planned; locked setting 72,000; sign-off bar 1.5 x 72,000 | 90,956 synthesized; sign-off counts 86,910 without buffers and ties (`size` passed); 111,166 cells and 61,219 taps after routing (run 025) | run 025 |
| Utilization | 45 % at the floorplan | 45.06 % at the floorplan, 49.10 % routed (fill and decap not counted) | run 025, `flow/check_utilization.tcl` |
| Outline goals | core at most 7,015,980 um2, die at most 7,163,800 um2, 4:1 | sign-off: core 7,012,020 and die 7,155,007 um2 (`goals` passed, run 025); `flow/check_floorplan.tcl`: 7,015,653 and 7,158,694 um2, aspect 3.997 (run 019) | run 025 `goals`; run 019 |
| Scan | 9 chains, shift at 20 MHz | 8 chains of 1,900 or 1,901 (`clk`) and one of 124 (`apb_pclk`); the final netlist passes all 9 chains in the shift simulation (runs 025 and 026); run 016's did not compile (`scan_out[2]` driven twice) | run 025, `make scan-sim` on the final database |
| Hand-off views | GDS, LEF, derated Liberty for each corner, netlist, SPEF, SDC, pin order; each model within 10 ps of the block's own timing on the checked arcs | all views built from run 026's database: 48 arcs at three corners within 0.6 ps; 300 LEF pins equal to the RTL's ports, on their edges; 5,346.58 x 1,338.24 um in LEF and models; met5 free of obstructions; a slow model without the grade misses by 0.28 ns (run 026); 2.6 ps on run 016's database (run 017) | runs 017 and 026, `make handoff`, `make handoff-check` |

The outline comes from 45 % utilization over the cells of the frozen RTL, with 2.28 mm2 of SRAMs (8 x 683.1 x 416.54 um), shaped so that the die is 4:1: core 5,329.1 x 1,316.5 um (7.02 mm2), die 5,349.3 x 1,338.2 um (7.16 mm2). The locked limits hold the die area as a goal, and `signoff/biebrza_src.toml` the core area (specification, Floorplan, RTL freeze).

Closed: the specification, the review table, the reference model, the RTL with `LANES` = 3 (record 001) and its freeze with the outline above, the testbench with coverage and mutants in CI, the constraints for both modes, the long-life grade, scan chains and their shift simulation on the final netlist, the 4:1 outline, global and detailed routing without violations and without open nets, the ECO stage, fill and GDS, LVS and the DRC deck, equivalence and gate-level simulation of the final netlist, power and IR drop, a whole sign-off run of the routed GDS (runs 025 and 026), setup and hold after routing (run 026), and `make signoff` from a clean checkout to its end (run 016).

Open:

- Run 016's final netlist drove `scan_out[2]` twice (`flow/port_buffers.tcl` moved the port to its buffer's net while the old net kept the port's name), which failed its structure, equivalence, gate-level, power, IR and scan checks. Fixed at `5b3714f`: in run 025 the final netlist passes equivalence, RTL comparison, all gate-level runs, the workload for power and IR, and all 9 scan chains.
- The clock tree (review row C2). `HEAD` builds the whole core clock from a stage budget (specification, Clock tree): six cells to every register, with the taps spread along the channel, quarter buffers shared by load and pads at local buffers before leaves (record 020). At the clock tree stage of run 023 it gives 3.921 ns of insertion and 0.354 ns of skew at the slow corner with placement parasitics. Routed, with every clock net closed (run 025), the slow corner's insertion delay is 4.310 ns with the flow's extraction and 4.632 ns with the kit's, the skew 1.267 ns and 1.418 ns, the port registers' spread 0.870 ns, and two trunk nets are over the clock transition limit at every corner. Record 025 finds why: `clk_trunk_half_4_out` and `clk_trunk_quarter_18_out` were detoured by the global router to 2.32 and 3.11 times their pins' half-perimeter, so taps 94 to 98 behind them arrive 0.22 to 0.48 ns after any other tap, and the other taps spread 0.951 ns against the 0.354 ns balanced with placement parasitics. The same skew makes hold miss at every corner (-0.166 ns at the slow corner), on paths whose capture clock runs through those taps. 3,221 trunk segments lie on met1 and met2, since the trunk rule does not bar those layers. One change to the trunk, quarter buffers among their taps, was judged at the clock tree stage and dropped (record 025). In run 026 the clock is that of run 025 within 0.004 ns. Record 027 traces the detour to the placement: at a target density of 0.50 the movable cells (0.92 mm2) took about 42 % of the 4.41 mm2 free and packed the channel; routed alone, every trunk net follows its Steiner tree, and routed with the other nets it is moved out of the channel even without overflow. `HEAD` places at 0.30: through global route (run 027) the worst trunk net is at 1.40 times its pins' half-perimeter, the global route needs 10 extra iterations instead of 41 and keeps the trunk rule on every net, and tiles at 90 % or more fall from 2,736 to 538. The global-route estimate does not show the routed clock's cost of the detour, so whether the routed taps now match the clock tree stage's balance is known only after routing; run 027 is the next to route.
- Global routing. At 0.8 um above a grid line the south SRAM row's pins overflowed (record 020), since the router takes every vertical track of a routing cell that a macro enters as blocked; on a grid line they routed, and 17 overflows were left in the channel at the coefficient SRAMs' east edge, beside a strap's via stacks (run 022), whose placement missed the placed limit on the path from the input queue counts. `HEAD` registers that path's start in the RTL, puts the south row on the grid line and takes the via stacks off the straps within 10 um of SRAM edges in the channel (record 023): placed +0.864 ns, and the global route ends without overflow after 41 iterations, with 2 overflowing cells left in that column after 30 and the trunk rule off one half net.
- Data transition and load (review row C4). The ECO stage repairs twice: on `5_route.odb`'s extraction, then, after routing the block anew and its antenna rounds, on the extraction of that routed result, diodes included (record 025); its second repair now also puts a wire buffer half way along each data net still over the limit (record 026). Run 026 has no data net over 1.0 ns; the 6 pins over at the slow corner are the inputs of taps 94 to 98 and an antenna diode on the detoured trunk net `clk_trunk_quarter_18_out` (9 pins in run 025, 69 in run 023, 367 in run 016), none at the typical and fast corners, and no output over its load limit.
- Setup and hold after routing are met at every corner and mode in run 026: setup +0.138 ns at the slow corner (func), hold +0.110 ns at the fast corner, after the ECO stage's second pass repaired hold with 88 delay cells (record 026; run 025 missed hold by -0.166 ns at the slow corner). The register read path of run 016's setup miss has +2.696 ns at global route (review row C5), so it is not pipelined.
- The ECO stage (records 024 and 025). Routes that the stage started on a routed database read from disk broke trunk-rule nets: one-point paths that left 174 nets open in run 023, and, with the nets held as fixed shapes, violations that the later routes could not mend. The stage now removes all signal wiring after its first repair and routes the block anew on its guides, as the route stage does, then extracts the result, repairs again and routes the changes in the same session (`flow/eco_route.tcl`). In run 025 it ran to its end in 106 minutes with 0 router and antenna violations and no trunk-rule net with a one-point path, and sign-off found no open net. Its route from guides repeated the route stage's clock wiring: the clock figures of its second route are within 0.012 ns of `5_route.odb`'s. In run 026 its second pass also placed 3 wire buffers and 88 hold delay cells, and the stage took 118.8 minutes, again with 0 router and antenna violations.
- The 4:1 outline and the SRAM pin cells (record 019) are routed and checked by sign-off in runs 025 and 026: the longest net on an SRAM pin fell from 1,184 to 220 um at placement, and after routing no SRAM pin is over the transition or load limits.
- Release 1.0 has not been made. The release run (`make signoff` from a clean checkout of the release commit, then `signoff run --release` on the same build) needs a `HEAD` that signs off; run 026 misses 6 transition pins on one trunk net and the port registers' clock spread in sign-off, and the project's clock insertion, skew, transition and trunk wiring checks. `HEAD`'s placement (record 027) has not been routed. The hand-off views now come from run 026's database (record 026).
- The cell count is 2.5 times the plan's estimate, because the flow maps adders for delay rather than as ripple chains (record 001).
- CI takes 35 to 50 minutes against an aim of 20 minutes, although its parts now run side by side. The flow through placement alone is its critical path: `.ci/run` on a clean clone of commit `de250f0` passed in 40 min 22 s, 33.9 minutes of it the flow through placement; in the run of commit `83da698`, on a machine shared with other work, the flow took 44.8 minutes, and on a clean clone of `3f00a89`, beside a 12-thread flow run, `.ci/run` passed in 44 min 18 s (the flow 37.5 minutes). On a clean clone of `bc3e600`, beside a sign-off check and a scratch repair session of 3 threads each, `.ci/run` passed in 37 min 5 s. On a clean clone of `3746b25`, with placement at density 0.30 and beside a hand-off check of 4 threads, `.ci/run` passed in 43 min 24 s, 37.4 minutes of it the flow through placement, whose placed setup was +0.623 ns, as in run 027.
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
| `make eco` | The ECO between detailed routing and the final stage: transition, capacitance and setup repair on `5_route.odb` with parasitics extracted at each corner, legalization of the new and resized cells only, a route of the whole block anew on its guides with the route stage's antenna rounds, then, in the same session, extraction of that result at each corner, a second repair with wire buffers on data nets still over the transition limit and a hold repair, and a route of its changes; fails on any router or antenna violation left or any trunk-rule net with a one-point path; writes `5_4_eco.odb`, which `make final` takes (`flow/eco_route.tcl`, records 018, 024, 025 and 026). 106 minutes at 12 threads in run 025, 118.8 minutes in run 026 beside other work |
| `make report-route` | The routed picture and the congestion map of the global route |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SDC, pin order, and the SPEF and derated timing model of each corner (`flow/handoff.tcl`; Integration chapter). `HANDOFF_ODB` names the routed database, by default the flow's `6_final.odb` |
| `make handoff-check` | Checks the views: each model's arcs against the block's own timing at its corner, the LEF's pins against the RTL and the pin plan, its obstructions, and the pin count and size of LEF and models read into OpenROAD (`flow/handoff_check.tcl`); `make handoff-check-bad` runs it on a model without the grade, which must fail |
| `make acc-range` | The bench with the accumulator range checker bound in (review row R4) |
| `make acc-step` | The bench with the accumulator step checker bound in: every update is the step or the reload of the Data path chapter (review row R4) |
| `make ci` | The checks that CI runs: the model, bench, coverage and mutants, the flow through placement, the placed checks and their bad-input cases, the accumulator range and step checks, and `signoff run --early`. Independent parts run side by side within 15 threads, and each part's log and time go to `build/ci/` |
| `make signoff` | Rebuilds every stage to GDS and runs `signoff` in full, then the project's own checks of the routed design: clock insertion, skew and slew (`flow/check_clock.tcl`), clock wiring by layer and width (`flow/clock_wiring.tcl`), utilization, the four-state reset simulation, the scan shift simulation of the final netlist, and the grade in every timing run (`flow/check_grade_runs.py`). From a clean checkout at 12 threads it reached the GDS in 3 h 45 min and ended after 5 h 19 min, 82 minutes of it `signoff run` (record 016); most of the sign-off run is the KLayout deck. In run 025, with the stages through the ECO already built, the final stage, the checks and the sign-off run took 1 h 34 min (record 025), and 1 h 53 min in run 026 beside other work (record 026). |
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
