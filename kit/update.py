#!/usr/bin/env python3
"""Make the kit update from the installed ASAP7 platform: wire capacitance 10% higher on M1 to M5,
and Liberty at SS, TT and FF in which the banned cells are marked dont_use."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CAP_SCALE = 1.10
SCALED_LAYERS = {1, 2, 3, 4, 5}
MIN_AOI_INPUTS = 5
# AND-OR-invert and OR-AND-invert cells: AOI221, OAI33 and the like, and the compound
# names of the same kind, such as A2O1A1O1I
AND_OR_INVERT = re.compile(r"(AOI|OAI)\d|([AO]\d)+I")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)
CORNERS = ("SS", "TT", "FF")
GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
CELL_START = re.compile(r'^(\s*)cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
DONT_USE = re.compile(r"^\s*dont_use\s*:")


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
            elif AND_OR_INVERT.match(name):
                inputs = input_count(body)
                if inputs >= MIN_AOI_INPUTS:
                    kind = "AOI" if name.startswith("A") else "OAI"
                    banned[name] = (f"{kind} of {inputs} inputs", path.name)
    return banned


def flow_settings(path):
    """The Vt flavors and the SRAM cell that the layout flow reads, from its settings."""
    text = Path(path).read_text()
    flavors = re.search(r"^set vt_flavors \{([^}]*)\}", text, re.M)
    sram = re.search(r"^set sram_cell (\S+)", text, re.M)
    if not flavors or not sram:
        sys.exit(f"{path}: vt_flavors or sram_cell not found")
    return flavors.group(1).split(), sram.group(1)


def flow_liberty(lib_dir, flavors, sram):
    """Every Liberty file that the flow reads, chosen as flow/setup.tcl chooses them."""
    files = []
    for corner in CORNERS:
        for flavor in flavors:
            for group in GROUPS:
                found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{flavor}VT_{corner}_nldm_2*"))
                if not found:
                    sys.exit(f"no {group} Liberty of {flavor}VT at {corner} in {lib_dir}")
                files.append(found[0])
    return files + [Path(lib_dir) / f"{sram}.lib"]


def write_liberty(source, target, banned):
    """A plain copy of one Liberty file, with dont_use : true in each banned cell.

    A banned cell keeps its timing, so that the instances still in a layout can be timed
    while they are replaced. Returns the names of the cells marked.
    """
    marked = []
    inside = None
    with open(target, "w") as out:
        for line in read_liberty(source).splitlines(keepends=True):
            start = CELL_START.match(line)
            if start:
                inside = start.group(2) if start.group(2) in banned else None
                out.write(line)
                if inside:
                    out.write(f"{start.group(1)}  dont_use : true ;\n")
                    marked.append(inside)
                continue
            if inside and DONT_USE.match(line):
                continue
            out.write(line)
    return marked


def netlist_masters(path):
    counts = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def count_netlist(path, banned, max_slvt, allow_banned=False):
    """Report lines on the banned cells and the SLVT share of a netlist, and whether it passes.

    With allow_banned, banned instances are counted and reported but do not fail the netlist:
    the routed build is made with the kit as issued, and only the ECO's netlist must have none.
    """
    masters = netlist_masters(path)
    found = {name: count for name, count in masters.items() if name in banned}
    total = sum(masters.values())
    if not total:
        return [f"{path}: no ASAP7 cell found"], False
    slvt = sum(count for name, count in masters.items() if name.endswith("_SL"))
    share = 100.0 * slvt / total
    report = [f"{path}: {total} cells, {slvt} SLVT ({share:.1f}%), {sum(found.values())} banned"]
    report += [f"  {name:36s} {count:6d}" for name, count in sorted(found.items())]
    if share > max_slvt:
        report.append(f"SLVT share {share:.1f}% is over {max_slvt:g}%")
    if found and allow_banned:
        report.append(f"{sum(found.values())} banned instances counted, for the ECO to replace")
    return report, (allow_banned or not found) and share <= max_slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--settings", default="flow/settings.tcl", help="the layout flow's settings")
    parser.add_argument("--out", help="folder of the kit update; without it only the netlist is counted")
    parser.add_argument("--netlist", help="count the banned cells in this netlist, and fail on any unless --allow-banned")
    parser.add_argument("--allow-banned", action="store_true",
                        help="count the banned instances of --netlist without failing on them")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share of the netlist's cells, in percent")
    args = parser.parse_args()
    if not args.out and not args.netlist:
        parser.error("give --out, --netlist or both")

    platform = Path(args.platform)
    banned = banned_cells(platform / "lib" / "NLDM")
    kinds = {}
    for reason, _ in banned.values():
        key = "SLVT sequential" if reason.startswith("SLVT") else f"{reason[:3]} of 5 or more inputs"
        kinds[key] = kinds.get(key, 0) + 1
    print(f"banned cells: {len(banned)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})")

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        layers = scale_layer_rc(platform / "setRC.tcl", out / "setRC.tcl")
        rows = scale_extraction_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
        print(f"setRC.tcl: {layers} layers scaled; rcx_patterns.rules: {rows} rows scaled")

        with open(out / "banned_cells.txt", "w") as listing:
            listing.write("# cells banned by the kit update, from the installed Liberty, written by kit/update.py\n")
            for name in sorted(banned):
                reason, source = banned[name]
                listing.write(f"{name:36s} {reason:22s} {source}\n")
        (out / "dont_use.txt").write_text("\n".join(sorted(banned)) + "\n")

        # Liberty under the same names, uncompressed
        flavors, sram = flow_settings(args.settings)
        lib_out = out / "lib"
        lib_out.mkdir(exist_ok=True)
        marks = {corner: 0 for corner in CORNERS}
        for source in flow_liberty(platform / "lib" / "NLDM", flavors, sram):
            name = source.name[:-3] if source.name.endswith(".gz") else source.name
            marked = write_liberty(source, lib_out / name, banned)
            for corner in CORNERS:
                if f"_{corner}_" in name:
                    marks[corner] += len(marked)
        files = len(list(lib_out.glob("*.lib")))
        print(f"Liberty: {files} files in {lib_out}, dont_use on "
              + ", ".join(f"{count} cells at {corner}" for corner, count in marks.items()))
        if len(set(marks.values())) != 1 or not marks["SS"]:
            sys.exit("the corners' Liberty do not mark the same number of banned cells")

    if args.netlist:
        report, passed = count_netlist(args.netlist, banned, args.max_slvt, args.allow_banned)
        if args.out:
            (Path(args.out) / "banned_in_netlist.rpt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
        if not passed:
            sys.exit(1)


if __name__ == "__main__":
    main()
