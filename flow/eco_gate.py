#!/usr/bin/env python3
"""Router and antenna violations left by the ECO stage."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the ECO stage's log")
    parser.add_argument("--drc", required=True, help="the router's violation report of the last route")
    parser.add_argument("--antennas", required=True, help="check_antennas report after the last route")
    args = parser.parse_args()

    faults = []
    texts = {}
    for name in ("log", "drc", "antennas"):
        path = Path(getattr(args, name))
        if not path.is_file():
            faults.append(f"missing {name} file {path}")
        else:
            texts[name] = path.read_text(errors="replace")

    # Read the stage's own count
    if "log" in texts:
        summary = re.findall(r"FLW-0718\] ECO: (\d+) router violations, (\d+) antenna violations, "
                             r"(\d+) changed nets without wiring, (\d+) trunk-rule nets with a one-point segment, "
                             r"after (\d+) routes", texts["log"])
        if not summary:
            faults.append("the log has no FLW-0718 count: the stage did not reach its end")
        else:
            router, antenna, unrouted, broken, routes = (int(value) for value in summary[-1])
            print(f"eco_gate: stage count after {routes} routes: {router} router, {antenna} antenna, "
                  f"{unrouted} unrouted, {broken} trunk-rule nets with a one-point segment")
            for count, what in ((router, "router violations"), (antenna, "antenna violations"),
                                (unrouted, "changed nets without wiring"),
                                (broken, "trunk-rule nets with a one-point segment")):
                if count:
                    faults.append(f"{count} {what} (stage count)")

    # Count the reports' entries
    if "drc" in texts:
        router = len(re.findall(r"^violation type:", texts["drc"], re.M))
        print(f"eco_gate: {router} router violations in {args.drc}")
        if router:
            faults.append(f"{router} router violations in {args.drc}")
    if "antennas" in texts:
        nets = re.findall(r"^Net: (\S+)", texts["antennas"], re.M)
        print(f"eco_gate: {len(nets)} nets with antenna violations in {args.antennas}")
        if nets:
            faults.append(f"{len(nets)} nets with antenna violations in {args.antennas}, first {nets[0]}")

    for fault in faults:
        print(f"eco_gate: FAIL: {fault}")
    if faults:
        return 1
    print("eco_gate: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
