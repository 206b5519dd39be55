# Biebrza-SRC

Biebrza-SRC is the sample-rate converter and sampled-value publisher of an instrument-transformer merging-unit chip. It converts three streams of eight 24-bit channels, each arriving at about 125 kS/s, to a 96 kS/s grid locked to PTP time, and sends the results to the MAC as IEC 61850-9-2 frames. It is one flat block of 90,849 synthesized cells (36,000 were planned; run 033) and eight SRAMs on sky130_fd_sc_hd, designed for 75 MHz on a long-life grade of the library.

![Routed layout: eight SRAMs in two rows, met1 to met4 wiring in the channel and the gaps, met5 straps](runs/routed.png)

The routed block of run 033 (`make signoff` on run 032's global route of the repaired RTL, record 033): 5,351.6 x 1,338.2 um, SRAMs in dark grey, met1 blue, met2 red, met3 green, met4 ochre, met5 straps grey. `runs/congestion.png` is the congestion map of its global route (run 032: 0 overflow, 780 tiles at 90 % or more) and `runs/placed.png` its placement (run 032, record 032).

## Status

`HEAD`'s RTL is laid out; its sign-off ends `SIGNOFF OPEN` on one listed item, so it is not signed off. Run 035 took it from run 034's global route to GDS (`make final NUM_CORES=14` on run 034's build, with `HEAD`'s H-tree quarter split and the trunk stage's diode sizing, then the project's checks and `signoff run --record` side by side, record 035). The RTL holds the repairs of review rows P1 to P3 (an input fault or a `LATENCY` cut that left a stream failing, the core reset state entering the APB slave without a synchronizer, frames that joined two sessions) and the engine's back-to-back take with `ENGINE_CYCLES` counting as the Interface defines it; the constraints time `scan_en` in the shift mode, and `make check-clock` extracts each corner with its own rules. Sign-off ended `SIGNOFF OPEN biebrza_src (not signed off): 28 passed; open: goals`: DRC, LVS, routing, antennas, timing in both modes at every corner, electrical, clocks, crossings, power and IR pass, and the one listed miss is the project's core area goal, 7,018,681 um2 against 7,015,980 um2 (+0.04 %), since the floorplan sizes the core at 45 % over the repaired RTL's slightly larger cells; the locked die goal is met. The project's checks all pass: on each corner's own extraction no clock pin is over 0.5 ns (0.496 ns at most at the slow corner, against 0.506 ns on five tap inputs in run 033), insertion delay 3.921 ns and skew 0.556 ns at the slow corner, and none of 1,238 trunk nets is off met3 and met4. The core area goal is listed in `signoff/pending`, so the block is not signed off in full.

Release 1.0 below is run 029, laid out from the RTL before these repairs; it passed `signoff run --release` but missed the trunk wiring. Run 033 has no release run, since `--release` allows no open item. The RTL was frozen at commit `5a1e4f9`; it changed at `7c9835b` with run 022's placed worst path as its reason (specification, RTL freeze), and since for the cases of the design review's section "Review of the block at its ports" and the engine's count. Figures come from the runs named; `runs/README.rst` has the table of runs and a record of each.

| Target | Limit | Measured | Run that gives it |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, ideal clock, with scan flip-flops, clock gates, OCV, the long-life derate and 0.4 ns uncertainty | worst slack at least -0.667 ns (5 % of 13.333 ns) | +0.623 ns, TNS 0, at target density 0.30 (run 027); +0.864 ns at 0.50 (run 023); -1.167 ns in run 022 before the RTL change of `7c9835b` | runs 023 and 027, `make report-place` (the same in CI); `HEAD`'s RTL: -0.071 ns, TNS -0.112 ns, 2 endpoints (run 032) |
| Core clock at ss_100C_1v60 at global route, propagated clock, global-route parasitics | 13.333 ns (75 MHz) | no negative slack; repair with its 0.3 ns margin ended at +0.205 ns at density 0.30 (run 027, which run 028 routed), +0.016 ns at 0.50 (run 023), +0.060 ns in run 016; `HEAD`'s RTL: +0.298 ns, hold +0.150 ns (run 032) | runs 016, 023, 027 and 032 |
| Setup after routing, sign-off's extraction | slack at least 0 at every corner and mode | +0.224 ns at ss_100C_1v60 func, +4.161 ns typical, +5.312 ns fast; shift mode +0.851 ns slow (run 035); +0.175 ns slow in run 033, +0.106 ns in run 029; -0.347 ns in run 016 | runs 033 and 035, sign-off's `slack` |
| Hold after routing | slack at least 0, uncertainty 0.05 ns | met at every corner of both modes: +0.514 ns slow, +0.256 ns typical, +0.133 ns fast, no hold delay cell added (run 035); +0.150 ns fast in run 033, +0.153 ns in run 029 | runs 029, 033 and 035 |
| Output ports (frame outputs, `irq`, APB read data) | port budgets of the specification | +1.729 ns at ss_100C_1v60 (worst `irq`) | run 012 |
| Global routing overflow | none | 0 on every layer after 10 extra iterations, 25.77 % of resources, trunk rule kept on every net, at density 0.30 (run 027, routed in run 028); 0 and 22.31 % after 41 iterations at 0.50 (run 023); 0 and 21.66 % in run 016; `HEAD`'s RTL: 0 and 25.93 % (run 032) | runs 016, 023, 027 and 032 |
| Detailed routing | no violations | 0 router and 0 antenna violations after the ECO stage's five routes (run 035, `eco_gate: PASSED`); the trunk stage routed the 1,238 trunk nets with 0 violations in 10.2 min at 14 threads; sign-off's routing check passed, 5,482,430 um (run 035). In run 033 the trunk stage left trunk-rule spacing faults of 0.33 um corner to corner against the rule's 0.6 um, within met3's own 0.3 um; sign-off's DRC passed | runs 029, 033 and 035 |
| `scan_en` in the shift mode | 50 ns, input budget 20 ns | sign-off's shift mode times it (`constraints/shift.sdc` holds `scan_mode` alone): its worst setup +0.692 ns and hold +0.150 ns cover every path; the `scan_en` paths alone, in a scratch session on each corner's extraction, +10.02 ns setup (`ptp_east[54]`, slow) and +0.49 ns hold (fast) (run 033) | run 033 |
| Core clock skew | 0.6 ns at every corner | 0.556 ns slow, 0.268 ns typical, 0.178 ns fast, each corner on its own extraction (`make check-clock`, run 035); 0.530 ns slow in run 033; 0.543 ns slow in run 029 on one SPEF for every corner | runs 029, 033 and 035, `flow/check_clock.tcl` |
| Core clock insertion delay | 4.0 ns at every corner, with 0.3 ns to spare before routing (review row C2) | after routing 3.921 ns slow, 2.064 ns typical, 1.370 ns fast, each corner on its own extraction (run 035); 3.848 ns slow in run 033; 3.534 ns slow in run 029 on one SPEF (3.684 ns on its RC max extraction); the 0.3 ns to spare before routing is not reached (3.954 ns at the clock tree stage of run 027, 4.096 ns in run 034) | runs 027, 029, 033 and 035 |
| Clock transition | 0.5 ns at every pin of the tree (own check); sign-off's clock slew bars | own check passed at every corner in both modes, each on its own extraction: 0.496 ns slow at `clkbuf_0_apb_pclk/A`, the `apb_pclk` root's input, 4 ps under the limit, with the core clock's taps at most 0.459 ns (`clk_tap_103/A`); 0.305 ns typical, 0.223 ns fast (run 035). Run 033 had five tap inputs of one quarter net over the limit, 0.506 ns at most; sign-off's `electrical` passed in both runs | runs 033 and 035 |
| Port registers' clock spread | sign-off's 0.5 ns | 0.259 ns (run 035); 0.266 ns in run 033, 0.238 ns slow in run 029 | runs 029, 033 and 035 |
| Clock trunks on met3 and met4 at double width | every trunk segment, pin access aside (the via stack and a stub of three tracks) | none off: 1,238 trunk nets, 93,129 um on met3 and 68,686 um on met4 at 0.6 um (run 035, `runs/035_clock_wiring.rpt`); none off in run 033; 2,888 segments off in run 029, the release run | runs 029, 033 and 035, `flow/clock_wiring.tcl` |
| Data transition and load | 1.0 ns; Liberty's capacitance limits | sign-off's `electrical` passed at every corner and mode; the ECO stage left no pin over the transition limit at any corner (run 033) | runs 029 and 033 |
| Static IR drop, 8 mW per SRAM | 3 % per rail | 1.433 % (25.8 mV) worst rail, fed at both ends of each met5 strap, an estimate with 8 mW per SRAM (run 035); 1.431 % in run 033 | runs 033 and 035 |
| Power | reported | 172.2 mW, `workload` run at tt_025C_1v80 (run 035); 171.9 mW in run 033: 80.8 mW SRAMs (an estimate with 8 mW per SRAM), 63.3 mW clock | runs 033 and 035 |
| DRC | clean | the KLayout deck passes, 0 violations (run 035) | runs 033 and 035 |
| LVS | clean | sign-off's `lvs` passed, 10 of 10 items (run 035) | runs 033 and 035 |
| Throughput | at most 192 cycles per instant | 192: 19,008 cycles for 99 instants in the workload run's window, taken on an idle engine; 192 in `engine_pairs`, whose instants are ready in pairs (49,152 cycles for 256 instants, every pair's frames at most 192 cycles apart). The RTL of run 029 also read 192, with a counter that left out the cycles a computable instant waited between instants | `HEAD`, `bench` and `make bench-faults` |
| Testbench, twelve runs | all pass, under 40 s | 16 of 16 items, 17.6 s of simulation (`HEAD`) | `HEAD`, and `make signoff-ci` in CI |
| Gate-level simulation | every run from random starts and all ones | 24 of 24 items on the synthesized and the final netlist (run 033) | runs 029 and 033 |
| Mutants | at least 85 %, control 70 % | 30 of 30 caught (3 proved equivalent), control 19 of 20 (`HEAD`); the survivor, `u_scale.pending_missing` stuck at 0, cannot be caught: an instant published without computation is taken only into an empty scaling stage and never waits as the pending descriptor, so the register holds 0 in every run (found by reading the RTL, not proved) | `HEAD`, and `make signoff-ci` in CI |
| Coverage | 90 % of lines and branches | 99.01 % of lines, 98.10 % of branches (`HEAD`) | `HEAD`, and `make signoff-ci` in CI |
| Cells | 36,000 planned; locked setting 72,000; sign-off bar 1.5 x 72,000 | 90,849 synthesized; sign-off counts 86,863 without buffers and ties (`size` passed); 114,943 cells and 61,302 taps after routing (run 033) | run 033 |
| Utilization | 45 % at the floorplan | 45.07 % at the floorplan, 49.67 % routed (fill and decap not counted; run 033) | run 033, `flow/check_utilization.tcl` |
| Outline goals | core at most 7,015,980 um2, die at most 7,163,800 um2, 4:1 | die 7,161,779 um2 (met), aspect 3.999; core 7,018,681 um2, missed by 0.04 % and listed in `signoff/pending`: the core is sized at 45 % over the repaired RTL's cells (run 033) | run 033 `goals` |
| Scan | 9 chains, shift at 20 MHz | 8 chains of 1,914 or 1,915 (`clk`) and one of 124 (`apb_pclk`); the final netlist passes all 9 chains in the shift simulation (run 033) | run 033, `make scan-sim` on the final database |
| Hand-off views | GDS, LEF, derated Liberty for each corner, netlist, SPEF, SDC, pin order; each model within 10 ps of the block's own timing on the checked arcs | built from run 035's database: 48 arcs at three corners within 0.6 ps; 300 LEF pins equal to the RTL's ports, on their edges; 5,351.64 x 1,338.24 um; a slow model without the grade misses by 0.276 ns (run 035; 0.6 ps and 0.275 ns on run 033's). The release views are run 029's | runs 029, 033 and 035, `make handoff`, `make handoff-check` |

