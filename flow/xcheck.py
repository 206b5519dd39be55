"""Four-state check of the control outputs after reset."""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODELS = ["tb/sky130_fd_sc_hd__sdlclkp_2.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
BENCH = "tb/xcheck_tb.sv"


def say(text):
    print(f"xcheck: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="compile COPY in place of the RTL file FILE")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # Read the source list
    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = list(design["files"])
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL: cannot read the source list in design.json: {error}")
        return 1
    if top != "biebrza_src":
        say(f"FAIL: design.json names top {top}, the bench instantiates biebrza_src")
        return 1

    # Substitute the given copies
    for item in args.replace:
        name, _, copy = item.partition("=")
        if name not in files or not copy:
            say(f"FAIL: --replace {item} names no file of design.json")
            return 1
        files[files.index(name)] = str(pathlib.Path(copy).resolve())
        say(f"compiling {copy} in place of {name}")
    sources = [BENCH] + MODELS + files
    missing = [name for name in sources if not (ROOT / name).is_file()]
    if missing:
        say(f"FAIL: missing sources: {' '.join(missing)}")
        return 1

    # Compile
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    image = out / "xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-s", "xcheck_tb",
                       "-o", str(image)] + [str(ROOT / name) for name in sources]
    say(f"compiling {len(sources)} files into {image}")
    try:
        result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True,
                                timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: iverilog did not run: {error}")
        return 1
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        say(f"FAIL: iverilog exited with {result.returncode}")
        return 1

    # Simulate
    say("running vvp")
    try:
        result = subprocess.run(["vvp", "-n", str(image)], cwd=out, capture_output=True,
                                text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: vvp did not finish: {error}")
        return 1
    (out / "vvp.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("xcheck: "):
            print(line)
    failed = [line for line in lines if line.startswith("xcheck: FAIL")]
    passed = "xcheck: PASSED" in lines
    if result.returncode != 0:
        say(f"FAIL: vvp exited with {result.returncode}")
        return 1
    if failed or not passed:
        if not passed and not failed:
            say("FAIL: the bench printed no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
