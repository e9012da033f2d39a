#!/usr/bin/env python3
"""Base cells that a metal-only ECO moved or changed: every component, fill and taps included, and the pins and outline."""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no {name} section")
    return match.group(2)


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    components = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", section(text, "COMPONENTS", path)):
        if not chunk.strip():
            continue
        match = COMPONENT.match(chunk)
        place = PLACE.search(chunk) if match else None
        if not place:
            sys.exit(f"{path}: unparsed component {chunk[:100]!r}")
        components[match.group(1)] = (match.group(2), place.group(1), place.group(2), place.group(3), place.group(4))
    pins = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", section(text, "PINS", path)):
        if chunk.strip():
            words = chunk.split()
            pins[words[1]] = " ".join(words)
    rows = re.findall(r"^ROW .*;$", text, re.M)
    return die.group(0), rows, components, pins


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    start_die, start_rows, start, start_pins = read(args.start)
    final_die, final_rows, final, final_pins = read(args.final)
    if not start:
        sys.exit(f"{args.start}: no components")

    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    common = start.keys() & final.keys()
    remastered = sorted(name for name in common if start[name][0] != final[name][0])
    moved = sorted(name for name in common if start[name][2:] != final[name][2:])
    status = sorted(name for name in common if start[name][1] != final[name][1])
    pins = sorted(name for name in start_pins.keys() | final_pins.keys() if start_pins.get(name) != final_pins.get(name))
    kinds = Counter(kind(start[name][0]) for name in start)

    print(f"start {args.start}: {len(start)} components "
          f"({kinds['TAPCELL']} taps, {sum(n for k, n in kinds.items() if re.match(r'^(FILLER|DECAP)', k))} fill)")
    print(f"final {args.final}: {len(final)} components")
    print(f"added {len(added)}, removed {len(removed)}, other master {len(remastered)}, "
          f"moved or turned {len(moved)}, other placement status {len(status)}")
    print(f"pins changed: {len(pins)}; outline {'same' if start_die == final_die else 'changed'}; "
          f"rows {'same' if start_rows == final_rows else 'changed'}")
    for label, names, table in (("added", added, final), ("removed", removed, start), ("other master", remastered, final),
                                ("moved", moved, final), ("status", status, final)):
        for name in names[:10]:
            print(f"  {label} {name}: {start.get(name)} to {final.get(name)}")
    for name in pins[:10]:
        print(f"  pin {name}")
    count = len(added) + len(removed) + len(remastered) + len(moved) + len(status)
    print(f"base cells changed: {count}")
    if count or pins or start_die != final_die or start_rows != final_rows:
        print("FAIL: the ECO changed the base layers")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
