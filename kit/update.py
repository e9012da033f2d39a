#!/usr/bin/env python3
"""Make the kit update from the installed ASAP7 platform: wire capacitance 10% higher on M1 to M5,
and the banned cells with their dont_use list."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CAP_SCALE = 1.10
SCALED_LAYERS = {1, 2, 3, 4, 5}
MIN_AOI_INPUTS = 5
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def scale_layer_rc(source, target):
    """setRC.tcl with the capacitance of every set_layer_rc on M1 to M5 scaled."""
    lines = []
    scaled = 0
    for line in source.read_text().splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)(\S+)(.*)$", line)
        if match and int(match.group(2)) in SCALED_LAYERS:
            value = float(match.group(3)) * CAP_SCALE
            line = f"{match.group(1)}{value:.6E}{match.group(4)}"
            scaled += 1
        lines.append(line)
    if scaled != len(SCALED_LAYERS):
        sys.exit(f"{source}: found {scaled} of the {len(SCALED_LAYERS)} layers to scale")
    header = (f"# {source} with the capacitance of M1 to M5 scaled by {CAP_SCALE:.2f} for the kit update, "
              "written by kit/update.py")
    target.write_text("\n".join([header] + lines) + "\n")
    return scaled


def scale_extraction_rules(source, target):
    """OpenRCX rules with the coupling and fringe columns of M1 to M5 wires scaled.

    Rows are distance, coupling, fringe and resistance. RESOVER tables hold resistance
    alone and stay as they are.
    """
    out = []
    layer = None
    kind = None
    in_table = False
    rows = 0
    for line in source.read_text().splitlines():
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer, kind = int(header.group(1)), header.group(2)
        elif line.startswith("DIST"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and layer in SCALED_LAYERS and kind != "RESOVER":
            fields = line.split()
            if len(fields) == 4:
                fields[1] = f"{float(fields[1]) * CAP_SCALE:.6g}"
                fields[2] = f"{float(fields[2]) * CAP_SCALE:.6g}"
                line = " ".join(fields)
                rows += 1
        out.append(line)
    if rows == 0:
        sys.exit(f"{source}: no capacitance rows of M1 to M5 found")
    target.write_text("\n".join(out) + "\n")
    return rows


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(text):
    """(name, body) of every cell group, split at the next cell."""
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def input_count(body):
    count = 0
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)^\s*\}', body, re.M | re.S):
        if re.search(r"direction\s*:\s*\"?input", pin.group(2)):
            count += 1
    return count


def banned_cells(lib_dir):
    banned = {}
    files = sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_*.lib*"))
    if not files:
        sys.exit(f"no SS Liberty files in {lib_dir}")
    for path in files:
        text = read_liberty(path)
        for name, body in liberty_cells(text):
            if name.endswith("_ASAP7_75t_SL") and SEQUENTIAL.search(body):
                banned[name] = ("SLVT sequential", path.name)
            elif re.match(r"(AOI|OAI)\d", name):
                inputs = input_count(body)
                if inputs >= MIN_AOI_INPUTS:
                    banned[name] = (f"{name[:3]} of {inputs} inputs", path.name)
    return banned


def netlist_masters(path):
    counts = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="count the banned cells in this netlist, and fail on any")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layers = scale_layer_rc(platform / "setRC.tcl", out / "setRC.tcl")
    rows = scale_extraction_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    print(f"setRC.tcl: {layers} layers scaled; rcx_patterns.rules: {rows} rows scaled")

    banned = banned_cells(platform / "lib" / "NLDM")
    with open(out / "banned_cells.txt", "w") as listing:
        listing.write("# cells banned by the kit update, from the installed Liberty, written by kit/update.py\n")
        for name in sorted(banned):
            reason, source = banned[name]
            listing.write(f"{name:36s} {reason:22s} {source}\n")
    (out / "dont_use.txt").write_text("\n".join(sorted(banned)) + "\n")
    kinds = {}
    for reason, _ in banned.values():
        key = "SLVT sequential" if reason.startswith("SLVT") else f"{reason[:3]} of 5 or more inputs"
        kinds[key] = kinds.get(key, 0) + 1
    print(f"banned cells: {len(banned)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})")

    if args.netlist:
        masters = netlist_masters(args.netlist)
        found = {name: count for name, count in masters.items() if name in banned}
        total = sum(masters.values())
        slvt = sum(count for name, count in masters.items() if name.endswith("_SL"))
        report = [f"{args.netlist}: {total} cells, {slvt} SLVT ({100.0 * slvt / total:.1f}%), "
                  f"{sum(found.values())} banned"]
        report += [f"  {name:36s} {count:6d}" for name, count in sorted(found.items())]
        (out / "banned_in_netlist.rpt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
        if found:
            sys.exit(1)


if __name__ == "__main__":
    main()
