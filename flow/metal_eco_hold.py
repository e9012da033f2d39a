#!/usr/bin/env python3
"""Hold repair of a metal-only ECO: a spare delay cell in front of the endpoints that the ECO made miss hold."""

import argparse
import glob
import json
import sys
from collections import defaultdict

DELAY_MASTERS = ["HB1xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]


def plain(name):
    return name.replace("\\", "")


def read_misses(pattern):
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"hold: no timing file matches {pattern}")
    misses = {}
    for path in files:
        for line in open(path):
            words = line.split()
            if len(words) != 6:
                sys.exit(f"hold: unparsed line in {path}: {line!r}")
            scene, side, pin, slack, net, driver = words
            if side == "hold":
                misses[(scene, plain(pin))] = (float(slack), plain(net), driver)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--spares", required=True, help="spares.rpt of the round")
    parser.add_argument("--free", required=True, help="free_spares.txt of the round")
    parser.add_argument("--before", required=True, help="pattern of the start's misses files")
    parser.add_argument("--after", required=True, help="pattern of the round's misses files")
    parser.add_argument("--changed", required=True, help="nets that the round changed, one a line")
    parser.add_argument("--out", required=True, help="patch with delay cells, written only if one is added")
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    spare_of = {}
    for line in open(args.spares).readlines()[1:]:
        words = line.split()
        spare_of[words[2]] = words[0]
    free = {}
    for line in open(args.free):
        master, count = line.split()
        free[master] = int(count)
    cells = {cell["name"]: cell for cell in patch.get("gates", []) + patch.get("flops", [])}
    released = {plain(pin): net for net, pins in patch.get("outputs", {}).items() for pin in pins}

    # An endpoint is the ECO's doing where the start had over a ps more hold slack.
    before = read_misses(args.before)
    after = read_misses(args.after)
    new = {pin: after[(scene, pin)][1:] for (scene, pin), (slack, _, _) in sorted(after.items())
           if before.get((scene, pin), (1e9,))[0] > slack + 1.0}
    changed = {plain(line.strip()) for line in open(args.changed) if line.strip()}
    print(f"hold: {len(after)} endpoints under the margin after the ECO, {len(new)} of them by the ECO's doing")

    # endpoints by the patch net that feeds them
    by_net = defaultdict(list)
    unrepaired = []
    for pin, (net, driver) in sorted(new.items()):
        inst, _, pin_name = pin.rpartition("/")
        if inst in spare_of and pin_name in cells[spare_of[inst]]["pins"]:
            by_net[cells[spare_of[inst]]["pins"][pin_name]].append(("cell", spare_of[inst], pin_name))
        elif pin in released:
            by_net[released[pin]].append(("released", pin, None))
        elif net in changed and driver != "-":
            # a released net that the ECO rewired: its driver becomes a patch input
            inputs = patch.setdefault("inputs", {})
            name = next((key for key, source in inputs.items() if plain(source) == plain(driver)), None)
            if name is None:
                name = f"hold_in_{len(inputs)}"
                inputs[name] = driver
            by_net[name].append(("rewired", pin, None))
        else:
            unrepaired.append(pin)
    for pin in unrepaired:
        print(f"hold: {pin} is fed by no patch net, left to the engineer")
    if not by_net:
        print("hold: nothing to repair with spares")
        return 1 if unrepaired else 0

    count = sum(1 for cell in patch.get("gates", []) if cell["name"].startswith("hold_"))
    for net, ends in sorted(by_net.items()):
        masters = [name for name in DELAY_MASTERS if free.get(name, 0) > 0]
        if not masters:
            sys.exit("hold: no free spare delay cell or buffer left")
        free[masters[0]] -= 1
        name = f"hold_{count}"
        delayed = f"{net}_hold{count}"
        count += 1
        patch.setdefault("gates", []).append({"name": name, "master": masters[0], "alternatives": masters[1:],
                                              "pins": {"A": net, "Y": delayed}})
        for kind, owner, pin_name in ends:
            if kind == "cell":
                cells[owner]["pins"][pin_name] = delayed
            elif kind == "released":
                outputs = patch["outputs"]
                outputs[net] = [pin for pin in outputs[net] if plain(pin) != owner]
                outputs.setdefault(delayed, []).append(owner)
                if not outputs[net]:
                    del outputs[net]
            else:
                patch.setdefault("outputs", {}).setdefault(delayed, []).append(owner)
        print(f"hold: {name} ({' or '.join(masters)}) put in front of {len(ends)} endpoints of {net}")
    json.dump(patch, open(args.out, "w"), indent=1)
    print(f"hold: patch with delay cells written to {args.out}")
    return 1 if unrepaired else 0


if __name__ == "__main__":
    sys.exit(main())
