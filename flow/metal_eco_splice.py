#!/usr/bin/env python3
"""Puts the wiring of the changed nets from the scratch routing into the patched DEF."""

import argparse
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"splice: {path} has no {name} section")
    return match


def entries(body):
    """{name: text} of the '- name ... ;' entries of a DEF section, in order."""
    found = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        found[name] = chunk
    return found


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    scratch = open(args.scratch).read()
    changed = [line.strip() for line in open(args.changed) if line.strip()]

    nets_match = section(patched, "NETS", args.patched)
    nets = entries(nets_match.group(2))
    routed = entries(section(scratch, "NETS", args.scratch).group(2))
    for name in changed:
        if name not in nets:
            sys.exit(f"splice: changed net {name} is not among the patched nets")
        if name not in routed:
            sys.exit(f"splice: changed net {name} is not among the routed nets")
        if pins(nets[name]) != pins(routed[name]):
            sys.exit(f"splice: net {name} has other pins after routing")
        nets[name] = routed[name]
    body = "".join(nets.values())

    # vias that the router made and the patched DEF lacks
    vias_match = section(patched, "VIAS", args.patched)
    vias = entries(vias_match.group(2))
    added = 0
    scratch_vias = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", scratch, re.M | re.S)
    for name, text in (entries(scratch_vias.group(2)) if scratch_vias else {}).items():
        if name not in vias:
            vias[name] = text
            added += 1
        elif " ".join(vias[name].split()) != " ".join(text.split()):
            sys.exit(f"splice: via {name} differs between the two DEFs")

    out = (patched[:vias_match.start()] + f"VIAS {len(vias)} ;\n" + "".join(vias.values()) + "END VIAS\n" +
           patched[vias_match.end():nets_match.start()] + nets_match.group(0).replace(nets_match.group(2), body, 1) +
           patched[nets_match.end():])
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"splice: wiring of {len(changed)} nets taken from {args.scratch}, {added} vias added")


if __name__ == "__main__":
    main()
