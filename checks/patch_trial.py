#!/usr/bin/env python3
"""Metal-fix patch of the trial: changed registers, patch description and patched netlist."""

import argparse
import glob
import gzip
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SPARE_GATES = {"INVx1", "NAND2xp5", "NOR2xp33", "AOI22xp5", "OAI22xp5", "XOR2xp5", "BUFx2"}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"


# Liberty pin directions
def read_directions(patterns):
    directions = {}
    files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not files:
        sys.exit(f"no Liberty file matches {patterns}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


# Flat netlist
class Netlist:
    def __init__(self, path, directions):
        with open(path) as source:
            text = source.read()
        body = re.search(r"\bmodule\s+dsmc\b(.*?)\bendmodule", text, re.S)
        if not body:
            sys.exit(f"no module dsmc in {path}")
        self.text = text
        self.directions = directions
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.assigns = {}
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            found = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if found:
                if found.group(1) == "wire":
                    continue
                names = [name.strip() for name in found.group(5).split(",")]
                target = self.inputs if found.group(1) == "input" else self.outputs
                for name in names:
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.add(f"{name}[{bit}]")
                    else:
                        target.add(name)
                continue
            found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if found:
                self.assigns[normal(found.group(1))] = normal(found.group(2))
                continue
            found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not found:
                if statement.startswith("(") or statement.startswith("module"):
                    continue
                sys.exit(f"{path}: statement not understood: {statement[:120]}")
            master, name, connections = found.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.strip():
                    pins[pin] = normal(net)
            if master not in directions:
                sys.exit(f"{path}: no Liberty cell {master} for {name}")
            self.cells[normal(name)] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)}


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


def is_leaf(netlist, net, macros):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "PORT":
        return True
    master = netlist.cells[driver[0]][0]
    return bool(SEQUENTIAL.match(master)) or master in macros


