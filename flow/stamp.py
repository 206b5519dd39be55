"""Content stamp of a flow stage's inputs.

Writes a digest of the named files to STAMP, and rewrites STAMP only when the
digest changes. A stage that depends on its stamp then reruns when the content
of an input changes, and not when a checkout only renews the files' dates.
"""
import hashlib
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 3:
        print("usage: stamp.py STAMP FILE...", file=sys.stderr)
        return 2
    stamp = Path(argv[1])
    lines = []
    for name in sorted(set(argv[2:])):
        path = Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}\n")
    text = "".join(lines)
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
