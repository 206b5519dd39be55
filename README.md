# Biebrza-SRC

Biebrza-SRC is the sample-rate converter and sampled-value publisher of an instrument-transformer merging-unit chip. It converts three streams of eight 24-bit channels, each arriving at about 125 kS/s, to a 96 kS/s grid locked to PTP time, and sends the results to the MAC as IEC 61850-9-2 frames. It is one flat block of about 36,000 cells and eight SRAMs on sky130_fd_sc_hd, closed at 75 MHz on a long-life grade of the library.

*Layout picture (runs/placed.png) to be added after the first placement run.*

## Status

The block is not signed off. No sign-off run has been made yet, and every measured figure below is pending.

| Target | Limit | Measured | Run that gives it |
|---|---|---|---|
| Core clock at ss_100C_1v60 with OCV and the long-life derate | 13.333 ns (75 MHz), setup uncertainty 0.4 ns | pending | `make signoff`, timing |
| Hold at every corner | uncertainty 0.05 ns | pending | `make signoff`, timing |
| APB clock | 20.0 ns (50 MHz) | pending | `make signoff`, timing |
| Frame outputs from the `clk` port | 2.93 ns clock-to-output, wire and buffer | pending | timing check after the clock tree |
| Core clock skew | 0.6 ns | pending | clock tree stage, skew and insertion script |
| Core clock insertion delay | 4.0 ns | pending | clock tree stage, skew and insertion script |
| Clock trunks on met3 and met4 at double width | every trunk segment | pending | clock wiring report |
| Transition | 1.0 ns data, 0.5 ns clock | pending | `make signoff`, timing and clock slew |
| Static IR drop, 8 mW per SRAM | 3 % per rail | pending (hand estimate 0.75 % on met5) | `make signoff`, drop |
| Throughput | at most 192 cycles per instant | pending | testbench `workload` run |
| Cells | at most 72,000 (36,000 planned) | pending | synthesis |
| Utilization | 45 % | pending | placement |
| Scan | 9 chains, shift at 20 MHz | pending | scan shift simulation |
| DRC and LVS | clean | pending | `make signoff`, decks |

The outline is 5,000 x 1,250 um until RTL freeze, with 2.28 mm2 of macros (8 x 683.1 x 416.54 um).

Closed so far: the interface and data path chapters of the specification, the plan with the fixes from its review, and the locked limits. Open: the RTL, the testbench and the reference model are being written, and the flow, the hand-off views and every figure in the table above are still to come.

## Documents

The specification is in `doc/`, starting from its Specification chapter. The Interface chapter gives the ports, registers, frames and resets, and the Data path chapter defines every value bit for bit. The Design review chapter lists each finding and the run that covers it, and the Integration chapter is written for the chip team.

## Building

| Command | What it does |
|---|---|
| `make` | Builds the block through the flow to GDS and the hand-off views in `build/handoff/` |
| `make bench` | Runs the testbench on the RTL |
| `make place` | Runs the flow through global placement |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own checks |
| `bash .ci/run` | The test command that CI calls |

Generated files go to `build/`, which is not committed. `make signoff` takes hours, so it runs outside CI.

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
