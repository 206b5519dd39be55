"""Grade check of a sign-off run.

Reads the constraints that each timing run of signoff applied (its own
timing/MODE/CORNER/effective.sdc) and fails unless every run of both modes
at all three corners carries the long-life grade: late derates of
1.05 x 1.06 = 1.113 on cells and 1.05 on nets at the slow corner, 1.05 at the
others, 0.95 early, the SRAMs at 1.10 (x 1.06 at the slow corner) late and
0.90 early, and transition limits of 1.0 ns on data and 0.5 ns on the clock
paths of clk and apb_pclk.
"""
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {"ss_100C_1v60": 1.06, "tt_025C_1v80": 1.0, "ff_n40C_1v95": 1.0}
CLOCKS = ("clk", "apb_pclk")
DERATE = re.compile(r"^set_timing_derate((?:\s+-\S+)*)\s+([\d.]+)(\s+\[get_lib_cells\s+\{?([^}\]]+)\}?\])?\s*$")
TRANSITION = re.compile(r"^set_max_transition(\s+-clock_path)?\s+([\d.]+)\s+\[(current_design|get_clocks \{?([^}\]]+)\}?)\]\s*$")


def read_run(path):
    derates = {}
    transitions = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("set_timing_derate"):
            found = DERATE.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            flags = found.group(1).split()
            value = float(found.group(2))
            target = "sram" if found.group(4) and "sky130_sram" in found.group(4) else "all"
            kinds = [k for k in ("cell_delay", "net_delay") if f"-{k}" in flags] or ["cell_delay", "net_delay"]
            if target == "sram":
                kinds = ["cell_delay"]
            sides = [s for s in ("early", "late") if f"-{s}" in flags] or ["early", "late"]
            for kind in kinds:
                for side in sides:
                    derates[(target, kind, side)] = value
        elif line.startswith("set_max_transition"):
            found = TRANSITION.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            key = "data" if found.group(3) == "current_design" else f"clock {found.group(4)}"
            if key != "data" and not found.group(1):
                key = f"pin {found.group(4)}"
            transitions[key] = float(found.group(2))
    return derates, transitions


def main(argv):
    if len(argv) != 2:
        print("usage: check_grade_runs.py SIGNOFF_OUT", file=sys.stderr)
        return 2
    root = Path(argv[1]) / "timing"
    misses = 0
    runs = 0

    def fail(text):
        nonlocal misses
        misses += 1
        print(f"check_grade_runs: FAIL: {text}")

    for mode in MODES:
        for corner, grade in CORNERS.items():
            path = root / mode / corner / "effective.sdc"
            if not path.is_file():
                fail(f"{mode} {corner}: no timing run ({path} is missing)")
                continue
            try:
                derates, transitions = read_run(path)
            except ValueError as error:
                fail(str(error))
                continue
            runs += 1
            expected = {
                ("all", "cell_delay", "late"): round(1.05 * grade, 6),
                ("all", "net_delay", "late"): 1.05,
                ("all", "cell_delay", "early"): 0.95,
                ("all", "net_delay", "early"): 0.95,
                ("sram", "cell_delay", "late"): round(1.10 * grade, 6),
                ("sram", "cell_delay", "early"): 0.90,
            }
            before = misses
            for key, value in expected.items():
                seen = derates.get(key)
                if seen is None or abs(seen - value) > 1e-6:
                    fail(f"{mode} {corner}: derate {' '.join(key)} is {seen}, {value} expected")
            if transitions.get("data") != 1.0:
                fail(f"{mode} {corner}: data transition limit {transitions.get('data')}, 1.0 expected")
            for clock in CLOCKS:
                if transitions.get(f"clock {clock}") != 0.5:
                    fail(f"{mode} {corner}: clock-path transition limit of {clock} {transitions.get(f'clock {clock}')}, 0.5 expected")
            if misses == before:
                print(f"check_grade_runs: ok: {mode} {corner}: late cell {expected[('all', 'cell_delay', 'late')]}, "
                      f"net 1.05, early 0.95, SRAM {expected[('sram', 'cell_delay', 'late')]} / 0.90, "
                      f"transition 1.0 data, 0.5 clock")
    if misses:
        print(f"check_grade_runs: FAILED with {misses} misses in {runs} runs read")
        return 1
    print(f"check_grade_runs: PASSED: {runs} timing runs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
