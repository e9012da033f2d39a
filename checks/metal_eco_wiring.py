#!/usr/bin/env python3
"""Nets whose wiring or pins a metal-only ECO changed, and the layers that it changed, start DEF against final DEF."""

import argparse
import re
import sys
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# keywords that stay inside a wiring statement of a special net
INSIDE = {"SHAPE", "MASK", "STYLE"}
SHAPES = {"RECT", "POLYGON", "VIA"}
DEFAULT_LAYERS = [f"M{n}" for n in range(1, 8)] + [f"V{n}" for n in range(1, 7)]


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no {name} section")
    return match.group(1)


def entries(body):
    found = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if chunk.strip():
            words = chunk.split()
            if words[0] != "-" or words[-1] != ";":
                sys.exit(f"unparsed entry: {chunk[:120]!r}")
            found[words[1]] = words[2:-1]
    return found


def parse_net(words):
    """(pins, statements) of one net: its pins, and its wiring as a Counter of statements."""
    pins = []
    i = 0
    while i < len(words) and words[i] != "+":
        if words[i] == "(":
            if i + 3 >= len(words) or words[i + 3] != ")":
                raise ValueError(f"pin at word {i}")
            pins.append((words[i + 1], words[i + 2]))
            i += 4
        elif words[i] == "MUSTJOIN":
            i += 1
        else:
            raise ValueError(f"word {words[i]!r} in the pin list")
    statements = Counter()
    status = None
    current = None
    while i < len(words):
        word = words[i]
        if word == "+" and i + 1 < len(words):
            keyword = words[i + 1]
            if keyword in WIRING:
                status = keyword
                current = [status]
                i += 2
                continue
            if status and keyword in INSIDE:
                current.extend([word, keyword])
                i += 2
                continue
            if keyword in SHAPES:
                status = status or "SHAPE"
                if current:
                    statements[" ".join(current)] += 1
                current = [keyword]
                i += 2
                continue
            if current:
                statements[" ".join(current)] += 1
            current = None
            status = None
            i += 2
            # the keyword's own value, up to the next '+'
            while i < len(words) and words[i] != "+":
                i += 1
            continue
        if current is None:
            raise ValueError(f"word {word!r} outside the wiring")
        if word == "NEW":
            statements[" ".join(current)] += 1
            current = [status]
        else:
            current.append(word)
        i += 1
    if current:
        statements[" ".join(current)] += 1
    return sorted(pins), statements


def via_layers(tech_lef, defs):
    layers = {}
    text = open(tech_lef).read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
    for path in defs:
        vias = section(open(path).read(), "VIAS", path)
        for name, words in entries(vias).items():
            found = set()
            for k, word in enumerate(words):
                if word == "LAYERS":
                    found |= set(words[k + 1:k + 4])
                elif word == "RECT":
                    found.add(words[k + 1])
            layers[name] = found
    return layers


def statement_layers(statement, vias):
    words = statement.split()
    found = set()
    if len(words) > 1 and not words[1].startswith("("):
        found.add(words[1])
    for word in words:
        if word in vias:
            found |= vias[word]
    return found


def read(path):
    text = open(path).read()
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        for name, words in entries(section(text, kind, path)).items():
            try:
                nets[(kind, name)] = parse_net(words)
            except ValueError as error:
                sys.exit(f"{path}: {kind} {name}: unparsed, {error}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True, help="nets that the ECO may change, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=DEFAULT_LAYERS, help="layers that the ECO may change")
    args = parser.parse_args()

    allowed = {line.strip() for line in open(args.changed) if line.strip()}
    vias = via_layers(args.tech_lef, [args.start, args.final])
    start = read(args.start)
    final = read(args.final)
    if not start or not final:
        sys.exit("no nets read")

    rewired = []
    repinned = []
    layer_changes = Counter()
    for key in sorted(start.keys() | final.keys()):
        before_pins, before = start.get(key, ([], Counter()))
        after_pins, after = final.get(key, ([], Counter()))
        if before_pins != after_pins or key not in start or key not in final:
            repinned.append(key)
        if before != after:
            rewired.append(key)
            for statement, count in (before - after).items():
                for layer in statement_layers(statement, vias):
                    layer_changes[(layer, "removed")] += count
            for statement, count in (after - before).items():
                for layer in statement_layers(statement, vias):
                    layer_changes[(layer, "added")] += count

    held_changed = [key for key in sorted(set(rewired) | set(repinned)) if key[1] not in allowed or key[0] != "NETS"]
    changed_layers = sorted({layer for layer, _ in layer_changes}, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    outside = [layer for layer in changed_layers if layer not in args.layers]

    print(f"start {args.start}: {len(start)} nets; final {args.final}: {len(final)} nets")
    print(f"nets the ECO may change: {len(allowed)}")
    print(f"nets with other wiring: {len(rewired)}; with other pins: {len(repinned)}")
    print(f"nets outside the ECO's list with other wiring or pins: {len(held_changed)}")
    for kind, name in held_changed[:20]:
        print(f"  {kind} {name}")
    print("layer   statements removed   added")
    for layer in changed_layers:
        print(f"{layer:6s} {layer_changes[(layer, 'removed')]:20d} {layer_changes[(layer, 'added')]:7d}")
    print(f"changed layers: {' '.join(changed_layers) if changed_layers else 'none'}")
    failures = []
    if held_changed:
        failures.append(f"{len(held_changed)} nets outside the ECO's list changed")
    if outside:
        failures.append(f"layers other than {' '.join(args.layers)} changed: {' '.join(outside)}")
    if failures:
        print("FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
