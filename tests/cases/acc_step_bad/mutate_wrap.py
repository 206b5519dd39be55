"""Copy of the steering whose wrapped sum is one LSB high."""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]


def main(argv):
    if len(argv) != 2:
        print("usage: mutate_wrap.py COPY", file=sys.stderr)
        return 2
    text = (ROOT / "rtl/src_steer.sv").read_text()

    # Raise the folded constant of the wrapped sum, which must be there exactly once
    pattern = re.compile(r"(localparam logic \[48:0\] STEP_WRAP *= 49'\(NOMINAL\) - MODULUS)(;)")
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"mutate_wrap: FAIL: {len(found)} definitions of STEP_WRAP found, 1 expected")
        return 1
    copy = pathlib.Path(argv[1])
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(pattern.sub(r"\1 + 49'd1\2", text))
    print(f"mutate_wrap: wrote {copy} with STEP_WRAP one LSB (2^-40 samples) high")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
