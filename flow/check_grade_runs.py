"""Long-life grade in every sign-off timing run."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = ("clk", "apb_pclk")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The grade's +6% on late cell delays applies at the slow corner only
# (specification, Long-life grade).
GRADE = {"ss_100C_1v60": 1.06, "tt_025C_1v80": 1.0, "ff_n40C_1v95": 1.0}
DATA_TRANSITION = 1.0
CLOCK_TRANSITION = 0.5

# Table columns: heading and derate key (target, kind, side)
DERATE_COLUMNS = (
    ("Cell late", ("design", "cell_delay", "late")),
    ("Cell early", ("design", "cell_delay", "early")),
    ("Net late", ("design", "net_delay", "late")),
    ("Net early", ("design", "net_delay", "early")),
    ("SRAM late", ("sram", "cell_delay", "late")),
    ("SRAM early", ("sram", "cell_delay", "early")),
)
PATHS = ("clock", "data")
EDGES = ("rise", "fall")

DERATE = re.compile(r"^set_timing_derate((?:\s+-[a-z_]+)*)\s+([\d.]+)(?:\s+\[get_lib_cells\s+\{([^}]+)\}\])?\s*$")
TRANSITION = re.compile(r"^set_max_transition((?:\s+-[a-z_]+)*)\s+([\d.]+)\s+\[(current_design|get_clocks\s+\{([^}]+)\})\]\s*$")
TCL_LIST = re.compile(r"^set ::so::(vars|libs) \[list (.*)\]\s*$")


def expected_derates(corner):
    grade = GRADE[corner]
    return {
        ("design", "cell_delay", "late"): round(1.05 * grade, 6),
        ("design", "cell_delay", "early"): 0.95,
        ("design", "net_delay", "late"): 1.05,
        ("design", "net_delay", "early"): 0.95,
        ("sram", "cell_delay", "late"): round(1.10 * grade, 6),
        ("sram", "cell_delay", "early"): 0.90,
    }


def pick(flags, choices, default):
    chosen = [choice for choice in choices if f"-{choice}" in flags]
    return chosen or list(default)


def read_script(path):
    """Corner, mode and libraries that the run's own script set."""
    lists = {}
    for line in path.read_text().splitlines():
        found = TCL_LIST.match(line)
        if found:
            lists[found.group(1)] = re.findall(r'"([^"]*)"', found.group(2))
    if "vars" not in lists or "libs" not in lists:
        raise ValueError(f"{path}: no ::so::vars or ::so::libs line")
    words = lists["vars"]
    return dict(zip(words[0::2], words[1::2])), lists["libs"]


def read_constraints(path):
    """Derates and transition limits as the timer wrote them back."""
    derates = {}
    transitions = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("set_timing_derate"):
            found = DERATE.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            flags = found.group(1).split()
            unknown = set(flags) - {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check",
                                    "-clock", "-data", "-rise", "-fall"}
            if unknown:
                raise ValueError(f"{path}:{number}: unknown option {' '.join(sorted(unknown))}: {line}")
            cells = found.group(3)
            if cells is None:
                target = "design"
            elif cells.split("/")[-1] == SRAM:
                target = "sram"
            else:
                raise ValueError(f"{path}:{number}: derate on other cells than the SRAM: {line}")
            # Without a type, write_sdc means cell and net delays alike
            kinds = pick(flags, ("cell_delay", "net_delay", "cell_check"), ("cell_delay", "net_delay"))
            for kind in kinds:
                for side in pick(flags, ("early", "late"), ("early", "late")):
                    for path_type in pick(flags, PATHS, PATHS):
                        for edge in pick(flags, EDGES, EDGES):
                            derates[(target, kind, side, path_type, edge)] = float(found.group(2))
        elif line.startswith("set_max_transition"):
            found = TRANSITION.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            flags = found.group(1).split()
            unknown = set(flags) - {"-clock_path", "-data_path", "-rise", "-fall"}
            if unknown:
                raise ValueError(f"{path}:{number}: unknown option {' '.join(sorted(unknown))}: {line}")
            if found.group(3) == "current_design":
                if flags:
                    raise ValueError(f"{path}:{number}: design limit with options: {line}")
                targets = ["design"]
            else:
                targets = [f"{path_type} {found.group(4)}"
                           for path_type in pick(flags, ("clock_path", "data_path"), ("clock_path", "data_path"))]
            for target in targets:
                for edge in pick(flags, EDGES, EDGES):
                    transitions[(target, edge)] = float(found.group(2))
    return derates, transitions


def one_value(values):
    """A single figure where every path and edge agrees, else each one."""
    def text(value):
        return "none" if value is None else f"{value:.3f}"

    if len(set(values.values())) == 1:
        return text(next(iter(values.values())))
    return ", ".join(f"{key} {text(value)}" for key, value in values.items())


