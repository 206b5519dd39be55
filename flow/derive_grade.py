#!/usr/bin/env python3
"""Long-life grade of sky130_fd_sc_hd for Biebrza-SRC."""

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB = SRAM + "_TT_1p8V_25C.lib"
TRUNK_LAYERS = ("met3", "met4")
ANTENNA_GATE_AREA = "0.06"


def fail(message):
    print(f"derive_grade: error: {message}", file=sys.stderr)
    sys.exit(1)


def source(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def layer_rule(tech_lef, layer, keyword):
    # Read the first WIDTH or SPACING statement of a routing layer
    text = tech_lef.read_text()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{tech_lef.name} has no layer {layer}")
    match = re.search(rf"^\s*{keyword}\s+([\d.]+)\s*;", block.group(1), re.M)
    if not match:
        fail(f"{tech_lef.name} gives {layer} no {keyword}")
    return float(match.group(1))


def min_spacing(tech_lef, layer):
    # Take the smallest width class of the layer's spacing table
    text = tech_lef.read_text()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S).group(1)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+?WIDTH\s+[\d.]+\s+([\d.]+)", block)
    if table:
        return float(table.group(1))
    return layer_rule(tech_lef, layer, "SPACING")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit", help="output folder")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    out = Path(args.out)
    record = []

    # Copy the flow's platform
    platform_source = flow_home / "platforms" / "sky130hd"
    for name in ("config.mk", "sky130hd.lyt", "sky130hd.lyp", "lef/sky130_fd_sc_hd.tlef", "pdn.tcl"):
        source(platform_source / name)
    platform = out / "sky130hd"
    print(f"derive_grade: platform {platform_source} -> {platform}")
    if platform.exists():
        shutil.rmtree(platform)
    shutil.copytree(platform_source, platform, symlinks=False)
    record.append(("platform", platform_source, "copied"))

    # Copy the standard-cell Liberty of the three corners
    libs = out / "lib"
    libs.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        lib = source(pdk / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib")
        shutil.copyfile(lib, libs / lib.name)
        print(f"derive_grade: liberty {lib.name}")
        record.append((corner, lib, digest(lib)))

    # Remove the SRAM's 0.04 ns pin transition limit
    sram = out / "sram"
    sram.mkdir(parents=True, exist_ok=True)
    lib = source(pdk / "sky130_sram_macros" / "lib" / SRAM_LIB)
    text = lib.read_text()
    limit = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    removed = len(limit.findall(text))
    if removed == 0:
        fail(f"{lib.name} has no 0.04 ns max_transition to remove")
    text = limit.sub("", text)
    if re.search(r"max_transition\s*:\s*0\.04", text):
        fail(f"{lib.name} keeps a 0.04 ns limit in an unexpected form")
    (sram / lib.name).write_text(text)
    print(f"derive_grade: {lib.name}: {removed} pin transition limits removed")
    record.append(("sram liberty", lib, f"{removed} limits removed"))

    # Give every SRAM input pin a gate area for antenna repair
    lef = source(pdk / "sky130_sram_macros" / "lef" / f"{SRAM}.lef")
    text = lef.read_text()
    if "ANTENNA" in text:
        fail(f"{lef.name} already states antenna values")
    inputs = 0

    def add_gate_area(match):
        nonlocal inputs
        inputs += 1
        return f"{match.group(0)}\n      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;"

    text = re.sub(r"^(\s*)DIRECTION INPUT ;", add_gate_area, text, flags=re.M)
    declared = len(re.findall(r"^\s*DIRECTION INPUT ;", lef.read_text(), re.M))
    if inputs == 0 or inputs != declared:
        fail(f"{lef.name}: {inputs} of {declared} input pins annotated")
    # State antenna values under LEF 5.5, which keeps the case statement
    text, versions = re.subn(r"^VERSION 5\.4 ;", "VERSION 5.5 ;", text, count=1, flags=re.M)
    if versions != 1:
        fail(f"{lef.name} does not start with VERSION 5.4")
    (sram / lef.name).write_text(text)
    print(f"derive_grade: {lef.name}: ANTENNAGATEAREA {ANTENNA_GATE_AREA} on {inputs} input pins")
    record.append(("sram lef", lef, f"{inputs} input pins"))

    # Write the clock-trunk rule at twice the minimum width and spacing
    tech_lef = platform / "lef" / "sky130_fd_sc_hd.tlef"
    widths = []
    spacings = []
    for layer in TRUNK_LAYERS:
        width = layer_rule(tech_lef, layer, "WIDTH")
        spacing = min_spacing(tech_lef, layer)
        widths.append(f"{layer} {2 * width:.3f}")
        spacings.append(f"{layer} {2 * spacing:.3f}")
        print(f"derive_grade: clock trunk on {layer}: width {2 * width:.3f}, spacing {2 * spacing:.3f}")
    rule = out / "clock_trunk.tcl"
    rule.write_text(
        "# Clock trunk rule\n"
        "create_ndr -name clock_trunk \\\n"
        f"  -width {{{' '.join(widths)}}} \\\n"
        f"  -spacing {{{' '.join(spacings)}}}\n"
    )
    record.append(("clock trunk rule", tech_lef, "; ".join(widths + spacings)))

    # Record the sources
    with open(out / "SOURCES", "w") as manifest:
        for item, path, note in record:
            manifest.write(f"{item}\t{path}\t{note}\n")
    print(f"derive_grade: grade written to {out}")


if __name__ == "__main__":
    main()