The outline comes from 45 % utilization over the cells of the frozen RTL, with 2.28 mm2 of SRAMs (8 x 683.1 x 416.54 um), shaped so that the die is 4:1: core 5,329.1 x 1,316.5 um (7.02 mm2), die 5,349.3 x 1,338.2 um (7.16 mm2). The repaired RTL of run 033 gives core 5,331.4 x 1,316.5 um (7.019 mm2) and die 5,351.6 x 1,338.2 um (7.162 mm2) by the same rule. The locked limits hold the die area as a goal, and `signoff/biebrza_src.toml` the core area (specification, Floorplan, RTL freeze).

Closed: the specification, the review table, the reference model, the RTL with `LANES` = 3 (record 001) and its freeze with the outline above, the testbench with coverage and mutants in CI, the constraints for both modes, the long-life grade, scan chains and their shift simulation on the final netlist, the 4:1 outline, global and detailed routing without violations and without open nets, the ECO stage, fill and GDS, LVS and the DRC deck, equivalence and gate-level simulation of the final netlist, power and IR drop, setup and hold after routing, data transition and load (review row C4), the clock's insertion delay and skew (runs 029 and 033) and its transition on one SPEF (run 029), the clock trunk wiring (run 033), sign-off's port spread (runs 028, 029 and 033), the twice-driven `scan_out[2]` of run 016 (fixed at `5b3714f`), the hand-off views from the release database and from run 033's, and `make signoff` from a clean checkout to its end (runs 016, 028 and 029).

