#!/usr/bin/env python3
"""Cells per module from the synthesis statistics."""

import re
import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: module_cells.py SYNTH_STAT REPORT")
text = open(sys.argv[1]).read()

# Read each module's own cells and area, submodules aside
modules = re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S)
if not modules:
    sys.exit(f"module_cells: no module statistics in {sys.argv[1]}")
totals = defaultdict(lambda: [0, 0, 0.0, 0, 0])
for name, body in modules:
    cells = re.search(r"^\s+(\d+)\s+([\d.E+]+)\s+cells$", body, re.M)
    if not cells:
        sys.exit(f"module_cells: no cell count for {name}")
    flops = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+sky130_fd_sc_hd__(e?df\S+)$", body, re.M))
    macros = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+sky130_sram\S+$", body, re.M))
    module = name.split("$")[0]
    totals[module][0] += 1
    totals[module][1] += int(cells.group(1)) - macros
    totals[module][2] += float(cells.group(2))
    totals[module][3] += flops
    totals[module][4] += macros

# Write the table, largest first
lines = [f"{'module':<16} {'instances':>9} {'cells':>8} {'flip-flops':>10} {'area um2':>12}"]
for module, (instances, cells, area, flops, macros) in sorted(totals.items(), key=lambda item: -item[1][1]):
    lines.append(f"{module:<16} {instances:>9} {cells:>8} {flops:>10} {area:>12.0f}")
cells = sum(value[1] for value in totals.values())
flops = sum(value[3] for value in totals.values())
lines.append(f"{'total':<16} {'':>9} {cells:>8} {flops:>10} {sum(value[2] for value in totals.values()):>12.0f}")
lines.append("SRAM macros are left out of the cell counts and kept in the area.")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
