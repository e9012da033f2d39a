"""Reading of a flat gate-level netlist and of the kit's cell models."""

import re
from pathlib import Path

STATEMENT = re.compile(r"([^;]*);")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(.*?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "timescale"}


def net_name(text):
    """One scalar net as written in a connection, without escape spacing."""
    return text.strip()


class Netlist:
    """Instances, pin connections and continuous assignments of one flat module."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.instances = {}
        self.assigns = {}
        for match in STATEMENT.finditer(text):
            statement = match.group(1)
            head = statement.split(None, 1)
            if not head:
                continue
            if head[0] == "assign":
                assign = ASSIGN.match(statement)
                if assign:
                    self.assigns[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            if head[0] in KEYWORDS or head[0].startswith("`"):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                continue
            cell, name = instance.group(1), instance.group(2)
            pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))}
            self.instances[name.lstrip("\\")] = (cell, pins)

    def drivers(self, outputs):
        """Map each net to the (instance, pin) that drives it; outputs maps a cell to its output pins."""
        driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin in outputs.get(cell, ()):
                if pin in pins and pins[pin]:
                    driver[pins[pin]] = (name, pin)
        return driver


def kit_models(model_dir):
    """Ports of every cell in the kit's models: {cell: ([ports in order], {pin: direction})}."""
    cells = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            order = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            cells[name] = (order, directions)
    return cells


def output_pins(models, flavors=("R", "L", "SL")):
    """Output pins of every kit cell in each threshold flavor, and of the SRAM."""
    outputs = {"fakeregfile_128x64": ["rdata_out"]}
    for name, (order, directions) in models.items():
        base = re.sub(r"_ASAP7_75t_R$", "", name)
        for flavor in flavors:
            outputs[f"{base}_ASAP7_75t_{flavor}"] = [p for p in order if directions.get(p) == "output"]
    return outputs