Open (the known issues):

- Core area goal (runs 033 and 035): 7,018,681 um2 against the project's 7,015,980 um2, +0.04 %, because the floorplan sizes the core at 45 % over the synthesized cells and the repaired RTL has 1,442 um2 more of them at scan area. The locked die goal is met. Listed in `signoff/pending`; sign-off therefore ends `SIGNOFF OPEN`.
- Trunk-rule spacing: in run 033 the trunk stage left faults that no later route mended, three inner corners of one net's own overlapping pieces and one 0.33 um corner-to-corner gap between two trunk nets, against the rule's 0.6 um (met3's own minimum is 0.3 um, and sign-off's DRC passed). In run 035, with the trunk's diodes sized on its own wiring, the trunk stage and the ECO stage's trunk route ended with 0 router violations (record 035); one run does not show that no fault can recur. `flow/clock_wiring.tcl` checks the trunk's layers and widths, not its spacing.
- The APB reset's minimum is 200 `clk` cycles (Specification, reset lengths), set by a coefficient access that waits up to one instant. The bench's APB resets now last that long, except the power-on reset at the start of every run, which holds both resets for 32 `clk` cycles because the committed cases' cycle numbers count from its end. No bench run cuts a waiting coefficient access with an APB reset.
- The clock's spare before routing (review row C2). `HEAD` builds the whole core clock from a stage budget (specification, Clock tree): six cells to every register, with the taps spread along the channel, quarter buffers shared by load and pads at local buffers before leaves (record 020). Placed at target density 0.30 (record 027) and routed, the clock meets its insertion delay, transition and, since the ECO stage's skew trim (record 029), its skew: 3.534 ns and 0.543 ns at the slow corner in run 029. The 0.3 ns to spare before routing is not reached (3.954 ns at the clock tree stage of run 027). The trim sized three buffers on routed parasitics; the tree builder's balance on placement parasitics is what leaves a few leaf drivers early.
- Clock trunk wiring: closed in run 033, where the trunk is routed alone on met3 and met4 and held while the rest of the block is routed (records 030, 031 and 033); the check found none of 1,191 trunk nets off met3 and met4 at double width in run 033, and none of 1,238 in run 035. Run 029, the release run, had 2,888 segments off; the release has not been taken again.
- Global routing. At 0.8 um above a grid line the south SRAM row's pins overflowed (record 020), since the router takes every vertical track of a routing cell that a macro enters as blocked; on a grid line they routed. `HEAD` puts the south row on the grid line and takes the via stacks off the straps within 10 um of SRAM edges in the channel (record 023). At target density 0.30 the global route ends without overflow after 10 extra iterations and keeps the trunk rule on every net (run 027).
- The ECO stage (records 024 to 026, 028 and 029) removes all signal wiring after its first repair and routes the block anew on its guides, as the route stage does, then extracts the result, repairs again (wire buffers on data nets still over the transition limit, then hold with 0.05 ns to spare) and routes the changes in the same session (`flow/eco_route.tcl`). Before its first repair it trims the clock skew on the routed parasitics (`flow/clock_trim.tcl`, record 029). In run 029 it took 98.3 minutes at 12 threads with 0 router and antenna violations, added 13 cells, sized 3 clock buffers down, and needed no wire buffer and no hold delay cell.
- The cell count is 2.5 times the plan's estimate, because the flow maps adders for delay rather than as ripple chains (record 001).
- CI takes 35 to 50 minutes against an aim of 20 minutes, although its parts now run side by side. The flow through placement alone is its critical path: `.ci/run` on a clean clone of commit `de250f0` passed in 40 min 22 s, 33.9 minutes of it the flow through placement; in the run of commit `83da698`, on a machine shared with other work, the flow took 44.8 minutes, and on a clean clone of `3f00a89`, beside a 12-thread flow run, `.ci/run` passed in 44 min 18 s (the flow 37.5 minutes). On a clean clone of `bc3e600`, beside a sign-off check and a scratch repair session of 3 threads each, `.ci/run` passed in 37 min 5 s. On a clean clone of `3746b25`, with placement at density 0.30 and beside a hand-off check of 4 threads, `.ci/run` passed in 43 min 24 s, 37.4 minutes of it the flow through placement, whose placed setup was +0.623 ns, as in run 027. On a clean clone of `9adaef4`, the release's documents on run 028's flow inputs, on an otherwise idle machine, `.ci/run` passed in 40 min 29 s, 34.3 minutes of it the flow through placement, placed setup again +0.623 ns. On a clean clone of `9c43498`, the release commit, beside the release sign-off run and the hand-off checks, `.ci/run` passed in 39 min 12 s, 34.7 minutes of it the flow through placement, placed setup +0.623 ns. On a clean clone of `e1cd49c`, the held-trunk flow, beside an ECO stage of 10 threads, `.ci/run` passed in 40 min 25 s, 35.4 minutes of it the flow through placement, placed setup +0.623 ns.
- The accumulator step check (review row R4) passes every bench run, but no run drives the net step near its clamp of 0.5 or 2.5 samples, or restarts a stream while its loop update is in flight.
- The SRAM macro has a typical Liberty view only, so every path into or out of an SRAM and the SRAMs' 80.8 mW of the power figure (8 mW each) are estimates, at every corner.