def judge_run(folder, mode, corner, fail):
    """Check one timing run and return its table row."""
    columns = len(DERATE_COLUMNS) + 1 + len(CLOCKS)
    row = {"mode": mode, "corner": corner, "role": "missing", "read": False, "cells": ["missing"] * columns}
    script = folder / "sta.tcl"
    constraints = folder / "effective.sdc"
    missing = [path.name for path in (script, constraints) if not path.is_file()]
    if missing:
        fail(f"{mode} {corner}: no timing run ({' and '.join(missing)} missing in {folder})")
        return row
    try:
        variables, libraries = read_script(script)
        derates, transitions = read_constraints(constraints)
    except ValueError as error:
        fail(f"{mode} {corner}: {error}")
        row["role"] = "unread"
        row["cells"] = ["unread"] * columns
        return row

    # Confirm the corner and mode from the run's own script
    row["read"] = True
    row["role"] = variables.get("SIGNOFF_ROLE", "none")
    if variables.get("SIGNOFF_CORNER") != corner or variables.get("SIGNOFF_MODE") != mode:
        fail(f"{mode} {corner}: the run's script sets corner {variables.get('SIGNOFF_CORNER')} "
             f"and mode {variables.get('SIGNOFF_MODE')}")
    library = f"sky130_fd_sc_hd__{corner}.lib"
    if not any(Path(name).name == library for name in libraries):
        fail(f"{mode} {corner}: the run did not read {library}")

    # Derates, every path type and edge
    cells = []
    for heading, key in DERATE_COLUMNS:
        values = {f"{path_type} {edge}": derates.get((*key, path_type, edge)) for path_type in PATHS for edge in EDGES}
        cells.append(one_value(values))
        expected = expected_derates(corner)[key]
        wrong = {name: value for name, value in values.items() if value is None or abs(value - expected) > 1e-6}
        if wrong:
            seen = one_value(values)
            fail(f"{mode} {corner}: derate {' '.join(key)} is {seen}, {expected:.3f} expected")

    # Transition limits
    data = {edge: transitions.get(("design", edge)) for edge in EDGES}
    cells.append(one_value(data))
    if any(value != DATA_TRANSITION for value in data.values()):
        fail(f"{mode} {corner}: data transition limit {one_value(data)}, {DATA_TRANSITION:.3f} expected")
    for clock in CLOCKS:
        limit = {edge: transitions.get((f"clock_path {clock}", edge)) for edge in EDGES}
        cells.append(one_value(limit))
        if any(value != CLOCK_TRANSITION for value in limit.values()):
            fail(f"{mode} {corner}: clock-path transition limit of {clock} {one_value(limit)}, "
                 f"{CLOCK_TRANSITION:.3f} expected")
    row["cells"] = cells
    return row


def write_table(path, rows, source):
    headings = ["Mode", "Corner", "Role"] + [heading for heading, _ in DERATE_COLUMNS] + \
        ["Data transition (ns)"] + [f"Clock transition {clock} (ns)" for clock in CLOCKS] + ["Result"]
    lines = [
        f".. list-table:: Long-life grade in each timing run of {source}",
        "   :header-rows: 1",
        "",
    ]
    for cells in [headings] + [[row["mode"], row["corner"], row["role"]] + row["cells"] + [row["result"]] for row in rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Long-life grade in every sign-off timing run")
    parser.add_argument("signoff_out", type=Path, help="the sign-off run's output folder")
    parser.add_argument("--table", type=Path, help="reStructuredText table to write")
    args = parser.parse_args()

    misses = 0
    runs = 0
    rows = []

    def fail(text):
        nonlocal misses
        misses += 1
        print(f"check_grade_runs: FAIL: {text}")

    # Judge each run
    for mode in MODES:
        for corner in CORNERS:
            before = misses
            row = judge_run(args.signoff_out / "timing" / mode / corner, mode, corner, fail)
            row["result"] = "pass" if misses == before else "FAIL"
            rows.append(row)
            if row["read"]:
                runs += 1
            if misses == before:
                cells = dict(zip([heading for heading, _ in DERATE_COLUMNS], row["cells"]))
                print(f"check_grade_runs: ok: {mode} {corner}: cell late {cells['Cell late']} early {cells['Cell early']}, "
                      f"net {cells['Net late']} / {cells['Net early']}, SRAM {cells['SRAM late']} / {cells['SRAM early']}, "
                      f"transition {row['cells'][6]} data, {row['cells'][7]} and {row['cells'][8]} clock")

    # Write the table
    if args.table:
        write_table(args.table, rows, args.signoff_out)
        print(f"check_grade_runs: table written to {args.table}")

    if misses:
        print(f"check_grade_runs: FAILED with {misses} misses in {runs} runs read")
        return 1
    print(f"check_grade_runs: PASSED: {runs} timing runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
