#!/usr/bin/env python3
"""Hold-repair cells of a routed build by the class of the endpoints they serve."""

import argparse
import json
import math
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CORE_CLOCK = "clk_core"

CLASSES = {
    "scan_leaf": "a. scan SI, same clock leaf",
    "scan_branch": "b. scan SI, across leaves of one branch",
    "scan_branches": "b. scan SI, across branches",
    "scan_clocks": "c. scan SI, across clocks",
    "sram": "d. SRAM inputs",
    "input": "e. input ports",
    "register": "f. register to register",
    "cfg": "g. clk_cfg and between the clocks",
    "scan_en": "h. scan_en to SE pins, in shift",
    "output": "output ports",
}

# largest gap allowed between the power table with the SRAM figures and the sign-off total, in mW
POWER_TOLERANCE_MW = 0.001


class CheckFailed(Exception):
    pass


def read_table(path, columns):
    """Rows of a tab-separated file as dicts, after its comment lines and header."""
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    rows = []
    comments = []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            comments.append(line[1:].strip())
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header[:len(columns)] != columns:
                raise CheckFailed(f"{path}: header {header} does not start with {columns}")
            continue
        if len(fields) != len(header):
            raise CheckFailed(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        rows.append(dict(zip(header, fields)))
    if header is None:
        raise CheckFailed(f"{path} has no header")
    return rows, comments


def read_chains(path):
    """The register or port that feeds each scan flop's SI, from the scan listing."""
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    listed = defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckFailed(f"{path}:{number}: cannot read '{line}'")
        listed[int(fields[0])][int(fields[1])] = fields[2]
    source = {}
    for chain, flops in listed.items():
        if sorted(flops) != list(range(len(flops))):
            raise CheckFailed(f"{path}: chain {chain} has gaps in its positions")
        previous = f"port:scan_in[{chain}]"
        for position in range(len(flops)):
            source[flops[position]] = previous
            previous = flops[position]
    return source


def block_power(power_path, report_path, limits_path):
    """Power of each instance in mW, and the block's total, checked against the sign-off report."""
    rows, _ = read_table(power_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    try:
        power = {row["instance"]: (row["cell"], float(row["total_w"]) * 1e3) for row in rows}
    except ValueError as error:
        raise CheckFailed(f"{power_path}: {error}") from error
    for path in (report_path, limits_path):
        if not Path(path).is_file():
            raise CheckFailed(f"{path} is missing")
    figures = json.loads(Path(report_path).read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise CheckFailed(f"{report_path} has no power_mw figure")

    # The sign-off adds power.macro_mw for each SRAM on top of the Liberty power in the table.
    limits = tomllib.loads(Path(limits_path).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    table_mw = sum(value for _, value in power.values())
    macros = defaultdict(int)
    for cell, _ in power.values():
        if cell in macro_mw:
            macros[cell] += 1
    added_mw = sum(count * macro_mw[cell] for cell, count in macros.items())
    total_mw = table_mw + added_mw
    reported_mw = float(figures["power_mw"])
    if abs(total_mw - reported_mw) > POWER_TOLERANCE_MW:
        raise CheckFailed(f"the power table sums to {total_mw:.4f} mW with the SRAMs' own figure, "
                          f"and the sign-off report gives {reported_mw:.4f} mW")
    note = (f"{table_mw:.3f} mW in the power table, {added_mw:.3f} mW for "
            + ", ".join(f"{count} {cell} at {macro_mw[cell]} mW" for cell, count in sorted(macros.items()))
            + f", {total_mw:.3f} mW in all against {reported_mw:.3f} mW in the sign-off report")
    return power, total_mw, note


class Classifier:
    def __init__(self, registers, chains, paths):
        self.registers = registers
        self.chains = chains
        self.paths = paths

    def scan(self, flop):
        if flop not in self.chains:
            raise CheckFailed(f"{flop} is in no scan chain")
        source = self.chains[flop]
        wired = self.registers.get(flop, {}).get("scan_source")
        if wired != source:
            raise CheckFailed(f"SI of {flop} is fed by {wired} in the layout, and by {source} in the scan listing")
        if source.startswith("port:"):
            return "input"
        own = self.registers[flop]
        other = self.registers.get(source)
        if other is None:
            raise CheckFailed(f"{source}, which feeds {flop}, is no register of the layout")
        if own["clock"] != other["clock"]:
            return "scan_clocks"
        if own["leaf_net"] == other["leaf_net"]:
            return "scan_leaf"
        # clk_cfg has no branch buffers, so its whole tree counts as one branch
        if (own["branch"], own["clock"]) == (other["branch"], other["clock"]):
            return "scan_branch"
        return "scan_branches"

    def endpoint(self, kind, name):
        if kind == "port":
            return "output"
        if kind == "sram":
            return "sram"
        if kind == "si":
            return self.scan(name.rsplit("/", 1)[0])
        # scan_en is held at 0 in the functional timing, so these ends have no path there
        if kind == "se":
            return "scan_en"
        if kind in ("data", "gate"):
            path = self.paths.get(name)
            if path is None:
                raise CheckFailed(f"{name} has no hold path before repair")
            if path["startpoint"].startswith("port:"):
                return "input"
            start, end = path["start_clock"], path["end_clock"]
            if "-" in (start, end):
                raise CheckFailed(f"{name}: the hold path from {path['startpoint']} has no clock at one end")
            return "register" if start == end == CORE_CLOCK else "cfg"
        raise CheckFailed(f"{name}: load of kind '{kind}'")


def classify(args):
    cells, _ = read_table(args.cells, ["cell", "master", "area_um2", "endpoints"])
    register_rows, _ = read_table(args.registers, ["register", "leaf_net", "branch", "clock", "scan_source"])
    slack_rows, comments = read_table(args.slack, ["endpoint", "kind", "slack_ps", "startpoint", "start_clock",
                                                   "end_clock"])
    margins = [float(line.split()[1]) for line in comments if line.startswith("hold_margin ")]
    if len(margins) != 1:
        raise CheckFailed(f"{args.slack} does not state the repair's hold margin")
    margin = margins[0]
    registers = {row["register"]: row for row in register_rows}
    paths = {row["endpoint"]: row for row in slack_rows}
    slack = {name: float(row["slack_ps"]) for name, row in paths.items()}
    classifier = Classifier(registers, read_chains(args.scan), paths)
    power, total_mw, power_note = block_power(args.power, args.signoff_report, args.limits)
    if not cells:
        raise CheckFailed(f"{args.cells} lists no hold cell")

    # each cell takes the class of its endpoint with the worst slack before repair
    failures = []
    classes = {}
    endpoint_class = {}
    mixed = 0
    for cell in cells:
        try:
            served = []
            for entry in cell["endpoints"].split():
                kind, _, name = entry.partition(":")
                if kind == "unknown":
                    raise CheckFailed(f"{cell['cell']} drives {name}, which is no register, SRAM or port")
                if name in paths and paths[name]["kind"] != kind:
                    raise CheckFailed(f"{name} is a {kind} pin in the layout and a {paths[name]['kind']} pin "
                                      "in the timing before repair")
                if name not in endpoint_class:
                    endpoint_class[name] = classifier.endpoint(kind, name)
                served.append((slack.get(name, math.inf), list(CLASSES).index(endpoint_class[name]), name))
            if not served:
                raise CheckFailed(f"{cell['cell']} drives nothing")
            if cell["cell"] not in power:
                raise CheckFailed(f"{cell['cell']} is not in the power table")
            if power[cell["cell"]][0] != cell["master"]:
                raise CheckFailed(f"{cell['cell']} is a {cell['master']} in the layout and a "
                                  f"{power[cell['cell']][0]} in the power table")
            worst = min(served)
            mixed += len({endpoint_class[name] for _, _, name in served}) > 1
            classes[cell["cell"]] = (endpoint_class[worst[2]], worst[0], worst[2])
        except CheckFailed as error:
            failures.append(str(error))
    if failures:
        raise CheckFailed(f"{len(failures)} hold cells cannot be classified, the first: {failures[0]}")
    extra = {name for name in power if name.startswith("hold")} - {cell["cell"] for cell in cells}
    if extra:
        raise CheckFailed(f"the power table has {len(extra)} hold cells that the layout lacks, such as {min(extra)}")

    # endpoints below the margin before repair, by their own class
    needed = defaultdict(int)
    for name, row in paths.items():
        if slack[name] < margin:
            if name not in endpoint_class:
                endpoint_class[name] = classifier.endpoint(row["kind"], name)
            needed[endpoint_class[name]] += 1
    served_count = defaultdict(int)
    for name in {entry.partition(":")[2] for cell in cells for entry in cell["endpoints"].split()}:
        served_count[endpoint_class[name]] += 1

    rows = {key: {"cells": 0, "area": 0.0, "worst": math.inf, "power": 0.0} for key in CLASSES}
    for cell in cells:
        key, worst, _ = classes[cell["cell"]]
        row = rows[key]
        row["cells"] += 1
        row["area"] += float(cell["area_um2"])
        row["worst"] = min(row["worst"], worst)
        row["power"] += power[cell["cell"]][1]
    return rows, served_count, needed, margin, mixed, total_mw, power_note, classes


def report(args, rows, served_count, needed, margin, mixed, total_mw, power_note, classes):
    lines = [
        f"hold cells of {args.cells}, slack before repair from {args.slack}",
        f"power from {args.power} ({power_note})",
        "",
        f"{'class':42} {'cells':>6} {'area_um2':>9} {'worst_ps':>9} {'power_uW':>9} {'share_%':>8} "
        f"{'served':>7} {'below_' + format(margin, 'g') + 'ps':>9}",
    ]
    total = {"cells": 0, "area": 0.0, "worst": math.inf, "power": 0.0}
    for key, label in CLASSES.items():
        row = rows[key]
        for field in ("cells", "area", "power"):
            total[field] += row[field]
        total["worst"] = min(total["worst"], row["worst"])
        worst = f"{row['worst']:.1f}" if math.isfinite(row["worst"]) else "-"
        lines.append(f"{label:42} {row['cells']:6d} {row['area']:9.2f} {worst:>9} {row['power'] * 1e3:9.1f} "
                     f"{100 * row['power'] / total_mw:8.3f} {served_count[key]:7d} {needed[key]:9d}")
    worst = f"{total['worst']:.1f}" if math.isfinite(total["worst"]) else "-"
    lines.append(f"{'all hold cells':42} {total['cells']:6d} {total['area']:9.2f} {worst:>9} "
                 f"{total['power'] * 1e3:9.1f} {100 * total['power'] / total_mw:8.3f} "
                 f"{sum(served_count.values()):7d} {sum(needed.values()):9d}")
    lines += ["", f"{mixed} hold cells serve endpoints of more than one class, and each is counted in the class "
              "of its endpoint with the worst slack before repair."]
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
        with open(Path(args.out).with_suffix(".tsv"), "w") as file:
            file.write("cell\tclass\tslack_ps\tendpoint\n")
            for cell, (key, worst, endpoint) in sorted(classes.items()):
                file.write(f"{cell}\t{key}\t{worst:.3f}\t{endpoint}\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="hold cells with their endpoints, from the routed build")
    parser.add_argument("--registers", required=True, help="registers with their clock leaf, branch and scan source")
    parser.add_argument("--slack", required=True, help="hold slack at FF of every endpoint before repair")
    parser.add_argument("--scan", required=True, help="scan chain listing")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--signoff-report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--out", help="report file; a .tsv beside it gets each cell's class")
    args = parser.parse_args()
    try:
        report(args, *classify(args))
    except (CheckFailed, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
