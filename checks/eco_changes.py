#!/usr/bin/env python3
"""Instances that an ECO changed against its start layout, by kind, and their share."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Fill is removed and placed anew by every ECO that touches the rows, and taps carry no
# logic, so neither is counted. Everything else that is placed counts, the SRAMs too.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def placed_instances(path):
    """{name: (master, x, y, orientation)} of the placed cells of a DEF, fill and taps left out."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    found = {}
    for name, master, rest in COMPONENT.findall(section.group(1)):
        place = PLACE.search(rest)
        if place and not PHYSICAL.match(master):
            found[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    return found


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--limit", type=float, default=5.0, help="most changed instances, in percent of the start's")
    args = parser.parse_args()

    start = placed_instances(args.start)
    final = placed_instances(args.final)
    if not start:
        sys.exit(f"{args.start}: no placed instance")

    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    resized = sorted(name for name in start.keys() & final.keys() if start[name][0] != final[name][0])
    moved = sorted(name for name in start.keys() & final.keys() if start[name][1:] != final[name][1:])
    changed = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(changed) / len(start)

    print(f"start {args.start}: {len(start)} placed instances without fill and taps")
    print(f"final {args.final}: {len(final)}")
    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    kinds = Counter(f"added {kind(final[name][0])}" for name in added)
    kinds.update(f"removed {kind(start[name][0])}" for name in removed)
    kinds.update(f"{kind(start[name][0])} to {kind(final[name][0])}" if kind(start[name][0]) != kind(final[name][0])
                 else f"{start[name][0]} to {final[name][0]}" for name in resized)
    for line, count in sorted(kinds.items()):
        print(f"  {line:48s} {count:6d}")
    for name in moved[:10]:
        print(f"  moved {name}: {start[name][1:]} to {final[name][1:]}")
    print(f"changed instances: {len(changed)} of {len(start)} ({share:.2f}%), limit {args.limit:g}%")
    if share > args.limit:
        print(f"FAIL: {share:.2f}% of the placed instances changed")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
