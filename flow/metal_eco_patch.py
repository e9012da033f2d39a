#!/usr/bin/env python3
"""Checks a metal-only ECO's patch description and writes it as Tcl lists for the patch session."""

import argparse
import hashlib
import json
import re
import sys

SPARE_MASTER = re.compile(r"^\w+_ASAP7_75t_R$")


def fail(message):
    sys.exit(f"patch: {message}")


def tcl_word(text):
    if not text or re.search(r"[{}\s]", text):
        fail(f"name {text!r} cannot be passed on")
    return "{" + text + "}"


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--start-netlist", required=True, help="routed netlist of the layout that the patch goes on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)

    # Pins are bound by instance name, and buffer and gate names differ from one build to
    # the next, so a patch bound to another build would tap the wrong nets.
    bound = patch.get("routed_netlist_sha256")
    if not bound:
        fail(f"{args.patch} does not say which routed netlist its pins are bound to")
    with open(args.start_netlist, "rb") as handle:
        start = hashlib.sha256(handle.read()).hexdigest()
    if bound != start:
        fail(f"{args.patch} was bound to another routed netlist than {args.start_netlist}; make the patch again "
             "from the start layout's netlist")
    gates = patch.get("gates", [])
    flops = patch.get("flops", [])
    inputs = patch.get("inputs", {})
    outputs = patch.get("outputs", {})
    if not gates and not flops:
        fail(f"{args.patch} has no gates and no flops")

    # every patch net has one driver: a released pin or one patch output
    drivers = {net: f"released {source}" for net, source in inputs.items()}
    used = set()
    names = set()
    for kind, cells in (("gate", gates), ("flop", flops)):
        for cell in cells:
            name, master, pins = cell.get("name"), cell.get("master"), cell.get("pins")
            if not name or not master or not isinstance(pins, dict) or not pins:
                fail(f"{kind} {cell!r} lacks a name, master or pins")
            if name in names:
                fail(f"{name} is named twice")
            names.add(name)
            for choice in [master] + cell.get("alternatives", []):
                if not SPARE_MASTER.match(choice):
                    fail(f"{name}: {choice} is no RVT cell of the kit")
            if kind == "flop":
                if not cell.get("clock_like"):
                    fail(f"flop {name} has no clock_like register")
                if set(pins) - {"D", "QN"}:
                    fail(f"flop {name} may connect D and QN only, not {sorted(set(pins) - {'D', 'QN'})}")
            for pin, net in pins.items():
                used.add(net)
                if pin in ("Y", "QN", "Q"):
                    if net in drivers:
                        fail(f"net {net} is driven by {drivers[net]} and by {name}/{pin}")
                    drivers[net] = f"{name}/{pin}"
    for net in used | set(outputs):
        if net not in drivers:
            fail(f"net {net} has no driver")
    # A released pin may also move onto a released net, with no patch cell between.
    for net in inputs:
        if net not in used and net not in outputs:
            fail(f"input net {net} feeds no patch cell and takes no released pin")

    lines = ["# written from " + args.patch]
    cells = []
    for kind, group in (("flop", flops), ("gate", gates)):
        for cell in group:
            pins = [word for pin, net in sorted(cell["pins"].items()) for word in (pin, net)]
            masters = [cell["master"]] + cell.get("alternatives", [])
            cells.append("{" + tcl_list([kind, cell["name"]]) + " {" + tcl_list(masters) + "} " +
                         tcl_word(cell.get("clock_like", "-")) + " {" + tcl_list(pins) + "} " +
                         tcl_word(cell.get("spare", "-")) + "}")
    lines.append("set patch_cells {\n    " + "\n    ".join(cells) + "\n}")
    lines.append("set patch_inputs {\n    " + "\n    ".join(tcl_list([net, source]) for net, source in inputs.items()) +
                 "\n}")
    lines.append("set patch_outputs {\n    " +
                 "\n    ".join(tcl_word(net) + " {" + tcl_list(pins) + "}" for net, pins in outputs.items()) + "\n}")
    reroute = patch.get("reroute", [])
    if not isinstance(reroute, list):
        fail("reroute must be a list of net names")
    lines.append("set patch_reroute {" + tcl_list(reroute) + "}")
    taps = patch.get("taps", [])
    if not isinstance(taps, list) or any(net not in inputs for net in taps):
        fail("taps must list patch inputs, each the root of a buffer tree")
    lines.append("set patch_taps {" + tcl_list(taps) + "}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch: {len(flops)} flops, {len(gates)} gates, {len(inputs)} released inputs ({len(taps)} from buffer trees), "
          f"{sum(len(pins) for pins in outputs.values())} released pins moved")


if __name__ == "__main__":
    main()
