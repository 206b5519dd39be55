"""Scan shift simulation of a netlist through every chain of its chain list."""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = ROOT / "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
TESTBENCH = ROOT / "tb/scan_shift_tb.sv"
LINE = re.compile(r"^(\d+) (\d+) (\S+) (yes|no)$")


def fail(text):
    print(f"scan_sim: FAIL: {text}")
    return 1


def read_chains(path):
    """Return each chain's length and inversion parity, or an error text."""
    positions = {}
    parity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            return None, f"{path}:{number}: unreadable line: {line}"
        chain, position = int(match[1]), int(match[2])
        positions.setdefault(chain, []).append(position)
        parity[chain] = parity.get(chain, 0) ^ (match[4] == "yes")
    if not positions:
        return None, f"{path}: no chains"
    if sorted(positions) != list(range(len(positions))):
        return None, f"{path}: chains {sorted(positions)} are not numbered from 0 without a gap"
    chains = []
    for chain in range(len(positions)):
        if positions[chain] != list(range(len(positions[chain]))):
            return None, f"{path}: positions of chain {chain} do not run from 0 without a gap"
        chains.append((len(positions[chain]), parity[chain]))
    return chains, None


def run(command, log, limit, echo):
    """Run a command with its output in a log, echo the lines that start with
    echo, and return its exit code (None after the time limit) and output."""
    print("scan_sim: running " + " ".join(str(part) for part in command[:3]) + " ...", flush=True)
    start = time.monotonic()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        log.write_text(f"{error}\n")
        print(f"scan_sim: cannot start {command[0]}: {error}", flush=True)
        return -1, ""
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(limit, stop)
    timer.start()
    with process:
        for line in process.stdout:
            lines.append(line)
            if echo and line.startswith(echo):
                print(line, end="", flush=True)
        process.wait()
    timer.cancel()
    output = "".join(lines)
    log.write_text(output)
    print(f"scan_sim: took {time.monotonic() - start:.0f} s, log in {log}", flush=True)
    return (None if expired.is_set() else process.returncode), output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--checked-bits", type=int, default=256)
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, TESTBENCH, SRAM_MODEL,
                 CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v"):
        if not path.is_file():
            return fail(f"missing input {path}")
    chains, error = read_chains(arguments.chains)
    if error:
        return fail(error)
    print(f"scan_sim: {len(chains)} chains in {arguments.chains}: "
          + ", ".join(f"{length}{' inverted' if parity else ''}" for length, parity in chains))

    # Check that the list covers every scan_out port of the netlist
    ports = re.search(r"^ *output \[(\d+):0\] scan_out;", arguments.netlist.read_text(), re.M)
    if not ports:
        return fail(f"{arguments.netlist} has no scan_out bus")
    if int(ports[1]) + 1 != len(chains):
        return fail(f"{arguments.netlist} has {int(ports[1]) + 1} scan_out ports for {len(chains)} chains")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Compile with the kit's functional cell models, flip-flops 1 ns from the
    # clock and every other cell without delay, so a zero-delay clock tree
    # cannot race the data
    image = arguments.out / "scan_shift.vvp"
    longest = max(length for length, _ in chains)
    code, _ = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
                   "-s", "scan_shift_tb", "-o", image,
                   f"-Pscan_shift_tb.CHAINS={len(chains)}",
                   f"-Pscan_shift_tb.MAX_LENGTH={longest}",
                   f"-Pscan_shift_tb.CHECKED_BITS={arguments.checked_bits}",
                   TESTBENCH, SRAM_MODEL, arguments.netlist,
                   CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v"],
                  arguments.out / "compile.log", arguments.time_limit, None)
    if code is None:
        return fail(f"compilation ran past {arguments.time_limit} s")
    if code != 0:
        return fail(f"compilation failed, see {arguments.out / 'compile.log'}")

    # Shift every chain at once
    plusargs = []
    for chain, (length, parity) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={parity}"]
    code, output = run(["vvp", "-n", image] + plusargs, arguments.out / "simulation.log",
                       arguments.time_limit, "scan_shift:")
    if code is None:
        return fail(f"simulation ran past {arguments.time_limit} s")

    # Every chain needs its own verdict, and the run its closing line
    verdicts = {}
    for match in re.finditer(r"^scan_shift: chain (\d+) length (\d+) (PASS|FAIL)", output, re.M):
        verdicts[int(match[1])] = (int(match[2]), match[3])
    failed = 0
    for chain, (length, _) in enumerate(chains):
        if chain not in verdicts:
            print(f"scan_sim: FAIL: chain {chain} has no verdict")
            failed += 1
        elif verdicts[chain] != (length, "PASS"):
            failed += 1
    closed = re.search(rf"^scan_shift: PASSED: {len(chains)} chains$", output, re.M)
    if code != 0:
        print(f"scan_sim: FAIL: the simulator exited with {code}")
    if failed or not closed or code != 0:
        print(f"scan_sim: FAILED: {failed} of {len(chains)} chains")
        return 1
    print(f"scan_sim: PASSED: {len(chains)} chains, lengths "
          + " ".join(str(length) for length, _ in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
