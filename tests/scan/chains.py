#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_out back to scan_in, and write its length for the testbench."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gatesim"))
from netlist import Netlist, kit_models, output_pins  # noqa: E402

CHAIN_COUNT = 16
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
ENABLE_GATE = re.compile(r"^AND2")
SCAN_FLOP = re.compile(r"^SDF[HL]")


def port_behind(netlist, driver, net):
    """Input port that drives a net through buffers and pairs of inverters, or None."""
    inversions = 0
    for _ in range(64):
        while net in netlist.assigns:
            net = netlist.assigns[net]
        if net not in driver:
            return None if inversions % 2 else net
        name, pin = driver[net]
        cell, pins = netlist.instances[name]
        base = cell.split("_ASAP7_75t_")[0]
        if INVERTER.match(base):
            inversions += 1
        elif not BUFFER.match(base):
            return None
        net = pins["A"]
    return None


def trace(netlist, driver, chain):
    """Flops of one chain from scan_in to scan_out, and the inversions on the way."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in netlist.assigns:
            net = netlist.assigns[net]
        if net == f"scan_in[{chain}]":
            break
        if net in seen:
            raise ValueError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if not net:
            raise ValueError(f"chain {chain} is cut: SI of {flops[-1]} is unconnected "
                             f"({len(flops)} flops traced back from scan_out[{chain}])")
        if net not in driver:
            raise ValueError(f"chain {chain} is cut: net {net} has no driver "
                             f"({len(flops)} flops traced back from scan_out[{chain}])")
        name, pin = driver[net]
        cell, pins = netlist.instances[name]
        base = cell.split("_ASAP7_75t_")[0]
        if SCAN_FLOP.match(base):
            flops.append(name)
            inversions += pin == "QN"
            net = pins.get("SI", "")
        elif BUFFER.match(base):
            net = pins["A"]
        elif INVERTER.match(base):
            inversions += 1
            net = pins["A"]
        elif ENABLE_GATE.match(base):
            if port_behind(netlist, driver, pins.get("B", "")) != "scan_en":
                raise ValueError(f"chain {chain}: the gate {name} at its end is not enabled by scan_en")
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain} is cut: net {net} is driven by {name} ({cell}) "
                             f"after {len(flops)} flops from scan_out[{chain}]")
    flops.reverse()
    return flops, inversions


def read_listing(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()[:3]
        chains.setdefault(int(chain), []).append((int(position), name))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--listing", help="chain listing of the layout, checked against the netlist")
    parser.add_argument("--models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True, help="include file for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    driver = netlist.drivers(output_pins(kit_models(args.models)))
    listing = read_listing(args.listing) if args.listing else None

    lengths = []
    errors = []
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10}")
    for chain in range(CHAIN_COUNT):
        try:
            flops, inversions = trace(netlist, driver, chain)
        except ValueError as error:
            # The simulation still runs a broken chain, at the length of the listing, so that
            # the shift itself shows the break.
            errors.append(str(error))
            lengths.append(len(listing.get(chain, [])) if listing else 0)
            print(f"{chain:5d}   broken, simulated at {lengths[-1]} from the listing")
            continue
        lengths.append(len(flops))
        print(f"{chain:5d} {len(flops):6d} {inversions:10d}")
        if inversions % 2:
            errors.append(f"chain {chain} inverts its data ({inversions} inversions)")
        if listing is not None and listing.get(chain) != flops:
            expected = listing.get(chain, [])
            first = next((i for i, (a, b) in enumerate(zip(expected, flops)) if a != b),
                         min(len(expected), len(flops)))
            errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(expected)} in "
                          f"{args.listing}, first difference at position {first}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(
        f"// generated by tests/scan/chains.py from {args.netlist}\n"
        f"localparam int chain_length [{CHAIN_COUNT}] = '{{{', '.join(map(str, lengths))}}};\n")
    print(f"{sum(lengths)} scan flops in {CHAIN_COUNT} chains")
    for error in errors:
        print(f"error: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