## Release 1.0

- Commit: the flow's inputs are those of `86dff13`; the release commit is `9c43498`, which differs from it only in `signoff/pending`, `doc/design_review.rst` and `runs/signoff.csv`.
- Run: run 029 (record 029). `make signoff NUM_CORES=12 SIGNOFF_CORES=12` in a clean clone of `86dff13`, with run 028's results through detailed routing in `build/` (its placement, clock tree and global route from run 027; all built from the same inputs, so the stages before the ECO stage were not run again), then, on the same build, `signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record` from a clean clone of `86dff13` and `signoff run --release` from a clean clone of `9c43498`. The ECO stage took 109 min with its extractions (98.3 min in its OpenROAD session), the final stage 14 min, the project's checks and the scan simulation 19 min, and the sign-off run 81 min: 3 h 44 min from 16:24 to 20:08, at 12 threads, beside the other sign-off runs.
- Verdict: `signoff run --release -j 6` from a clean clone of `9c43498` ended `SIGNOFF PASS biebrza_src: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with `lock` and `record` compared, in 1 h 14 min (19:24 to 20:38). `make signoff`'s own run ended `SIGNOFF PASS biebrza_src: 28 passed`, with `lock` not applicable in its folder (record 029).
- Project checks: clock insertion delay, skew and transition, utilization, four-state reset, the scan shift of all 9 chains and the grade in every timing run pass; the clock trunk wiring (2,888 segments on met1 and met2) misses, and is listed in `signoff/pending`. The block is therefore not signed off in full.
- Grade: `runs/029_grade_runs.rst` (`flow/check_grade_runs.py`) tabulates the derates and transition limits of each mode and corner as the release run applied them, and `runs/029_clock_wiring.rpt` (`flow/clock_wiring.tcl`) is the clock wiring report by layer and width of the release database.
- Hand-off views: `flow/handoff.tcl` then `flow/handoff_check.tcl` and `make handoff-check-bad` on run 029's `6_final.odb`, as `make handoff` and `make handoff-check` run them (record 029; Integration chapter): GDS, abstract LEF, netlist, SPEF and a derated timing model for each corner, the SDC of each mode and the pin order; 48 model arcs within 1.4 ps of the block's own timing, 300 pins equal to the RTL's ports on their edges.
- Earlier: run 028 (flow inputs `0a8440f`, release commit `b0f183e`, record 028) passed `signoff run --release` too, with the clock skew at the slow corner (0.615 ns) a miss of the project's check.
- Open: the clock trunk wiring above (`HEAD`'s flow, run through detailed routing in run 031, is the fix under way); the items under Open.

## Documents

The specification is in `doc/`, starting from its Specification chapter. The Interface chapter gives the ports, registers, frames and resets, and the Data path chapter defines every value bit for bit. The Design review chapter lists each finding and the run that covers it, and the Integration chapter is written for the chip team.

## Building

| Command | What it does |
|---|---|
| `make` | Builds the block through placement and writes the placed timing report and picture |
| `make bench` | Runs the testbench on the RTL under `signoff` |
| `make place` | Runs the flow through global and detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | The later stages: clock tree, global routing, detailed routing (first the clock trunk alone on met3 and met4, `flow/trunk_route.tcl`, then every other net with the trunk wiring held as fixed shapes, `flow/route_detail.tcl` with `flow/trunk_hold.tcl`; record 030), and the final stage: the ECO that connects clock pins the tree left open (`flow/eco_clock_pins.tcl`), fill, final report and GDS |
| `make eco` | The ECO between detailed routing and the final stage: a skew trim of the clock tree (`flow/clock_trim.tcl`: clock buffers above the earliest sinks sized down while the slow corner's skew falls to 0.53 ns), transition, capacitance and setup repair on `5_route.odb` with parasitics extracted at each corner, legalization of the new and resized cells only and removal of all signal wiring (repair phase); the clock trunk routed alone on met3 and met4 (`flow/trunk_route.tcl`); then a route of the whole block anew on its guides with the trunk held and the route stage's antenna rounds, and, in the same session, extraction of that result at each corner, a second repair with wire buffers on data nets still over the transition limit and a hold repair, and a route of its changes (route phase); fails on any router or antenna violation left or any trunk-rule net with a one-point path; writes `5_4_eco.odb`, which `make final` takes (`flow/eco_route.tcl`, records 018, 024, 025, 026, 029 and 030). 106 minutes at 12 threads in run 025, 118.8 minutes in run 026, 101.5 minutes in run 028 and 98.3 minutes in run 029, each beside other work, all in the stage's earlier form of one session without the trunk route and hold; the present form has not been run yet |
| `make report-route` | The routed picture and the congestion map of the global route |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SDC, pin order, and the SPEF and derated timing model of each corner (`flow/handoff.tcl`; Integration chapter). `HANDOFF_ODB` names the routed database, by default the flow's `6_final.odb` |
| `make handoff-check` | Checks the views: each model's arcs against the block's own timing at its corner, the LEF's pins against the RTL and the pin plan, its obstructions, and the pin count and size of LEF and models read into OpenROAD (`flow/handoff_check.tcl`); `make handoff-check-bad` runs it on a model without the grade, which must fail |
| `make acc-range` | The bench with the accumulator range checker bound in (review row R4) |
| `make acc-step` | The bench with the accumulator step checker bound in: every update is the step or the reload of the Data path chapter (review row R4) |
| `make bench-faults` | Four runs of the bench top that the sign-off bench has no room for: an input fault, a `LATENCY` cut, a flush in the middle of a session, and `engine_pairs`, which reads `ENGINE_CYCLES` back to back across instants ready in pairs |
| `make apb-crossing` | The bench with a checker bound in that the core reset state reaches the APB slave only through its synchronizer; `make apb-crossing-bad` runs it on a copy without the synchronizer, which must fail |
| `make ci` | The checks that CI runs: the model, bench, coverage and mutants, the flow through placement, the placed checks and their bad-input cases, the accumulator range and step checks, the core reset crossing check, `make bench-faults`, and `signoff run --early`. Independent parts run side by side within 15 threads, and each part's log and time go to `build/ci/` |
| `make signoff` | Rebuilds every stage to GDS and runs `signoff` in full, then the project's own checks of the routed design: clock insertion, skew and slew (`flow/check_clock.tcl`), clock wiring by layer and width (`flow/clock_wiring.tcl`), utilization, the four-state reset simulation, the scan shift simulation of the final netlist, and the grade in every timing run (`flow/check_grade_runs.py`). From a clean checkout at 12 threads it reached the GDS in 3 h 45 min and ended after 5 h 19 min, 82 minutes of it `signoff run` (record 016); most of the sign-off run is the KLayout deck. In run 025, with the stages through the ECO already built, the final stage, the checks and the sign-off run took 1 h 34 min (record 025), and 1 h 53 min in run 026 beside other work (record 026). In run 028, from detailed routing on, it took 5 h 7 min at 12 threads (record 028), and in run 029, from the ECO stage on, 3 h 44 min (record 029). |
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
