#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
# A port register's box spans its band's pins (13 um along the edge) and reaches at most
# 16.6 um in from the edge (the east boxes), so its centre lies within 30 um of its pin
# along x plus y.
PORT_REACH = 30.0
# Spare cells, as a share of the placed cells (fill and taps aside)
SPARE_INSTANCE_SHARE = 0.02
SPARE_AREA_SHARE = 0.03
# Reach is sampled on a grid of this pitch in um over the standard-cell rows.
SPARE_SAMPLE_PITCH = 0.5
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.*?)\s*$", line)
        if not match or match.group(2).endswith("{"):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_block(path, name):
    """Lines of a braced multi-line setting, split into words."""
    text = Path(path).read_text()
    match = re.search(r"^set\s+" + name + r"\s+\{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no setting {name}")
    return [line.split() for line in match.group(1).splitlines() if line.strip()]


def read_lef_pins(platform):
    """Signal input and output pins of every cell, by direction."""
    pins = {}
    for name in LEF_FILES:
        text = (platform / "lef" / name).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            inputs, outputs = set(), set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if direction and direction.group(1) == "INPUT":
                    inputs.add(pin)
                elif direction and direction.group(1) == "OUTPUT":
                    outputs.add(pin)
            pins[macro] = (inputs, outputs)
    return pins


def read_lef_sizes(platform):
    sizes = {}
    for name in LEF_FILES:
        text = (platform / "lef" / name).read_text()
        for macro, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for x, y, orient, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x0, y0 = int(x) / self.units, int(y) / self.units
            self.rows.append((x0, y0, x0 + int(count) * int(step) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for name, master, rest in re.findall(r"- (\S+) (\S+)([^;]*);", section):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
                self.components[name] = (master, location, place.group(3))
            else:
                self.components[name] = (master, None, None)
        self.pins = {}
        section = self.section(text, "PINS")
        for name, rest in re.findall(r"- (\S+) \+ NET \S+([^;]*);", section):
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
            special = "+ SPECIAL" in rest
            if place and not special:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units,
                                   int(place.group(2)) / self.units)
        self.nets = {}
        self.wire_layers = set()
        section = self.section(text, "NETS")
        for name, rest, _ in re.findall(r"- (\S+)((?:\s+\( [^)]* \))*)([^;]*);", section):
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", section):
            self.wire_layers.add(layer)
        self.regions = {}
        section = self.section(text, "REGIONS")
        for name, rest in re.findall(r"- (\S+)([^;]*);", section):
            self.regions[name] = [tuple(int(v) / self.units for v in box) for box in
                                  re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)]
        self.groups = {}
        section = self.section(text, "GROUPS")
        for name, rest in re.findall(r"- (\S+)([^;]*);", section):
            members = rest.split("+")[0].split()
            region = re.search(r"\+ REGION (\S+)", rest)
            self.groups[name] = (members, region.group(1) if region else None)

    @staticmethod
    def section(text, name):
        start = text.find("\n" + name + " ")
        if start < 0:
            return ""
        return text[start:text.index("\nEND " + name, start)]


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {detail}")
        if not ok:
            self.failed.append(name)


def plain(name):
    return name.replace("\\", "")


