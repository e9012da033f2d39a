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


def slacks(reports, label, corner, side):
    found = {}
    for line in need(Path(reports) / f"slacks_{label}_{corner}.txt").splitlines():
        words = line.split()
        if len(words) != 4:
            sys.exit(f"report: unparsed slack line {line!r}")
        if words[1] == side:
            found[(words[0], words[2].replace("\\", ""))] = float(words[3])
    if not found:
        sys.exit(f"report: no {side} slack in slacks_{label}_{corner}.txt")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--kit", required=True, help="installed or updated")
    parser.add_argument("--start", required=True, help="folder of the start build")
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
    floorplan = need(reports / "floorplan.rpt")

    lines = ["Metal-only ECO", ""]
    lines.append(f"start: {args.start}, timed on the {args.kit} kit")
    lines.append(f"rounds of routing and timing: {args.rounds}")
    lines.append(f"spare cells used: {len(spares)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    lines.append(f"farthest spare: {farthest[2]} for {farthest[0]}, {float(farthest[3]):.2f} um (Manhattan) "
                 f"from its target point")
    lines.append(f"nets rerouted: {len(changed)}")
    lines += [line for line in route.splitlines() if line.startswith("metal eco:")]
    lines += [line for line in wiring.splitlines() if line.startswith(("nets with other", "nets outside", "changed layers"))]
    lines += [line for line in cells.splitlines() if line.startswith(("base cells changed", "pins changed"))]
    lines += [line.strip() for line in floorplan.splitlines() if line.startswith(("FAIL", "floorplan check"))
              or "non-scan" in line or "in use" in line]

    # taps on buffer trees
    for row in need(reports / "taps.rpt").splitlines()[1:]:
        words = row.split()
        lines.append(f"input {words[0]} taps {words[2]} of the tree of {words[1]}, {float(words[6]):.1f} um from its "
                     f"{words[4]} readers on average ({float(words[5]):.1f} um at the root)")

    # new registers: leaf, its driver's distance, sinks, and clock arrival against the model
    failed = []
    arrivals = {}
    for corner in ("SS", "FF"):
        for line in need(reports / f"clock_after_{corner}.txt").splitlines():
            words = line.split()
            if len(words) != 15:
                sys.exit(f"report: unparsed clock line {line!r}")
            arrivals[(words[1], corner)] = (float(words[13]), float(words[14]), words[7])
    for row in spares:
        if row[8] == "-":
            continue
        spare, leaf, distance, before, after = row[2], row[8], row[9], row[10], row[11]
        lines.append(f"new register {row[0]} on {spare}: leaf {leaf}, driver {float(distance):.1f} um away, "
                     f"{before} sinks before and {after} after")
        for corner in ("SS", "FF"):
            if (spare, corner) not in arrivals:
                failed.append(f"clock arrival of {spare} at {corner}")
                continue
            late, early, model = arrivals[(spare, corner)]
            lines.append(f"  clock arrival at {corner} against {model}: {late:+.1f} ps late, {early:+.1f} ps early")

    # released endpoints that lost slack, setup at SS and hold at FF
    lost = []
    for corner, side in (("SS", "max"), ("FF", "min")):
        before = slacks(reports, "before", corner, side)
        after = slacks(reports, "after", corner, side)
        for key, slack in before.items():
            if key in after and after[key] < slack - 0.005:
                lost.append((after[key], slack, key[0], side, key[1]))
    lost.sort()
    with open(reports / "lost_slack.rpt", "w") as handle:
        handle.write(f"{'scene':10s} {'check':6s} {'before':>9s} {'after':>9s}  endpoint\n")
        for after_slack, before_slack, scene, side, pin in lost:
            handle.write(f"{scene:10s} {'setup' if side == 'max' else 'hold':6s} {before_slack:9.2f} {after_slack:9.2f}  "
                         f"{pin}\n")
    negative = [entry for entry in lost if entry[0] < 0]
    losses = [before_slack - after_slack for after_slack, before_slack, _, _, _ in lost]
    lines.append(f"released endpoints that lost slack (setup at SS, hold at FF): {len(lost)}, "
                 f"{sum(1 for loss in losses if loss >= 1.0)} by 1 ps or more, "
                 f"{sum(1 for loss in losses if loss >= 10.0)} by 10 ps or more, {len(negative)} below zero "
                 f"(lost_slack.rpt)")
    for after_slack, before_slack, scene, side, pin in sorted(lost, key=lambda entry: entry[0] - entry[1])[:10]:
        lines.append(f"  {scene} {'setup' if side == 'max' else 'hold'} {pin}: {before_slack:.1f} to {after_slack:.1f} ps")
    if negative:
        failed.append(f"{len(negative)} released endpoints below zero slack")
    lines.append("")
    lines.append(f"{'corner':6s} {'mode':6s} {'setup before':>12s} {'setup after':>12s} {'hold before':>12s} "
                 f"{'hold after':>11s} {'hold misses':>12s}")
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
    if not floorplan.rstrip().endswith("floorplan check passed"):
        failed.append("floorplan and scan")
    lines.append("FAIL: " + ", ".join(failed) if failed else "PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
