#!/usr/bin/env python3
"""Copy a stitched netlist with one fault in one scan chain, for the scan shift simulation to catch."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--listing", required=True, help="chain listing of the layout")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--fault", choices=["cut", "scan-enable"], default="cut",
                        help="cut: the SI pin of the chain's middle flop is left open; "
                             "scan-enable: that flop's SE pin is tied low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chain = sorted((int(position), name) for number, position, name, *_ in
                   (line.split() for line in Path(args.listing).read_text().splitlines()
                    if line.strip() and not line.startswith("#"))
                   if int(number) == args.chain)
    if not chain:
        sys.exit(f"chain {args.chain} is not in {args.listing}")
    position, flop = chain[len(chain) // 2]

    text = Path(args.netlist).read_text()
    instance = re.compile(r"(\w+_ASAP7_75t_\w+)\s+\\" + re.escape(flop) + r"\s+\(([^;]*)\);")
    match = instance.search(text)
    if not match:
        sys.exit(f"{flop} not found in {args.netlist}")
    pin, value = ("SI", "") if args.fault == "cut" else ("SE", "1'b0")
    pins, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({value})", match.group(2))
    if count != 1:
        sys.exit(f"{flop} has no {pin} pin")
    text = text[:match.start(2)] + pins + text[match.end(2):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: chain {args.chain} position {position} of {len(chain)}, {flop} "
          f"with {pin} {'left open' if args.fault == 'cut' else 'tied low'}")


if __name__ == "__main__":
    main()