def size(sizes, master, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def utilization(layout, sizes):
    """Cells, taps and macros over the core, the core being the rows' outline."""
    heights = sorted({row[1] for row in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(row[0] for row in layout.rows), heights[0],
            max(row[2] for row in layout.rows), heights[-1] + row_height)
    area = sum(sizes[master][0] * sizes[master][1]
               for master, _, _ in layout.components.values() if master in sizes)
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def port_of_pin(name):
    """SM that owns a west or east port bit, from the plan's bit numbering."""
    match = re.match(r"(west|east)_(req|rsp)_(valid|vc|credit|flit)\[(\d+)\]$", name)
    if not match:
        return None, None
    bit = int(match.group(4))
    width = {"valid": 1, "vc": 1, "credit": 2, "flit": 64}[match.group(3)]
    return match.group(1), bit // width


def check_outline(report, settings, layout, floorplan, sizes):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = float(settings["aspect_ratio"])
    report.check("outline", abs(height / width - aspect) <= ASPECT_TOLERANCE * aspect,
                 f"die {width:.2f} x {height:.2f} um, height/width {height / width:.3f} (target {aspect})")
    target = float(settings["target_utilization"])
    share = utilization(floorplan, sizes)
    report.check("utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
                 f"{100 * share:.1f}% of the core at the floorplan (target {100 * target:.0f}%)")
    placed = utilization(layout, sizes)
    print(f"      {'':22s} {100 * placed:.1f}% after placement")


def check_macros(report, settings, layout, sizes):
    cell = settings["sram_cell"]
    owner = re.compile(settings["sram_owner"])
    halo = float(settings["sram_halo"])
    clearance = float(settings["sram_west_clearance"])
    ports = int(settings["port_count"])
    band = (layout.die[3] - layout.die[1]) / ports
    columns = [float(x) * (layout.die[2] - layout.die[0]) / float(settings["plan_width"])
               for x in settings["sram_column_x"].split()]
    macros = {n: c for n, c in layout.components.items() if c[0] == cell}
    report.check("sram count", len(macros) == ports, f"{len(macros)} {cell}, {ports} expected")
    boxes = []
    problems = []
    for name, (master, location, orient) in sorted(macros.items()):
        if location is None:
            problems.append(f"{plain(name)} unplaced")
            continue
        width, height = size(sizes, master, orient)
        box = (location[0], location[1], location[0] + width, location[1] + height)
        boxes.append((plain(name), box))
        match = owner.search(name)
        if not match:
            problems.append(f"{plain(name)} belongs to no port")
            continue
        port = int(match.group(1))
        # MY in OpenROAD is FN in DEF
        if orient != {"MY": "FN", "MX": "FS", "R0": "N", "R180": "S"}[settings["sram_orientation"]]:
            problems.append(f"{plain(name)} orientation {orient}")
        if box[0] - layout.die[0] < clearance:
            problems.append(f"{plain(name)} {box[0] - layout.die[0]:.2f} um from the west edge")
        if abs(box[0] - columns[port % 2]) > 2.0:
            problems.append(f"{plain(name)} at x {box[0]:.2f}, column {columns[port % 2]:.2f}")
        if box[3] <= port * band or box[1] >= (port + 1) * band:
            problems.append(f"{plain(name)} misses its band {port}")
        if box[0] < layout.die[0] or box[2] > layout.die[2] or box[1] < layout.die[1] or box[3] > layout.die[3]:
            problems.append(f"{plain(name)} outside the die")
    for i, (a, first) in enumerate(boxes):
        for b, second in boxes[i + 1:]:
            if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                problems.append(f"{a} overlaps {b}")
    report.check("sram placement", not problems,
                 "; ".join(problems[:6]) or f"orientation {settings['sram_orientation']}, "
                 f"at least {clearance} um from the west edge, each in its column and band")

    intruders = []
    for name, (master, location, orient) in layout.components.items():
        if master == cell or location is None or master not in sizes:
            continue
        width, height = size(sizes, master, orient)
        for macro, box in boxes:
            if (location[0] < box[2] + halo - 1e-6 and location[0] + width > box[0] - halo + 1e-6
                    and location[1] < box[3] + halo - 1e-6 and location[1] + height > box[1] - halo + 1e-6):
                intruders.append(f"{plain(name)} in the halo of {macro}")
    report.check("sram halo", not intruders, "; ".join(intruders[:4]) or f"no cell within {halo} um of an SRAM")


def check_pins(report, settings, layout):
    x0, y0, x1, y1 = layout.die
    ports = int(settings["port_count"])
    band = (y1 - y0) / ports
    side_layers = settings["side_pin_layers"].split()
    south_layers = settings["south_pin_layers"].split()
    scale = (x1 - x0) / float(settings["plan_width"])
    spine = (float(settings["west_strip_end"]) * scale, float(settings["spine_end"]) * scale)
    edge = 0.5
    problems = []
    for name, (layer, x, y) in sorted(layout.pins.items()):
        side, port = port_of_pin(name)
        if side is None:
            if abs(y - y0) > edge:
                problems.append(f"{name} not on the south edge")
            if layer not in south_layers:
                problems.append(f"{name} on {layer}")
            if (name.startswith("cfg_") or name.startswith("clk_")) and not spine[0] <= x <= spine[1]:
                problems.append(f"{name} at x {x:.2f}, outside the spine")
            continue
        wanted = x0 if side == "west" else x1
        if abs(x - wanted) > edge:
            problems.append(f"{name} not on the {side} edge")
        if layer not in side_layers:
            problems.append(f"{name} on {layer}")
        if not port * band - edge <= y - y0 <= (port + 1) * band + edge:
            problems.append(f"{name} at y {y:.2f}, outside the band of SM {port}")
    expected = 2 * (2 * ports * (1 + 1 + 64) + 2 * 2 * ports)
    sides = sum(1 for name in layout.pins if port_of_pin(name)[0])
    if sides != expected:
        problems.append(f"{sides} west and east pins, {expected} expected")
    report.check("pins", not problems, "; ".join(problems[:6]) or
                 f"{len(layout.pins)} pins: west and east on {'/'.join(side_layers)} in SM order, "
                 f"south on {'/'.join(south_layers)}, clocks and AXI at the spine")


def port_registers(layout):
    """Registers and clock gates of each data port, by the floorplan's rule: the port
    reaches them through buffers and inverters, and at most one gate whose other inputs
    come from a reset port."""
    outputs = ("Y", "Q", "QN", "GCLK", "CON", "SN")
    master = {name: value[0] for name, value in layout.components.items()}
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                continue
            pins_of[instance][pin] = net
            if pin in outputs:
                driver[net] = instance
            else:
                loads[net].append((instance, pin))

    def buffer(instance):
        return re.match(r"(BUF|HB|INV)", master.get(instance, "")) is not None

    def output(instance):
        return next((pins_of[instance][pin] for pin in outputs if pin in pins_of[instance]), None)

    def driving_port(net):
        for _ in range(64):
            if net not in driver:
                return next((pin for instance, pin in layout.nets.get(net, []) if instance == "PIN"), None)
            if not buffer(driver[net]):
                return None
            net = pins_of[driver[net]].get("A")
        return None

    def reached(net, gated, depth=0):
        found = set()
        if net is None or depth > 64:
            return found
        for instance, pin in loads[net]:
            cell = master.get(instance, "")
            if (re.match(r"(SDF|DFF)", cell) and pin == "D") or (cell.startswith("ICG") and pin == "ENA"):
                found.add(instance)
            elif buffer(instance):
                found |= reached(output(instance), gated, depth + 1)
            elif not gated and not re.match(r"(SDF|DFF|ICG|DHL|DLL)", cell) and all(
                    (driving_port(other) or "").startswith("rst_")
                    for name, other in pins_of[instance].items() if name not in outputs and name != pin):
                found |= reached(output(instance), True, depth + 1)
        return found

    def driving_register(net):
        for _ in range(64):
            instance = driver.get(net)
            if instance is None or not (buffer(instance) or re.match(r"(SDF|DFF)", master[instance])):
                return None
            if re.match(r"(SDF|DFF)", master[instance]):
                return instance
            net = pins_of[instance].get("A")
        return None

    registers = {}
    for port in layout.pins:
        if re.match(r"(clk|rst|scan)_", port) or port not in port_net:
            continue
        net = port_net[port]
        if net in driver:
            registers[port] = {driving_register(net)} - {None}
        else:
            registers[port] = reached(net, False)
    return registers


def check_port_registers(report, layout, sizes):
    registers = port_registers(layout)
    count = 0
    farthest = (0.0, "")
    far = []
    missing = []
    for port, found in sorted(registers.items()):
        if port_of_pin(port)[0] and not found:
            missing.append(port)
        _, x, y = layout.pins[port]
        for register in sorted(found):
            master, location, orient = layout.components[register]
            if location is None or master not in sizes:
                far.append((float("inf"), f"{plain(register)} unplaced or of no known cell"))
                continue
            width, height = size(sizes, master, orient)
            distance = abs(location[0] + width / 2 - x) + abs(location[1] + height / 2 - y)
            count += 1
            farthest = max(farthest, (distance, plain(register)))
            if distance > PORT_REACH:
                far.append((distance, f"{plain(register)} {distance:.1f} um from {port}"))
    problems = []
    if not count:
        problems.append("no port registers found")
    if missing:
        problems.append(f"{len(missing)} west and east ports without a port register, such as {missing[0]}")
    if far:
        far.sort(reverse=True)
        problems.append(f"{len(far)} beyond {PORT_REACH:.0f} um, the farthest " +
                        ", ".join(text for _, text in far[:4]))
    report.check("port registers", not problems, "; ".join(problems) or
                 f"{count} port registers of {len(registers)} ports, each within {PORT_REACH:.0f} um "
                 f"of its pin, the farthest {farthest[0]:.1f} um ({farthest[1]})")


def check_regions(report, layout, sizes):
    """Group members inside their own region and in no other, as the legality check asks."""
    boxes = [(name, box) for name, region in layout.regions.items() for box in region]
    problems = []
    for i, (first, a) in enumerate(boxes):
        for second, b in boxes[i + 1:]:
            if first != second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"regions {first} and {second} overlap")
    outside = []
    for group, (members, region) in sorted(layout.groups.items()):
        if region not in layout.regions:
            problems.append(f"group {group} has no region")
            continue
        for member in members:
            master, location, orient = layout.components.get(member, (None, None, None))
            if location is None or master not in sizes:
                outside.append(f"{plain(member)} unplaced or of no known cell")
                continue
            width, height = size(sizes, master, orient)
            cell = (location[0], location[1], location[0] + width, location[1] + height)
            inside = any(box[0] <= cell[0] + 1e-6 and cell[2] <= box[2] + 1e-6 and
                         box[1] <= cell[1] + 1e-6 and cell[3] <= box[3] + 1e-6
                         for box in layout.regions[region])
            foreign = [name for name, box in boxes if name != region and
                       box[0] < cell[2] - 1e-6 and cell[0] < box[2] - 1e-6 and
                       box[1] < cell[3] - 1e-6 and cell[1] < box[3] - 1e-6]
            if not inside or foreign:
                where = f"in {foreign[0]}" if foreign else f"outside {region}"
                outside.append(f"{plain(member)} of {group} {where}")
    if outside:
        problems.append(f"{len(outside)} group members misplaced, such as " + ", ".join(outside[:3]))
    members = sum(len(members) for members, _ in layout.groups.values())
    report.check("regions", not problems, "; ".join(problems) or
                 f"{len(layout.regions)} regions apart, {members} group members each inside its own")


def check_layers(report, settings, layout, limits):
    low, high = settings["signal_layers"].split()
    top = limits["routing"]["top_layer"]
    allowed = LAYERS[:LAYERS.index(top) + 1]
    problems = []
    if high not in allowed or low not in allowed:
        problems.append(f"signal layers {low}-{high} reach above {top}")
    if settings["top_signal_layer"] != top:
        problems.append(f"top signal layer {settings['top_signal_layer']}, the limits say {top}")
    above = sorted({layer for layer, _, _ in layout.pins.values()} - set(allowed))
    if above:
        problems.append(f"pins on {', '.join(above)}")
    wires = sorted(layout.wire_layers - set(allowed))
    if wires:
        problems.append(f"signal wires on {', '.join(wires)}")
    report.check("routing layers", not problems, "; ".join(problems) or f"signals on M1 to {top} only")


def check_taps(report, settings, layout, sizes):
    tap = settings["tap_cell"]
    limit = float(settings["tap_limit"])
    taps = defaultdict(list)
    for master, location, _ in layout.components.values():
        if master == tap and location:
            taps[round(location[1], 3)].append(location[0])
    far = []
    for name, (master, location, orient) in layout.components.items():
        if master == tap or location is None or master not in sizes or master == settings["sram_cell"]:
            continue
        width, _ = size(sizes, master, orient)
        centre = location[0] + width / 2
        row = taps.get(round(location[1], 3), [])
        if not row or min(abs(centre - x) for x in row) > limit:
            far.append(plain(name))
    report.check("taps", not far, f"{len(far)} cells farther than {limit} um from a tap in their row"
                 + (f", such as {far[0]}" if far else ""))


def spare_mix(settings, settings_path):
    """Master and tie level of every cell of a cluster, by function and number."""
    flavor = settings["spare_flavor"]
    required = {}
    for function, cell, count, level in read_block(settings_path, "spare_mix"):
        for n in range(int(count)):
            required[(function, n)] = (f"{cell}_ASAP7_75t_{flavor}", level)
    required[("tiehi", 0)] = (f"{settings['spare_tie_high']}_ASAP7_75t_{flavor}", None)
    required[("tielo", 0)] = (f"{settings['spare_tie_low']}_ASAP7_75t_{flavor}", None)
    return required


def spare_states(layout, pins, required):
    """Inputs off their cluster's tie net and connected outputs of every spare but the ties."""
    connections = defaultdict(dict)
    for net, members in layout.nets.items():
        for instance, pin in members:
            if SPARE_NAME.match(instance):
                connections[instance][pin] = net
    states = {}
    for name, (master, _, _) in layout.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        column, row, function, n = match.groups()
        if function in ("tiehi", "tielo"):
            continue
        if master not in pins:
            states[name] = ([f"{name} ({master}, no pins in the LEF)"], [])
            continue
        inputs, outputs = pins[master]
        level = required.get((function, int(n)), (None, None))[1]
        tie = f"spare_{column}_{row}_{'tiehi' if level == 'high' else 'tielo'}_0"
        tie_pin = "H" if level == "high" else "L"
        untied = [f"{name}/{pin}" for pin in sorted(inputs)
                  if connections[name].get(pin) is None or (tie, tie_pin) not in layout.nets[connections[name][pin]]]
        driven = [f"{name}/{pin}" for pin in sorted(outputs) if pin in connections[name]]
        states[name] = (untied, driven)
    return states


def check_scan(report, settings, layout, free=frozenset(), non_scan=None):
    chains = int(settings["scan_chain_count"])
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
            loads[net].append((instance, pin))
    master = {name: value[0] for name, value in layout.components.items()}
    driver = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if any(i != "PIN" for i, _ in connections):
                    driver.setdefault(net, ("PIN", pin))
            elif pin in ("QN", "Q", "Y", "GCLK", "H", "L"):
                driver[net] = (instance, pin)

    def source(net, seen=0):
        """Port behind a clock or enable net, through gates, buffers and inverters."""
        kind = driver.get(net)
        if kind is None or seen > 64:
            return None
        instance, pin = kind
        if instance == "PIN":
            return pin
        cell = master.get(instance, "")
        if cell.startswith("ICG"):
            return source(pins_of[instance].get("CLK"), seen + 1)
        if re.match(r"(BUF|INV|HB|CKINV)", cell):
            return source(pins_of[instance].get("A"), seen + 1)
        return None

    def inverting(cell):
        return cell.startswith("INV") or cell.startswith("SDF")

    # A free spare flop is tied off and stands on no chain. A used one is a register like
    # any other, and only a metal-only ECO's own list takes it off the scan rules.
    problems = []
    listed = set()
    for name in sorted(non_scan or ()):
        found = name if name in master else next((n for n in master if plain(n) == plain(name)), None)
        if found is None or not SPARE_NAME.match(found) or not master[found].startswith("SDF"):
            problems.append(f"non-scan register {name} is no spare flop of the layout")
        elif found in free:
            problems.append(f"non-scan register {name} is a free spare")
        else:
            listed.add(found)
    flops = {name for name, cell in master.items() if cell.startswith("SDF") and name not in free and name not in listed}
    plain_flops = [name for name, cell in master.items() if re.match(r"(DFF|DHL|DLL)", cell)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} registers without scan, such as {plain(plain_flops[0])}")
    enable = [plain(f) for f in flops if source(pins_of[f].get("SE")) != "scan_en"]
    if enable:
        problems.append(f"{len(enable)} SE pins not on scan_en, such as {enable[0]}")

    members = {}
    lengths = {}
    clocks = {}
    for chain in range(chains):
        net = next((n for n, c in layout.nets.items() if ("PIN", f"scan_in[{chain}]") in c), None)
        order = []
        inversions = 0
        ends = False
        while net is not None and len(order) <= len(flops):
            step = None
            frontier = [(net, 0)]
            visited = set()
            while frontier and step is None:
                current, flips = frontier.pop(0)
                if current in visited:
                    continue
                visited.add(current)
                for instance, pin in loads[current]:
                    if instance == "PIN" and pin == f"scan_out[{chain}]":
                        step = ("end", flips)
                    elif pin == "SI" and instance in flops:
                        step = (instance, flips)
                    elif instance != "PIN" and re.match(r"(BUF|INV|HB)", master.get(instance, "")) and pin == "A":
                        frontier.append((pins_of[instance].get("Y"),
                                         flips + inverting(master[instance])))
                    elif (instance != "PIN" and master.get(instance, "").startswith("AND2") and pin == "A"
                          and source(pins_of[instance].get("B")) == "scan_en"):
                        frontier.append((pins_of[instance].get("Y"), flips))
                    if step:
                        break
            if step is None:
                break
            instance, flips = step
            inversions += flips
            if instance == "end":
                ends = True
                break
            order.append(instance)
            inversions += 1
            net = pins_of[instance].get("QN")
        if not ends:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if inversions % 2:
            problems.append(f"chain {chain} inverts from scan_in to scan_out")
        members[chain] = order
        lengths[chain] = len(order)
        clocks[chain] = {source(pins_of[f].get("CLK")) for f in order}

    counted = [f for chain in members.values() for f in chain]
    if len(counted) != len(set(counted)):
        problems.append("a flop is on two chains")
    missing = flops - set(counted)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {plain(sorted(missing)[0])}")
    if listed:
        print(f"      {'':22s} {len(listed)} used spare flops listed as non-scan registers: "
              f"{', '.join(plain(name) for name in sorted(listed))}")
    if clocks.get(0) and clocks[0] != {settings["scan_cfg_clock"]}:
        problems.append(f"chain 0 clocked by {sorted(map(str, clocks[0]))}")
    core = [lengths[c] for c in range(1, chains) if c in lengths]
    for chain in range(1, chains):
        if clocks.get(chain) and clocks[chain] != {settings["scan_core_clock"]}:
            problems.append(f"chain {chain} clocked by {sorted(map(str, clocks[chain]))}")
    if core and max(core) - min(core) > 1:
        problems.append(f"clk_core chains from {min(core)} to {max(core)} flops")
    report.check("scan chains", not problems, "; ".join(problems[:6]) or
                 f"{chains} chains, chain 0 {lengths.get(0)} {settings['scan_cfg_clock']} flops, "
                 f"chains 1-{chains - 1} {min(core)}-{max(core)} {settings['scan_core_clock']} flops, "
                 "none inverts end to end")


def standard_cell_spans(layout, sizes, settings):
    """Row spans by row centre, less the SRAMs and their halos."""
    halo = float(settings["sram_halo"])
    macros = []
    for master, location, orient in layout.components.values():
        if master == settings["sram_cell"] and location is not None:
            width, height = size(sizes, master, orient)
            macros.append((location[0] - halo, location[1] - halo,
                           location[0] + width + halo, location[1] + height + halo))
    heights = sorted({row[1] for row in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    spans = defaultdict(list)
    for x0, y0, x1 in layout.rows:
        pieces = [(x0, x1)]
        for box in macros:
            if box[1] >= y0 + row_height or box[3] <= y0:
                continue
            cut = []
            for a, b in pieces:
                if box[2] <= a or box[0] >= b:
                    cut.append((a, b))
                    continue
                if box[0] > a:
                    cut.append((a, box[0]))
                if box[2] < b:
                    cut.append((box[2], b))
            pieces = cut
        spans[(y0, y0 + row_height)].extend(pieces)
    return spans


def check_spares(report, settings, layout, sizes, required, states, used_allowed):
    columns = int(settings["spare_columns"])
    rows = int(settings["spare_rows"])
    reach = float(settings["spare_reach"])

    spares = {}
    for name, (master, location, orient) in layout.components.items():
        match = SPARE_NAME.match(name)
        if match:
            column, row, function, n = match.groups()
            spares[(int(column), int(row), function, int(n))] = (name, master, location, orient)

    # mix of every cluster
    lacking = []
    complete = 0
    for column in range(columns):
        for row in range(rows):
            missing = []
            for (function, n), (master, _) in sorted(required.items()):
                found = spares.get((column, row, function, n))
                if found is None or found[1] != master or found[2] is None:
                    missing.append(f"{function}_{n}")
            if missing:
                lacking.append(f"cluster {column} {row} lacks {len(missing)} cells, such as {', '.join(missing[:3])}")
            else:
                complete += 1
    extra = [spare[0] for key, spare in spares.items()
             if key[0] >= columns or key[1] >= rows or (key[2], key[3]) not in required]
    if extra:
        lacking.append(f"{len(extra)} spare cells outside the mix, such as {extra[0]}")
    report.check("spare clusters", not lacking, "; ".join(lacking[:4]) or
                 f"{complete} clusters of {len(required)} cells on a {columns} x {rows} grid")

    # ties and open outputs
    # After a metal-only ECO a spare with a wired output is in use, and only the others
    # are held to their ties.
    untied = []
    driven = []
    used = 0
    for _, (name, _, _, _) in sorted(spares.items()):
        if name not in states:
            continue
        name_untied, name_driven = states[name]
        if used_allowed and name_driven:
            used += 1
            continue
        untied += name_untied
        driven += name_driven
    if used_allowed:
        print(f"      {'':22s} {used} spare cells in use after a metal-only ECO")
    none = "no spare cells in the layout"
    report.check("spare ties", not untied and bool(spares), none if not spares else
                 f"{len(untied)} spare inputs off their cluster's tie net" +
                 (f", such as {', '.join(untied[:3])}" if untied else ""))
    report.check("spare outputs", not driven and bool(spares), none if not spares else
                 f"{len(driven)} spare outputs connected" + (f", such as {', '.join(driven[:3])}" if driven else ""))

    # reach, as the distance from a point of the standard-cell rows to the nearest
    # spare cell's centre
    centres = []
    for name, master, location, orient in spares.values():
        if location is not None and master in sizes:
            width, height = size(sizes, master, orient)
            centres.append((location[0] + width / 2, location[1] + height / 2))
    bucket = 5.0
    grid = defaultdict(list)
    for x, y in centres:
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    farthest = (-1.0, None)
    samples = 0
    pitch = SPARE_SAMPLE_PITCH
    spans = standard_cell_spans(layout, sizes, settings)
    if spans:
        low = min(y0 for y0, _ in spans)
        high = max(y1 for _, y1 in spans)
        ys = [low + i * pitch for i in range(int((high - low) / pitch) + 1)] + [high]
    else:
        ys = []
    for y in ys:
        pieces = [piece for (y0, y1), row in spans.items() if y0 <= y <= y1 for piece in row]
        xs = set()
        for a, b in pieces:
            xs |= {a, b}
            xs |= {a + i * pitch for i in range(1, int((b - a) / pitch) + 1)}
        for x in sorted(xs):
            if not any(a <= x <= b for a, b in pieces):
                continue
            samples += 1
            best = float("inf")
            ring = 0
            bx, by = int(x // bucket), int(y // bucket)
            while centres and (ring - 1) * bucket <= min(best, 4 * reach):
                for i in range(bx - ring, bx + ring + 1):
                    for j in range(by - ring, by + ring + 1):
                        if max(abs(i - bx), abs(j - by)) != ring:
                            continue
                        for cx, cy in grid.get((i, j), ()):
                            best = min(best, math.hypot(cx - x, cy - y))
                ring += 1
            if best > farthest[0]:
                farthest = (best, (x, y))
    if samples == 0 or farthest[1] is None:
        report.check("spare reach", False, "no standard-cell rows to sample")
    else:
        distance, (x, y) = farthest
        shown = f"{distance:.1f} um" if distance != float("inf") else f"more than {4 * reach:.0f} um"
        report.check("spare reach", distance <= reach,
                     f"farthest point of the standard-cell area ({x:.1f}, {y:.1f}) lies {shown} from the "
                     f"nearest spare cell's centre (limit {reach:.0f} um, {samples} points at {pitch} um)")

    # share of the placed cells
    skipped = set(settings["filler_cells"].split()) | {settings["tap_cell"].split("_")[0]}
    cells = [(name, master) for name, (master, location, _) in layout.components.items()
             if location is not None and master in sizes and master != settings["sram_cell"]
             and master.split("_")[0] not in skipped]
    area = sum(sizes[master][0] * sizes[master][1] for _, master in cells)
    spare_names = {spare[0] for spare in spares.values()}
    spare_cells = [(name, master) for name, master in cells if name in spare_names]
    spare_area = sum(sizes[master][0] * sizes[master][1] for _, master in spare_cells)
    count_share = len(spare_cells) / len(cells) if cells else 1.0
    area_share = spare_area / area if area else 1.0
    report.check("spare share", count_share <= SPARE_INSTANCE_SHARE and area_share <= SPARE_AREA_SHARE,
                 f"{len(spare_cells)} of {len(cells)} placed cells ({100 * count_share:.2f}%, limit "
                 f"{100 * SPARE_INSTANCE_SHARE:.0f}%), {spare_area:.1f} of {area:.1f} um2 "
                 f"({100 * area_share:.2f}%, limit {100 * SPARE_AREA_SHARE:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan (default: floorplan.def beside --def)")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/dsmc.limits.toml", help="locked limits")
    parser.add_argument("--platform", help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--non-scan", help="registers that a metal-only ECO made of spare flops, each as the first "
                        "word of a line; the layout is then taken as one after such an ECO, whose used spares are wired")
    args = parser.parse_args()

    platform = Path(args.platform or Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    floorplan_path = args.floorplan_def or Path(args.placed).with_name("floorplan.def")
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    sizes = read_lef_sizes(platform)
    pins = read_lef_pins(platform)
    layout = Def(args.placed)
    floorplan = Def(floorplan_path)

    report = Report()
    check_outline(report, settings, layout, floorplan, sizes)
    check_macros(report, settings, layout, sizes)
    check_pins(report, settings, layout)
    check_port_registers(report, layout, sizes)
    check_regions(report, layout, sizes)
    check_layers(report, settings, layout, limits)
    check_taps(report, settings, layout, sizes)
    non_scan = None
    if args.non_scan:
        non_scan = [line.split()[0] for line in Path(args.non_scan).read_text().splitlines()
                    if line.strip() and not line.startswith("#")]
    required = spare_mix(settings, args.settings)
    states = spare_states(layout, pins, required)
    free = {name for name, (untied, driven) in states.items() if not untied and not driven}
    check_scan(report, settings, layout, free, non_scan)
    check_spares(report, settings, layout, sizes, required, states, non_scan is not None)
    if report.failed:
        print(f"floorplan check failed: {', '.join(report.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
