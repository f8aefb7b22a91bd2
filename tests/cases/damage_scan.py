#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_scan_chains import verilog_name


def scan_input(text, name):
    """Span of the net on the SI pin of the named scan flop."""
    match = re.search(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(([^;]*?)\.SI\((.*?)\)\);",
                      text, re.M | re.S)
    if not match:
        sys.exit(f"damage_scan: no scan flop {name} in the netlist")
    return match.span(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="clean final netlist")
    parser.add_argument("chains", help="chain order written by make check-scan (chains.txt)")
    parser.add_argument("out", help="damaged netlist")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    if Path(args.out).resolve().parent == Path(args.netlist).resolve().parent:
        sys.exit("damage_scan: the damaged netlist must not go beside the clean one")

    # FLOPS A, B AND C IN A ROW
    flops = {}
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split(maxsplit=4)
        if fields[0] == "flop" and int(fields[1]) == args.chain:
            flops[int(fields[2])] = fields[4]
    names = [flops.get(args.position + offset) for offset in range(3)]
    if None in names:
        sys.exit(f"damage_scan: chain {args.chain} has no three flops from position {args.position}")

    # SWAP A AND B
    # The scan inputs of A, B and C rotate, so that the chain runs ... B A C
    # and keeps its length. A pure swap of two SI nets would close a loop.
    text = Path(args.netlist).read_text()
    spans = [scan_input(text, name) for name in names]
    nets = [text[start:end] for start, end in spans]
    replacement = {spans[0]: nets[2], spans[1]: nets[0], spans[2]: nets[1]}
    for (start, end) in sorted(replacement, reverse=True):
        text = text[:start] + replacement[(start, end)] + text[end:]
    Path(args.out).write_text(text)
    for name, old, new in zip(names, nets, (nets[2], nets[0], nets[1])):
        print(f"damage_scan: {name.replace(chr(92), '')} SI {old.strip()} -> {new.strip()}")
    print(f"damage_scan: chain {args.chain} positions {args.position} and {args.position + 1} swapped in {args.out}")


if __name__ == "__main__":
    main()
