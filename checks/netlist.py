import re

from common import Miss

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|1'b[01])\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def directions(model_text):
    """{cell: {pin: direction}} from Verilog cell models."""
    cells = {}
    for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", model_text, re.M | re.S):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.M):
            for pin in names.replace(" ", "").split(","):
                if pin:
                    pins[pin] = direction
        cells[name] = pins
    return cells


class Module:
    """One flat module of a netlist written by OpenROAD."""

    def __init__(self, text, name, cells):
        match = re.search(r"^module\s+" + re.escape(name) + r"\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            raise Miss(f"module {name} is not in the netlist")
        body = match.group(1)
        self.name = name
        self.ports = {}
        for direction, msb, lsb, port in DECLARATION.findall(body):
            self.ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        alias = {}
        for left, right in ASSIGN.findall(body):
            alias[plain(left)] = plain(right)
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instance = plain(instance)
            self.cells[instance] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                pin = plain(pin)
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            self.pins[instance] = pins
        self.alias = alias
        self.port_bits = {}
        for port, (direction, msb, lsb) in self.ports.items():
            if msb is None:
                self.port_bits[port] = direction
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.port_bits[f"{port}[{bit}]"] = direction
        self.cell_pins = cells

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def build(self, box_pins):
        """Connectivity: loads and driver of each net; box_pins gives pin directions of non-library cells."""
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            known = self.cell_pins.get(cell) or box_pins.get(cell)
            if known is None:
                raise Miss(f"no model gives the pins of {cell} ({instance})")
            for pin, net in pins.items():
                direction = known.get(pin) or known.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise Miss(f"{cell} has no pin {pin} ({instance})")
                net = self.net(net)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_of = {}
        for bit, direction in self.port_bits.items():
            net = self.net(bit)
            if direction == "input":
                self.driver[net] = (None, bit)
            else:
                self.port_of.setdefault(net, []).append(bit)