def leaf_name(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return f"const:{net}" if re.match(r"\d+'b[01]$", net) else f"undriven:{net}"
    if driver[0] == "PORT":
        return f"port:{net}"
    return f"{driver[0]}/{driver[1]}"


# Cones
def cone(netlist, net, macros):
    gates, leaves, stack, seen = [], set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if is_leaf(netlist, current, macros):
            leaves.add(leaf_name(netlist, current))
            continue
        name, out_pin = netlist.driver[current]
        gates.append(name)
        master, pins = netlist.cells[name]
        stack.extend(source for pin, source in pins.items() if netlist.directions[master][pin] == "input")
    return gates, leaves


def data_pin(netlist, register):
    pins = netlist.cells[register][1]
    for pin in ("D", "ENA"):
        if pin in pins:
            return pins[pin]
    return None


def readers(netlist, registers, macros):
    """Registers and macros whose inputs the outputs of the given registers reach through logic."""
    stack, seen, found = [], set(), set()
    for register in registers:
        master, pins = netlist.cells[register]
        stack.extend(net for pin, net in pins.items() if netlist.directions[master][pin] == "output")
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if SEQUENTIAL.match(master) or master in macros:
                found.add(name)
            else:
                stack.extend(out for out_pin, out in pins.items() if netlist.directions[master][out_pin] == "output")
    return found


def changes(report_path, trial, macros):
    """Added and changed registers from the equivalence report of the release against the trial.

    A point that rests on an added register is not judged by the checker, so every register
    whose next state reads an added one counts as changed too.
    """
    with open(report_path) as source:
        report = json.load(source)
    diagnosis = report.get("diagnosis") or {}
    if report.get("verdict") == "EQUIVALENT":
        return [], []
    if "failing" not in diagnosis or "unmatched" not in diagnosis or diagnosis.get("undecided", 0):
        sys.exit(f"{report_path}: no complete diagnosis ({report.get('verdict')}, {report.get('why')})")
    added = sorted(entry["register"] for entry in diagnosis["unmatched"] if entry["design"] == "candidate")
    golden_only = [entry["register"] for entry in diagnosis["unmatched"] if entry["design"] != "candidate"]
    if golden_only:
        sys.exit(f"registers of the release that the trial lacks: {golden_only}")
    changed = {entry["candidate"].rsplit(":", 1)[0] for entry in diagnosis["failing"]}
    changed |= readers(trial, added, macros) - set(added)
    for register in changed | set(added):
        if register not in trial.cells:
            sys.exit(f"{register} from the report is not in the trial netlist")
    return added, sorted(changed)


# Patch
def patch_gates(path, directions):
    """Gates of the synthesized patch module, with its port names as nets."""
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"no module in {path}")
    gates, assigns = [], {}
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire)\b", statement) or statement.startswith("("):
            continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if found:
            assigns[normal(found.group(1))] = normal(found.group(2))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            sys.exit(f"{path}: statement not understood: {statement[:120]}")
        master, name, connections = found.groups()
        kind = master.split("_ASAP7")[0]
        if kind not in SPARE_GATES:
            sys.exit(f"{path}: {master} is not a spare cell's function")
        pins = {pin: normal(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections)}
        gates.append({"master": f"{kind}_ASAP7_75t_R", "pins": pins})
    return gates, assigns


def build_patch(arguments):
    directions = read_directions(arguments.liberty)
    routed = Netlist(arguments.routed, directions)
    with open(arguments.points) as source:
        points = json.load(source)
    gates, assigns = patch_gates(arguments.patch_netlist, directions)
    if assigns:
        sys.exit(f"{arguments.patch_netlist}: assigns left in the patch ({sorted(assigns)[:4]}); "
                 "every patch output must come from a gate")

    def driver_pin(point):
        kind, _, name = point.partition(":")
        if kind in ("pin", "tree"):
            instance, pin = name.rsplit("/", 1)
            if instance not in routed.cells or pin not in routed.cells[instance][1]:
                sys.exit(f"{point} is not in the routed netlist")
            return instance, pin
        if kind == "port":
            if name not in routed.inputs:
                sys.exit(f"{point} is not an input of the routed netlist")
            # Tap the input buffer's output, which spreads into the core, not the pin's stub
            loads = routed.loads.get(name, [])
            if len(loads) == 1 and routed.cells[loads[0][0]][0].startswith("BUF"):
                buffer = loads[0][0]
                return buffer, next(pin for pin, net in routed.cells[buffer][1].items()
                                    if routed.directions[routed.cells[buffer][0]][pin] == "output")
            return "PORT", name
        if kind == "next":
            net = data_pin(routed, name)
            if net is None or net not in routed.driver:
                sys.exit(f"{point}: no driven next-state net in the routed netlist")
            return routed.driver[net]
        sys.exit(f"cut point {point} is neither pin:, tree:, port: nor next:")

    # Nets p<k> for every patch net
    renamed = {}

    def patch_net(net):
        if net not in renamed:
            renamed[net] = f"n{len(renamed)}"
        return renamed[net]

    # Pins are bound by instance name, and names differ between builds, so the layout stage
    # refuses the patch on any other routed netlist.
    with open(arguments.routed, "rb") as source:
        routed_sum = hashlib.sha256(source.read()).hexdigest()
    description = {"routed_netlist_sha256": routed_sum, "gates": [], "flops": [], "inputs": {}, "outputs": {}}
    for index, gate in enumerate(gates):
        pins = {pin: patch_net(net) for pin, net in sorted(gate["pins"].items())}
        description["gates"].append({"name": f"p{index}", "master": gate["master"], "pins": pins})
    for port, point in sorted(points["inputs"].items()):
        instance, pin = driver_pin(point)
        description["inputs"][patch_net(port)] = pin if instance == "PORT" else f"{escape(instance)}/{pin}"
        # A tree: input names the root of a buffered net (a reset, an enable). The layout
        # may take it from any net of that tree with the root's polarity, and the proof
        # below uses the root, which carries the same value.
        if point.startswith("tree:"):
            description.setdefault("taps", []).append(patch_net(port))
    for port, sinks in sorted(points["outputs"].items()):
        for sink in sinks:
            instance, pin = sink.rsplit("/", 1)
            if instance not in routed.cells or pin not in routed.cells[instance][1]:
                sys.exit(f"{sink} is not in the routed netlist")
        description["outputs"][patch_net(port)] = [f"{escape(sink.rsplit('/', 1)[0])}/{sink.rsplit('/', 1)[1]}"
                                                   for sink in sinks]
    for register, flop in sorted(points["flops"].items()):
        if flop["clock_like"] not in routed.cells:
            sys.exit(f"clock_like {flop['clock_like']} is not in the routed netlist")
        description["flops"].append({"name": register, "master": SPARE_FLOP,
                                     "pins": {"D": patch_net(flop["D"]), "QN": patch_net(flop["QN"])},
                                     "clock_like": escape(flop["clock_like"])})

    # Every patch net has exactly one driver: a gate, a flop or a cut point
    drivers = {}
    for gate in description["gates"]:
        for pin, net in gate["pins"].items():
            if directions[gate["master"]][pin] == "output":
                drivers.setdefault(net, []).append(gate["name"])
    for flop in description["flops"]:
        drivers.setdefault(flop["pins"]["QN"], []).append(flop["name"])
    for net in description["inputs"]:
        drivers.setdefault(net, []).append("input")
    used = {net for gate in description["gates"] for net in gate["pins"].values()}
    used |= {flop["pins"]["D"] for flop in description["flops"]} | set(description["outputs"])
    for net in sorted(used):
        if len(drivers.get(net, [])) != 1:
            sys.exit(f"patch net {net} has drivers {drivers.get(net, [])}")

    # The patch takes over exactly the registers that the trial changes
    with open(arguments.changes) as source:
        expected = {line.split(None, 1)[1].strip() for line in source if line.strip()}
    touched = {flop["name"] for flop in description["flops"]}
    touched |= {unescape(sink.rsplit("/", 1)[0]) for sinks in description["outputs"].values() for sink in sinks}
    if touched != expected:
        sys.exit(f"the patch drives {sorted(touched - expected)} beyond the changed registers and misses "
                 f"{sorted(expected - touched)}")

    with open(arguments.out, "w") as target:
        json.dump(description, target, indent=1)
        target.write("\n")
    kinds = {}
    for gate in description["gates"]:
        kinds[gate["master"]] = kinds.get(gate["master"], 0) + 1
    print(f"{len(description['gates'])} gates, {len(description['flops'])} flops, "
          f"{len(description['inputs'])} inputs, {len(description['outputs'])} outputs")
    for master, count in sorted(kinds.items()):
        print(f"  {master} {count}")
    return description


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Patched netlist
def patched_netlist(arguments):
    """The routed netlist with the patch cells added and the sinks moved to the patch nets."""
    with open(arguments.patch) as source:
        description = json.load(source)
    directions = read_directions(arguments.liberty)
    routed = Netlist(arguments.routed, directions)
    text = routed.text

    if arguments.flip_gate is not None:
        gate = description["gates"][arguments.flip_gate]
        flipped = {"NAND2xp5": "NOR2xp33", "NOR2xp33": "NAND2xp5", "INVx1": "BUFx2", "BUFx2": "INVx1",
                   "AOI22xp5": "OAI22xp5", "OAI22xp5": "AOI22xp5", "XOR2xp5": "XNOR2xp5"}
        kind = gate["master"].split("_ASAP7")[0]
        gate["master"] = flipped[kind] + "_ASAP7_75t_R"
        print(f"gate {gate['name']} changed from {kind} to {flipped[kind]}")

    def net_of(pin_name):
        if "/" not in pin_name:
            return pin_name
        instance, pin = pin_name.rsplit("/", 1)
        return routed.cells[unescape(instance)][1][pin]

    def verilog_net(net):
        return net if re.match(r"^[A-Za-z_][\w]*(\[\d+\])?$", net) else f"\\{net} "

    net_names = {net: f"patch_{net}" for net in
                 {net for gate in description["gates"] for net in gate["pins"].values()}
                 | {net for flop in description["flops"] for net in flop["pins"].values()}}
    for net, source in description["inputs"].items():
        net_names[net] = net_of(source)

    wires = [f" wire {name};" for net, name in sorted(net_names.items()) if net not in description["inputs"]]
    lines = []
    for gate in description["gates"]:
        connections = ", ".join(f".{pin}({verilog_net(net_names[net])})" for pin, net in sorted(gate["pins"].items()))
        lines.append(f" {gate['master']} patch_{gate['name']} ({connections});")
    for flop in description["flops"]:
        clock = routed.cells[unescape(flop["clock_like"])][1]["CLK"]
        lines.append(f" {flop['master']} \\{flop['name']}  (.CLK({verilog_net(clock)}), "
                     f".D({net_names[flop['pins']['D']]}), .QN({net_names[flop['pins']['QN']]}), .SE(1'b0), .SI(1'b0));")

    # Sinks taken off their old nets
    moved = 0
    for net, sinks in description["outputs"].items():
        for sink in sinks:
            instance, pin = sink.rsplit("/", 1)
            name = unescape(instance)
            master = routed.cells[name][0]
            pattern = re.compile(r"(^\s*" + re.escape(master) + r"\s+" + re.escape(verilog_net(name)) +
                                 r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.M | re.S)
            text, count = pattern.subn(lambda found: f"{found.group(1)}.{pin}({net_names[net]})", text, count=1)
            if count != 1:
                sys.exit(f"sink {sink} not found in {arguments.routed}")
            moved += 1
    # Wires ahead of their first use, cells at the end
    header = re.search(r"\bmodule\s+dsmc\s*\([^;]*\);", text)
    end = text.rfind("endmodule")
    text = (text[:header.end()] + "\n" + "\n".join(wires) + text[header.end():end] + "\n".join(lines) + "\n" +
            text[end:])
    with open(arguments.out, "w") as target:
        target.write(text)
    print(f"{arguments.out}: {len(description['gates'])} gates and {len(description['flops'])} flops added, "
          f"{moved} pins moved")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    changes_command = commands.add_parser("changes")
    changes_command.add_argument("--report", required=True)
    changes_command.add_argument("--trial", required=True)
    changes_command.add_argument("--liberty", nargs="+", required=True)
    changes_command.add_argument("--macro", action="append", default=["fakeregfile_128x64"])
    changes_command.add_argument("--out", required=True)

    cones = commands.add_parser("cone")
    cones.add_argument("--netlist", required=True)
    cones.add_argument("--liberty", nargs="+", required=True)
    cones.add_argument("--macro", action="append", default=["fakeregfile_128x64"])
    cones.add_argument("registers", nargs="+")

    build = commands.add_parser("build")
    build.add_argument("--patch-netlist", required=True)
    build.add_argument("--points", required=True)
    build.add_argument("--changes", required=True)
    build.add_argument("--routed", required=True)
    build.add_argument("--liberty", nargs="+", required=True)
    build.add_argument("--out", required=True)

    patched = commands.add_parser("patched")
    patched.add_argument("--patch", required=True)
    patched.add_argument("--routed", required=True)
    patched.add_argument("--liberty", nargs="+", required=True)
    patched.add_argument("--flip-gate", type=int)
    patched.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "changes":
        trial = Netlist(arguments.trial, read_directions(arguments.liberty))
        added, changed = changes(arguments.report, trial, set(arguments.macro))
        with open(arguments.out, "w") as target:
            for register in added:
                target.write(f"added {register}\n")
            for register in changed:
                target.write(f"changed {register}\n")
        print(f"{len(added)} added, {len(changed)} with another next state")
        for register in added + changed:
            print(f"  {register}")
    elif arguments.command == "cone":
        directions = read_directions(arguments.liberty)
        netlist = Netlist(arguments.netlist, directions)
        for register in arguments.registers:
            gates, leaves = cone(netlist, data_pin(netlist, register), set(arguments.macro))
            print(f"{register}: {len(gates)} gates, clock {netlist.cells[register][1].get('CLK')}")
            for leaf in sorted(leaves):
                print(f"  {leaf}")
    elif arguments.command == "build":
        build_patch(arguments)
    else:
        patched_netlist(arguments)


if __name__ == "__main__":
    main()
