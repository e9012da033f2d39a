#!/usr/bin/env python3
"""What each later stage takes from the hold slack at FF of the ends near the margin."""

import argparse
import math
import sys
from pathlib import Path

POINTS = ("tree", "global_route", "own", "signoff", "kit")

# (name, slack before, slack after)
CHANGES = (
    ("tree to global route", "tree", "global_route"),
    ("global route to sign-off extraction", "global_route", "signoff"),
    ("global route to own extraction", "global_route", "own"),
    ("installed kit to kit update", "own", "kit"),
)

# Below this many ends the 99.9th percentile is the largest loss itself, so it is left out.
PERCENTILE_ENDS = 1000


class CheckFailed(Exception):
    pass


def read_point(path, point):
    """Worst hold slack of each endpoint from one session's TSV, in ps."""
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    slacks = {}
    header = None
    named = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            if line.startswith("# point "):
                named = line[len("# point "):].split(",")[0]
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["endpoint", "slack_ps"]:
                raise CheckFailed(f"{path}:{number}: header {header} is not endpoint, slack_ps")
            continue
        if len(fields) != 2 or not fields[0]:
            raise CheckFailed(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = float(fields[1])
        except ValueError:
            raise CheckFailed(f"{path}:{number}: slack '{fields[1]}' is not a number") from None
        if not math.isfinite(slack):
            raise CheckFailed(f"{path}:{number}: slack '{fields[1]}' is not finite")
        if fields[0] in slacks:
            raise CheckFailed(f"{path}:{number}: {fields[0]} is listed twice")
        slacks[fields[0]] = slack
    if named != point:
        raise CheckFailed(f"{path} is the point '{named}', not '{point}'")
    if not slacks:
        raise CheckFailed(f"{path} lists no endpoint")
    return slacks


def same_endpoints(points):
    """Every point must time the same endpoints, or the changes compare different ends."""
    first = POINTS[0]
    reference = set(points[first])
    for point in POINTS[1:]:
        ends = set(points[point])
        missing = sorted(reference - ends)
        extra = sorted(ends - reference)
        if missing or extra:
            examples = ", ".join(missing[:3] + extra[:3])
            raise CheckFailed(f"{point} has {len(ends)} endpoints against {len(reference)} at {first}: "
                              f"{len(missing)} missing and {len(extra)} more (such as {examples})")


def percentile(values, share):
    """Nearest-rank percentile of a list of numbers."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def change_row(points, before, after, window):
    near = [end for end, slack in points[before].items() if slack <= window]
    if not near:
        return 0, None, None, None
    losses = {end: points[before][end] - points[after][end] for end in near}
    worst_end = max(losses, key=losses.get)
    high = percentile(losses.values(), 0.999) if len(near) >= PERCENTILE_ENDS else None
    return len(near), losses[worst_end], high, worst_end


def report(points, window):
    lines = [f"hold slack at FF, {len(points[POINTS[0]])} endpoints", ""]
    lines.append(f"{'point':14s} {'worst_ps':>9s}  endpoint")
    for point in POINTS:
        end = min(points[point], key=points[point].get)
        lines.append(f"{point:14s} {points[point][end]:9.2f}  {end}")
    lines += ["", f"losses over the ends within {window:g} ps before each change (a negative loss is a gain)",
              f"{'change':38s} {'ends':>6s} {'largest_ps':>11s} {'p99.9_ps':>9s}  endpoint of the largest"]
    for name, before, after in CHANGES:
        count, largest, high, end = change_row(points, before, after, window)
        largest_text = "-" if largest is None else f"{largest:.2f}"
        high_text = "-" if high is None else f"{high:.2f}"
        lines.append(f"{name:38s} {count:6d} {largest_text:>11s} {high_text:>9s}  {end or '-'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for point in POINTS:
        parser.add_argument(f"--{point.replace('_', '-')}", required=True, metavar="TSV",
                            help=f"endpoint slacks at the {point.replace('_', ' ')} point")
    parser.add_argument("--window", type=float, default=15.0,
                        help="slack before a change under which an end counts, in ps")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()
    try:
        points = {point: read_point(getattr(args, point), point) for point in POINTS}
        same_endpoints(points)
    except CheckFailed as error:
        print(f"FAIL: {error}")
        return 1
    lines = report(points, args.window)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
