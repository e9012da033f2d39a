#!/usr/bin/env python3
"""Summary of a metal-only ECO run: spares used, nets rerouted, slack before and after, changed layers."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def need(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"report: {path} is missing")
    return path.read_text()


def figures(reports, label, corner):
    rows = {}
    for line in need(Path(reports) / f"timing_{label}_{corner}.txt").splitlines():
        words = line.split()
        if len(words) != 12:
            sys.exit(f"report: unparsed timing line {line!r}")
        rows[words[1].split("_")[0]] = {"setup": float(words[3]), "tns": float(words[5]), "hold": float(words[9]),
                                        "hold_misses": int(words[11]), "setup_misses": int(words[7])}
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = Path(args.reports)

    spares = [line.split() for line in need(reports / "spares.rpt").splitlines()[1:] if line.strip()]
    kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", row[1]) for row in spares)
    farthest = max(spares, key=lambda row: float(row[3]))
    changed = [line for line in need(args.changed).splitlines() if line.strip()]
    wiring = need(reports / "wiring.rpt")
    cells = need(reports / "cells.rpt")
    route = need(reports / "route.rpt")

    lines = ["Metal-only ECO", ""]
    lines.append(f"rounds of routing and timing: {args.rounds}")
    lines.append(f"spare cells used: {len(spares)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    lines.append(f"farthest spare: {farthest[2]} for {farthest[0]}, {float(farthest[3]):.2f} um (Manhattan) "
                 f"from its target point")
    lines.append(f"nets rerouted: {len(changed)}")
    lines += [line for line in route.splitlines() if line.startswith("metal eco:")]
    lines += [line for line in wiring.splitlines() if line.startswith(("nets with other", "nets outside", "changed layers"))]
    lines += [line for line in cells.splitlines() if line.startswith(("base cells changed", "pins changed"))]
    lines.append("")
    lines.append(f"{'corner':6s} {'mode':6s} {'setup before':>12s} {'setup after':>12s} {'hold before':>12s} "
                 f"{'hold after':>11s} {'hold misses':>12s}")
    failed = []
    for corner in ("SS", "TT", "FF"):
        before = figures(reports, "before", corner)
        after = figures(reports, "after", corner)
        for mode in ("func", "shift"):
            b, a = before[mode], after[mode]
            lines.append(f"{corner:6s} {mode:6s} {b['setup']:12.1f} {a['setup']:12.1f} {b['hold']:12.1f} {a['hold']:11.1f} "
                         f"{b['hold_misses']:5d} to {a['hold_misses']:<4d}")
            if a["setup"] < min(0.0, b["setup"]):
                failed.append(f"setup at {corner} {mode}")
            if a["hold"] < min(0.0, b["hold"]) or a["hold_misses"] > b["hold_misses"]:
                failed.append(f"hold at {corner} {mode}")
    lines.append("")
    for name, text in (("wiring", wiring), ("base cells", cells)):
        if not text.rstrip().endswith("PASS"):
            failed.append(name)
    lines.append("FAIL: " + ", ".join(failed) if failed else "PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
