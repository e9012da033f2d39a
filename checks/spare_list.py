#!/usr/bin/env python3
"""List the spare cells of a routed DEF with their master, cluster and location."""

import argparse
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")


def components(text):
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.MULTILINE)
    if not start or not end or end.start() < start.end():
        raise ValueError("no COMPONENTS section")
    entries = [entry.strip() for entry in text[start.end():end.start()].split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(start.group(1)):
        raise ValueError(f"COMPONENTS declares {start.group(1)} entries and holds {len(entries)}")
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"cannot read the component entry '{entry[:60]}'")
        yield fields[1], fields[2], entry


def spares(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    scale = int(units.group(1))

    rows = []
    for name, master, entry in components(text):
        name = name.replace("\\", "")
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise ValueError(f"{name} does not follow spare_<col>_<row>_<function>_<n>")
        place = PLACEMENT.search(entry)
        if not place:
            raise ValueError(f"{name} is not placed")
        column, row, function, index = match.groups()
        rows.append((int(column), int(row), function, int(index), name, master,
                     int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = spares(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"spare list: {args.def_file}: {error}")
    if not rows:
        sys.exit(f"spare list: {args.def_file} has no spare cells")

    lines = [f"{'instance':<28} {'master':<22} {'cluster':<8} {'x_um':>9} {'y_um':>9} orient"]
    for column, row, _, _, name, master, x, y, orient in rows:
        lines.append(f"{name:<28} {master:<22} {f'{column}_{row}':<8} {x:9.3f} {y:9.3f} {orient}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    clusters = len({(row[0], row[1]) for row in rows})
    print(f"spare list: {len(rows)} spare cells in {clusters} clusters, written to {args.out}")


if __name__ == "__main__":
    main()
