#!/usr/bin/env python3
"""Copy a netlist with one reset-qualified register cut from its reset logic, for the reset simulation to catch.

The register's D pin is taken off the gate that qualifies it with the reset and fed from
its own output, so no reset ever reaches it.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", default="g_east[3].u_east_port.east_req_valid$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.compile(r"(\w+_ASAP7_75t_\w+)\s+\\" + re.escape(args.register) + r"\S*\s*\(([^;]*)\);")
    match = header.search(text)
    if not match:
        sys.exit(f"{args.register} not found in {args.netlist}")
    pins = match.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not output or not data:
        sys.exit(f"{args.register} has no QN and D pins: {match.group(1)}")
    cut = pins[:data.start(1)] + output.group(1).strip() + pins[data.end(1):]
    text = text[:match.start(2)] + cut + text[match.end(2):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: {match.group(1)} {args.register} now loads its own QN "
          f"({output.group(1).strip()}) in place of {data.group(1).strip()}")


if __name__ == "__main__":
    main()
