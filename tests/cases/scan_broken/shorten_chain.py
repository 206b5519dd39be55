"""Copy of a netlist in which one scan chain skips one flip-flop."""
import pathlib
import re
import sys


def instance_span(text, name):
    """Return the start and end of an instance in a netlist from write_verilog."""
    plain = name.replace("\\", "")
    identifier = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "
    match = re.search(r"^ \S+ " + re.escape(identifier) + r" *\(", text, re.M)
    if not match:
        return None
    return match.start(), text.index(");", match.end()) + 2


def scan_input(text, span):
    match = re.search(r"\.SCD\((.*?)\)[,)]", text[span[0]:span[1]], re.S)
    return match and match.group(1)


def main(argv):
    if len(argv) != 5:
        print("usage: shorten_chain.py NETLIST CHAINS CHAIN COPY", file=sys.stderr)
        return 2
    netlist, chains, chain, copy = pathlib.Path(argv[1]), pathlib.Path(argv[2]), argv[3], pathlib.Path(argv[4])
    text = netlist.read_text()

    # Pick the middle flip-flop of the chain and its successor
    order = [line.split()[2] for line in chains.read_text().splitlines()
             if line.split() and line.split()[0] == chain]
    if len(order) < 3:
        print(f"shorten_chain: FAIL: chain {chain} has {len(order)} flip-flops, at least 3 needed")
        return 1
    skipped = len(order) // 2
    spans = [instance_span(text, order[position]) for position in (skipped, skipped + 1)]
    if None in spans:
        print(f"shorten_chain: FAIL: flip-flops {order[skipped]} or {order[skipped + 1]} not in {netlist}")
        return 1

    # Feed the successor from the net that feeds the skipped flip-flop
    source = scan_input(text, spans[0])
    if not source or not scan_input(text, spans[1]):
        print("shorten_chain: FAIL: no SCD connection found")
        return 1
    start, end = spans[1]
    patched = re.sub(r"\.SCD\(.*?\)(?=[,)])", lambda _: f".SCD({source})", text[start:end], count=1, flags=re.S)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:start] + patched + text[end:])
    print(f"shorten_chain: chain {chain} skips position {skipped} ({order[skipped]}),"
          f" {len(order) - 1} of {len(order)} flip-flops left, copy in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
