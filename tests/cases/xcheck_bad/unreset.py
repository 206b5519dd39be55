"""Copy of the frame sender whose frm_valid register has no reset."""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]


def main(argv):
    if len(argv) != 2:
        print("usage: unreset.py COPY", file=sys.stderr)
        return 2
    text = (ROOT / "rtl/src_frame_tx.sv").read_text()

    # Drop the reset assignment of frm_valid, which must be there exactly once
    pattern = re.compile(r"^ *frm_valid *<= *1'b0;\n", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"unreset: FAIL: {len(found)} reset assignments of frm_valid found, 1 expected")
        return 1
    copy = pathlib.Path(argv[1])
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(pattern.sub("", text))
    print(f"unreset: wrote {copy} without the reset of frm_valid")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
