"""Placed timing gate.

Reads the summary that flow/report_place.tcl writes and fails unless the
worst setup slack at ss_100C_1v60 is at least the limit: -5% of the
13.333 ns period, -0.667 ns, unless another is given.
"""
import re
import sys


def main(argv):
    if len(argv) not in (2, 3):
        print("usage: place_timing_gate.py REPORT [LIMIT_NS]", file=sys.stderr)
        return 2
    path = argv[1]
    limit = float(argv[2]) if len(argv) == 3 else -0.05 * 13.333
    try:
        text = open(path).read()
    except OSError as error:
        print(f"place_timing_gate: FAIL: cannot read {path}: {error}")
        return 1
    found = re.search(r"^WNS (-?\d+\.\d+) ns, TNS (-?\d+\.\d+) ns, (\d+) failing endpoints$", text, re.M)
    if not found:
        print(f"place_timing_gate: FAIL: no WNS line in {path}")
        return 1
    wns, tns, failing = float(found[1]), float(found[2]), int(found[3])
    verdict = "ok" if wns >= limit else "FAIL"
    print(f"place_timing_gate: {verdict}: WNS {wns:.3f} ns (limit {limit:.3f} ns), "
          f"TNS {tns:.3f} ns, {failing} failing endpoints")
    return 0 if wns >= limit else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
