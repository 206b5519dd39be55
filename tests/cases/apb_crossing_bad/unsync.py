#!/usr/bin/env python3
"""Copy of the top whose APB slave reads the core reset state without a synchronizer."""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

RESET = """  // Core reset state asserted at once in the APB domain
  logic core_reset_unsync;

  reset_sync u_rst_core_unsync (
    .clk       (apb_pclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_unsync)
  );

"""


def main(argv):
    if len(argv) != 2:
        print("usage: unsync.py COPY", file=sys.stderr)
        return 2
    # Take the port's name from the checker's bind, where alone it is written
    bind = (ROOT / "tb/apb_crossing_bind.sv").read_text()
    names = re.findall(r"\.core_reset_n\s*\((\w+)\)", bind)
    if len(names) != 1:
        print("unsync: FAIL: no single core_reset_n connection in tb/apb_crossing_bind.sv")
        return 1
    port = names[0]
    text = (ROOT / "rtl/biebrza_src.sv").read_text()

    # Find the APB slave and its core reset connection, each exactly once
    slave = re.compile(r"^  src_apb u_apb \(\n", re.MULTILINE)
    if len(slave.findall(text)) != 1:
        print("unsync: FAIL: the src_apb instance u_apb is not found exactly once")
        return 1
    start = slave.search(text).start()
    end = text.index(");", start)
    connection = re.compile(r"(\." + port + r"\s*\()[^()]*(\))")
    if len(connection.findall(text[start:end])) != 1:
        print(f"unsync: FAIL: port {port} of u_apb is not connected exactly once")
        return 1

    # Drive that port from a reset synchronizer, which asserts asynchronously
    instance = connection.sub(r"\1core_reset_unsync\2", text[start:end])
    copy = pathlib.Path(argv[1])
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:start] + RESET + instance + text[end:])
    print(f"unsync: wrote {copy} with {port} of u_apb from reset_sync u_rst_core_unsync")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
