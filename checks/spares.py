#!/usr/bin/env python3
import argparse
import re
from dataclasses import dataclass, field

from common import ROOT, Miss, figure, finish, need, note, openroad

# Clock, share of spare cells and spread of each level, from the plan's
# release 2.0 section.
LEVELS = {
    "dsirx_trio": {"clock": "rclk", "share": 1.0, "spread": 15.0},
    "dsirx_top": {"clock": "core_clk", "share": 2.0, "spread": 25.0},
}

parser = argparse.ArgumentParser(description="Spare cell count, mix, registers and spread of one level")
parser.add_argument("--level", required=True, choices=sorted(LEVELS))
parser.add_argument("--odb", help="database (default build/LEVEL/6_final.odb)")
parser.add_argument("--register-reach", type=float, default=10.0,
                    help="largest distance in um from a spare register to a register of its clock")
parser.add_argument("--map", help="map of the spares that a metal-only change uses (gate, cell, spare, pins)")
parser.add_argument("--out", default="build/checks/spares")
args = parser.parse_args()
level = LEVELS[args.level]

# FUNCTIONS
# A spare is judged by the function in its master's name, whatever the drive
# and flavour.
GATE_MIX = {"NAND2": 2, "NOR2": 2, "inverter": 2, "buffer": 1, "AOI22/AO22": 1, "OAI22/OA22": 1, "XOR2/XNOR2": 1}
FUNCTIONS = [
    ("NAND2", r"NAND2x"), ("NOR2", r"NOR2x"), ("inverter", r"(INV|CKINVDC)x"), ("buffer", r"BUFx\d+f?$"),
    ("AOI22/AO22", r"AO(I)?22x"), ("OAI22/OA22", r"OA(I)?22x"), ("XOR2/XNOR2", r"XN?OR2x"),
    ("tie high", r"TIEHIx"), ("tie low", r"TIELOx"), ("register", r"(SDF|DFF|DHL|DLL)"),
]
MASTER = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>[A-Z]+)$")


def function_of(master):
    match = MASTER.match(master)
    base = match.group("base") if match else master
    for name, pattern in FUNCTIONS:
        if re.match(pattern, base):
            return name
    return "other"


def flavour_of(master):
    match = MASTER.match(master)
    return match.group("flavour") if match else "?"


def verdict(passed):
    return "met" if passed else "MISSED"


def distance_to_box(x, y, box):
    x1, y1, x2, y2 = box
    return max(0.0, x1 - x, x - x2) + max(0.0, y1 - y, y - y2)


@dataclass
class Cell:
    name: str
    master: str
    kind: str
    status: str
    dont_touch: bool
    box: tuple

    @property
    def centre(self):
        return (self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2

    @property
    def area(self):
        return (self.box[2] - self.box[0]) * (self.box[3] - self.box[1])

    @property
    def fixed(self):
        # The database keeps a DEF FIXED cell as FIRM.
        return self.status in ("FIRM", "LOCKED")


def bounding_box(cells):
    boxes = [cell.box for cell in cells]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


@dataclass
class Group:
    number: str
    cells: dict = field(default_factory=dict)   # role: Cell
    issues: list = field(default_factory=list)
    used: set = field(default_factory=set)      # names the map gives

    def of(self, *functions):
        return [cell for cell in self.cells.values() if function_of(cell.master) in functions]

    @property
    def gates(self):
        return [cell for cell in self.cells.values()
                if function_of(cell.master) not in ("tie high", "tie low", "register")]

    @property
    def free_gates(self):
        return [cell for cell in self.gates if cell.name not in self.used]

    @property
    def box(self):
        return bounding_box(self.gates)

    @property
    def free_box(self):
        return bounding_box(self.free_gates)


# FACTS
# Every line of the facts file must parse, and the file must end with END.
def read_facts(path):
    facts = {"cells": {}, "registers": {}, "physical": {}, "pins": {}, "sources": {}, "sinks": {}}
    complete = False
    number = r"(-?[\d.]+)"
    patterns = {
        "CORE": re.compile(rf"^CORE core {number} {number} {number} {number}$"),
        "DIE": re.compile(rf"^DIE die {number} {number} {number} {number}$"),
        "CELL": re.compile(rf"^CELL (\S+) (\S+) (logic|macro) (\S+) ([01]) {number} {number} {number} {number}$"),
        "REGISTER": re.compile(r"^REGISTER (\S+) (\S+) (port|cell|none|loop) (\S+) (\S+) (\S+)$"),
        "PHYSICAL": re.compile(r"^PHYSICAL (\S+) (\S+) (\d+)$"),
        "PIN": re.compile(r"^PIN (\S+) (\S+) (INPUT|OUTPUT|INOUT) (\S+) (\d+)$"),
        "SOURCE": re.compile(r"^SOURCE (\S+) (\S+) (port|cell|none|loop) (\S+) (\S+) (\S+) (\S+)$"),
        "SINK": re.compile(r"^SINK (\S+) (\S+) (port|cell) (\S+) (\S+) (\S+)$"),
    }
    lines = path.read_text(errors="replace").splitlines()
    for index, line in enumerate(lines, 1):
        if complete:
            raise Miss(f"{path}:{index}: line after END: {line[:120]}")
        if line == "END":
            complete = True
            continue
        keyword = line.split(" ", 1)[0]
        match = patterns[keyword].match(line) if keyword in patterns else None
        if not match:
            raise Miss(f"{path}:{index}: unparsed line: {line[:120]}")
        values = match.groups()
        if keyword in ("CORE", "DIE"):
            facts[keyword.lower()] = tuple(float(value) for value in values)
        elif keyword == "CELL":
            name, master, kind, status, dont_touch = values[:5]
            facts["cells"][name] = Cell(name, master, kind, status, dont_touch == "1",
                                        tuple(float(value) for value in values[5:]))
        elif keyword == "REGISTER":
            facts["registers"][values[0]] = {"net": values[1], "kind": values[2], "source": values[3],
                                             "via": [] if values[5] == "-" else values[5].split(",")}
        elif keyword == "PHYSICAL":
            facts["physical"][values[0]] = (values[1], int(values[2]))
        elif keyword == "PIN":
            facts["pins"][(values[0], values[1])] = {"direction": values[2], "net": values[3],
                                                      "connections": int(values[4])}
        elif keyword == "SOURCE":
            facts["sources"][(values[0], values[1])] = {"kind": values[2], "name": values[3], "pin": values[4],
                                                         "master": values[5],
                                                         "via": [] if values[6] == "-" else values[6].split(",")}
        else:
            facts["sinks"].setdefault((values[0], values[1]), []).append(
                {"kind": values[2], "name": values[3], "pin": values[4], "master": values[5]})
    if not complete:
        raise Miss(f"{path} ends before END, so the database was read only in part")
    if "core" not in facts or not facts["cells"]:
        raise Miss(f"{path} gives no core or no cell")
    return facts


def measure(odb):
    out = ROOT / args.out
    facts_path = out / f"{args.level}_facts.txt"
    facts_path.unlink(missing_ok=True)
    log = openroad(ROOT / "checks" / "spares.tcl", out / f"{args.level}.log", timeout=900,
                   env={"ODB": str(odb), "FACTS": str(facts_path)})
    area = re.search(r"^AREA core ([\d.]+) cells ([\d.]+) taps ([\d.]+) macros ([\d.]+) utilisation ([\d.]+) ", log,
                     re.M)
    if not area:
        raise Miss(f"no area line in the log of {odb}")
    return read_facts(need(facts_path, "facts file")), [float(value) for value in area.groups()]


# MAP
# A metal-only change names each spare it uses, with the net of every signal
# pin (- for open). Comments aside, the file holds the column header and one
# row per used spare, and a line that does not parse stops the check.
MAP_HEADER = "gate\tcell\tspare\tdistance_um\tpins"
MAP_ROW = re.compile(r"^(\S+)\t(\w+)\t(\w+)\t(\d+(?:\.\d+)?)\t(\w+=[^\s=]+(?: \w+=[^\s=]+)*)$")


@dataclass
class Use:
    line: int
    gate: str
    master: str
    spare: str
    distance: float
    pins: dict                                  # pin: net
    issues: list = field(default_factory=list)


def read_map(path):
    uses = {}
    gates = {}
    header = False
    for index, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("#"):
            continue
        if not header:
            if line != MAP_HEADER:
                raise Miss(f"{path}:{index}: column header expected, found: {line[:120]}")
            header = True
            continue
        match = MAP_ROW.match(line)
        if not match:
            raise Miss(f"{path}:{index}: unparsed line: {line[:120]}")
        gate, master, spare, distance, pin_text = match.groups()
        pins = {}
        for pair in pin_text.split(" "):
            pin, net = pair.split("=")
            if pin in pins:
                raise Miss(f"{path}:{index}: pin {pin} of {spare} given twice")
            pins[pin] = net
        if spare in uses:
            raise Miss(f"{path}:{index}: {spare} is mapped again (first on line {uses[spare].line})")
        if gate in gates:
            raise Miss(f"{path}:{index}: gate {gate} is mapped again (first on line {gates[gate]})")
        gates[gate] = index
        uses[spare] = Use(index, gate, master, spare, float(distance), pins)
    if not header:
        raise Miss(f"{path} has no column header ({MAP_HEADER.replace(chr(9), ' ')})")
    return uses


# GROUPS
SPARE_NAME = re.compile(r"^spare_g(\d{3})_(\w+)$")


def collect_groups(facts, issues):
    groups = {}
    for name, cell in facts["cells"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or cell.kind != "logic":
            issues.append(f"{name} ({cell.master}) does not follow the spare naming")
            continue
        groups.setdefault(match.group(1), Group(match.group(1))).cells[match.group(2)] = cell
    return dict(sorted(groups.items()))


def pin_source(facts, cell, pin):
    return facts["sources"].get((cell.name, pin), {"kind": "none", "name": "-", "via": []})


def input_pins(facts, cell):
    return [pin for (name, pin), data in facts["pins"].items() if name == cell.name and data["direction"] == "INPUT"]


def output_pins(facts, cell):
    return [pin for (name, pin), data in facts["pins"].items() if name == cell.name and data["direction"] != "INPUT"]


def judge_mix(group, facts, core, mapped):
    issues = group.issues
    counts = {}
    for cell in group.cells.values():
        function = function_of(cell.master)
        counts[function] = counts.get(function, 0) + 1
        if function == "other":
            issues.append(f"{cell.name} is a {cell.master}, outside the spare mix")
        if flavour_of(cell.master) == "SL":
            issues.append(f"{cell.name} is SLVT ({cell.master})")
        if not cell.fixed:
            issues.append(f"{cell.name} is {cell.status}, not FIXED")
        x, y = cell.centre
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]) or cell.status in ("NONE", "UNPLACED"):
            issues.append(f"{cell.name} is not placed in the core")
    for function, wanted in GATE_MIX.items():
        if counts.get(function, 0) != wanted:
            issues.append(f"{counts.get(function, 0)} {function} in place of {wanted}")
    for cell in group.of("buffer"):
        drive = int(re.search(r"BUFx(\d+)", cell.master).group(1))
        if not 3 <= drive <= 6:
            issues.append(f"{cell.name} is a buffer of drive x{drive}, outside x3 to x6")
    for cell in group.of("register"):
        if not re.match(r"SDFHx1_ASAP7_75t_(L|R)$", cell.master):
            issues.append(f"{cell.name} is a {cell.master}, not the level's SDFHx1 in LVT or RVT")
    if counts.get("register", 0) > 1:
        issues.append(f"{counts['register']} registers in place of at most 1")

    ties = {cell.name for cell in group.of("tie high", "tie low")}
    if counts.get("tie high", 0) != 1 or counts.get("tie low", 0) != 1:
        issues.append(f"{counts.get('tie high', 0)} high and {counts.get('tie low', 0)} low ties in place of one pair")
    unnamed = ", and the map does not name it" if mapped else ""
    for cell in group.free_gates:
        for pin in input_pins(facts, cell):
            source = pin_source(facts, cell, pin)
            if source["kind"] != "cell" or source["name"] not in ties or source["via"]:
                issues.append(f"{cell.name}/{pin} is not on the group's tie nets (net "
                              f"{facts['pins'][(cell.name, pin)]['net']}, source {source['name']}){unnamed}")
        for pin in output_pins(facts, cell):
            connections = facts["pins"][(cell.name, pin)]["connections"]
            if connections > 1:
                issues.append(f"{cell.name}/{pin} is not open ({connections - 1} other pins on its net){unnamed}")
    return counts


# USED SPARES
# A used spare keeps its cell, its place and the do-not-touch flag that the
# mapping script sets again, and every signal pin is on the map's net.
def judge_use(use, facts):
    issues = use.issues
    cell = facts["cells"].get(use.spare)
    if cell is None or not SPARE_NAME.match(use.spare):
        issues.append(f"{use.spare} is not a spare of the layout")
        return
    if function_of(cell.master) in ("tie high", "tie low"):
        issues.append(f"{use.spare} is a tie cell, which no map may use")
    if cell.master != use.master:
        issues.append(f"{use.spare} is a {cell.master}, the map gives {use.master}")
    if not cell.fixed:
        issues.append(f"{use.spare} is {cell.status}, not FIXED")
    if not cell.dont_touch:
        issues.append(f"{use.spare} is not marked do-not-touch")
    pins = {pin: data["net"] for (name, pin), data in facts["pins"].items() if name == use.spare}
    for pin in sorted(set(pins) | set(use.pins)):
        if pin not in pins:
            issues.append(f"{use.spare} has no signal pin {pin}")
        elif pin not in use.pins:
            issues.append(f"{use.spare}/{pin} is on {pins[pin]}, and the map gives no net for it")
        elif pins[pin] != use.pins[pin]:
            issues.append(f"{use.spare}/{pin} is on {pins[pin]}, the map gives {use.pins[pin]}")


# SPARE REGISTERS
# D on the group's tie, SI from a register or port and QN to a scan input
# (possibly through buffers), SE from a port, CLK from the level's clock port
# through buffers and inverters only, and a register on that same ungated
# clock nearby. Registers behind a clock gate do not count, because the spare
# can't join their leaf.
def ungated(register):
    return (register["kind"] == "port" and register["source"] == level["clock"]
            and not any(stage.startswith("ICG") for stage in register["via"]))


def judge_register(group, cell, facts):
    issues = group.issues
    ties = {tie.name for tie in group.of("tie high", "tie low")}
    registers = facts["registers"]
    cells = facts["cells"]

    def source(pin):
        return pin_source(facts, cell, pin)

    data = source("D")
    if data["kind"] != "cell" or data["name"] not in ties:
        issues.append(f"{cell.name}/D is not tied (source {data['name']})")
    def on_chain(end):
        other = cells.get(end["name"])
        return end["kind"] == "port" or (end["kind"] == "cell" and other is not None and (
            other.kind == "macro" or (function_of(other.master) == "register" and end["pin"] in ("Q", "QN", "SI"))))

    scan_in = source("SI")
    if not on_chain(scan_in):
        issues.append(f"{cell.name}/SI is not on a chain (source {scan_in['kind']} {scan_in['name']})")
    enable = source("SE")
    if enable["kind"] != "port":
        issues.append(f"{cell.name}/SE does not come from a port (source {enable['kind']} {enable['name']})")
    sinks = facts["sinks"].get((cell.name, "QN"), [])
    if not any(on_chain(sink) for sink in sinks):
        issues.append(f"{cell.name}/QN reaches no scan input ({len(sinks)} loads)")
    clock = registers.get(cell.name, {"kind": "none", "source": "-", "via": [], "net": "-"})
    if clock["kind"] != "port" or clock["source"] != level["clock"]:
        issues.append(f"{cell.name}/CLK is not on {level['clock']} (source {clock['kind']} {clock['source']})")
    elif not ungated(clock):
        issues.append(f"{cell.name}/CLK is behind a clock gate")

    x, y = cell.centre
    nearest, reach = None, None
    for name, register in registers.items():
        if name.startswith("spare_") or not ungated(register):
            continue
        other_x, other_y = cells[name].centre
        distance = abs(other_x - x) + abs(other_y - y)
        if reach is None or distance < reach:
            nearest, reach = name, distance
    if reach is None or reach > args.register_reach:
        issues.append(f"{cell.name} has no register of ungated {level['clock']} within {args.register_reach:.1f} um "
                      f"(nearest {nearest}, {'-' if reach is None else format(reach, '.2f')} um)")
    same_leaf = nearest is not None and registers[nearest]["net"] == clock["net"]
    return {"nearest": nearest, "distance": reach, "same_leaf": same_leaf, "clock_net": clock["net"]}


# SPREAD
def spread(facts, groups):
    boxes = [(number, group.free_box) for number, group in groups.items() if group.free_gates]
    worst = (0.0, None, None)
    served = {number: [0, 0.0] for number, _ in boxes}
    for cell in facts["cells"].values():
        if cell.kind != "logic" or cell.name.startswith("spare_"):
            continue
        x, y = cell.centre
        distance, number = min((distance_to_box(x, y, box), number) for number, box in boxes)
        served[number][0] += 1
        served[number][1] = max(served[number][1], distance)
        if distance > worst[0] or worst[1] is None:
            worst = (distance, cell, number)
    return worst, served


def check():
    uses = read_map(need(ROOT / args.map, "spare map")) if args.map else {}
    odb = need(ROOT / (args.odb or f"build/{args.level}/6_final.odb"), f"{args.level} database")
    facts, (core_area, cell_area, tap_area, macro_area, utilisation) = measure(odb)
    issues = []
    groups = collect_groups(facts, issues)
    for use in uses.values():
        judge_use(use, facts)
        match = SPARE_NAME.match(use.spare)
        if match and match.group(1) in groups:
            groups[match.group(1)].used.add(use.spare)

    # With a map, the share, the spread and the registers' reach are those of
    # the free spares, while each group's cells are still judged as placed.
    placed = [cell for cell in facts["cells"].values()
              if cell.kind == "logic" and cell.status not in ("NONE", "UNPLACED")]
    spares = [cell for group in groups.values() for cell in group.cells.values()]
    spare_logic = [cell for cell in spares
                   if function_of(cell.master) not in ("tie high", "tie low") and cell.name not in uses]
    spare_registers = [cell for cell in spare_logic if function_of(cell.master) == "register"]
    spare_ties = [cell for cell in spares if function_of(cell.master) in ("tie high", "tie low")]
    share = 100.0 * len(spare_logic) / len(placed) if placed else 0.0

    counts, registers = {}, {}
    for number, group in groups.items():
        counts[number] = judge_mix(group, facts, facts["core"], bool(args.map))
        for cell in group.of("register"):
            if cell.name not in uses:
                registers[number] = judge_register(group, cell, facts)
    worst, served = (spread(facts, groups) if any(group.free_gates for group in groups.values())
                     else ((None,) * 3, {}))
    spread_um = worst[0]
    spare_area = sum(cell.area for cell in spares)
    without = 100.0 * (cell_area - spare_area + tap_area + macro_area) / core_area

    if not groups:
        issues.append("no spare group (no cell named spare_gNNN_*)")
    count_ok = len(groups) > 0 and share >= level["share"]
    mix_ok = not issues and all(not group.issues for group in groups.values())
    spread_ok = spread_um is not None and spread_um <= level["spread"]
    map_ok = all(not use.issues for use in uses.values())

    # REPORT
    out = ROOT / args.out
    report = out / f"{args.level}_spares.rpt"
    physical = sum(count for _, count in facts["physical"].values())
    macros = sum(1 for cell in facts["cells"].values() if cell.kind == "macro")
    free = "free " if args.map else ""
    lines = [
        f"Spare cells of {args.level} in {odb}",
        "",
        "Placed standard cells are the level's own placed cells with a signal pin, spares and ties included. Fill,",
        "taps, decap and other cells without a signal pin, and macros, are left out. Spare cells are the spare",
        "gates and registers. Utilisation is cell, tap and macro area over core area, as in the utilisation check.",
        "",
    ]
    if args.map:
        lines += [
            f"Map of the used spares: {args.map}",
            "",
            "Each spare that the map names must keep its cell, stay fixed and do-not-touch, and have every signal",
            "pin on the map's net. The share, spread and register reach count the free spares, which the map does",
            "not name, and every group is judged on its cells as placed.",
            "",
        ]
    lines += [
        f"{'item':34s} {'value':>12s} {'limit':>12s}  result",
        f"{'groups':34s} {len(groups):12d}",
        f"{'placed standard cells':34s} {len(placed):12d}",
        f"{'physical-only cells left out':34s} {physical:12d}",
        f"{'macros left out':34s} {macros:12d}",
        f"{free + 'spare gates':34s} {len(spare_logic) - len(spare_registers):12d}",
        f"{free + 'spare registers':34s} {len(spare_registers):12d}",
        f"{'spare ties':34s} {len(spare_ties):12d}",
    ]
    if args.map:
        agreeing = sum(1 for use in uses.values() if not use.issues)
        lines.append(f"{'map rows agreeing with the layout':34s} {agreeing:12d} {len(uses):>12d}  {verdict(map_ok)}")
    lines += [
        f"{free + 'spare cells (% of placed)':34s} {share:11.2f}% "
        f"{'>= ' + format(level['share'], '.0f') + '%':>12s}  {verdict(count_ok)}",
        f"{'groups with the full mix':34s} {sum(1 for group in groups.values() if not group.issues):12d} "
        f"{len(groups):>12d}  {verdict(mix_ok)}",
        f"{'spread (um)':34s} {'-' if spread_um is None else format(spread_um, '.2f'):>12s} "
        f"{level['spread']:12.1f}  {verdict(spread_ok)}",
        f"{'utilisation with spares':34s} {utilisation:11.2f}%",
        f"{'utilisation without spares':34s} {without:11.2f}%",
        f"{'spare gates and ties not dont_touch':34s} "
        f"{sum(1 for cell in spares if not cell.dont_touch and function_of(cell.master) != 'register'):12d}",
        "",
    ]
    if worst[1] is not None:
        lines += [f"Farthest cell from a group: {worst[1].name} ({worst[1].master}) at "
                  f"({worst[1].centre[0]:.2f}, {worst[1].centre[1]:.2f}) um, {worst[0]:.2f} um from group "
                  f"{worst[2]}", ""]

    # FREE MIX AND USED SPARES
    if args.map:
        lines += ["Mix of the spares by function: placed, used by the map and free.", "",
                  f"{'function':12s} {'placed':>6s} {'used':>6s} {'free':>6s}"]
        for function in list(GATE_MIX) + ["register"]:
            cells = [cell for cell in spares if function_of(cell.master) == function]
            used = sum(1 for cell in cells if cell.name in uses)
            lines.append(f"{function:12s} {len(cells):6d} {used:6d} {len(cells) - used:6d}")
        lines += ["", "Used spares, in the map's order.", "",
                  f"{'line':>4s} {'gate':24s} {'spare':24s} {'cell':22s} {'dist_um':>8s} {'result':6s}  pins"]
        for use in uses.values():
            pins = " ".join(f"{pin}={net}" for pin, net in use.pins.items())
            lines.append(f"{use.line:4d} {use.gate:24s} {use.spare:24s} {use.master:22s} {use.distance:8.2f} "
                         f"{verdict(not use.issues):6s}  {pins}")
        lines.append("")

    lines += ["Per group: centre of the gates, cell counts, the cells to which the group is the nearest and the",
              "farthest of them, and the distance from the spare register to the nearest register on the ungated",
              f"{level['clock']} tree (leaf: on the same clock net).",
              *(["Used counts the spares that the map names, and cells and far_um are measured to the free gates."]
                if args.map else []), "",
              f"{'group':6s} {'x_um':>8s} {'y_um':>8s} {'gates':>5s} {'reg':>3s} {'ties':>4s} "
              + (f"{'used':>4s} " if args.map else "")
              + f"{'flavour':>7s} {'cells':>6s} {'far_um':>7s} {'reg_to_um':>9s} {'leaf':>4s}  mix"]
    for number, group in groups.items():
        box = group.box if group.gates else (0.0, 0.0, 0.0, 0.0)
        register = registers.get(number)
        flavours = ",".join(sorted({flavour_of(cell.master) for cell in group.cells.values()}))
        near = f"{register['distance']:9.2f}" if register and register["distance"] is not None else f"{'-':>9s}"
        leaf = ("yes" if register["same_leaf"] else "no") if register else "-"
        count = counts[number]
        lines.append(
            f"{number:6s} {(box[0] + box[2]) / 2:8.2f} {(box[1] + box[3]) / 2:8.2f} {len(group.gates):5d} "
            f"{count.get('register', 0):3d} {count.get('tie high', 0) + count.get('tie low', 0):4d} "
            + (f"{len(group.used):4d} " if args.map else "")
            + f"{flavours:>7s} {served.get(number, [0])[0]:6d} {served.get(number, [0, 0.0])[1]:7.2f} {near} "
            f"{leaf:>4s}  {verdict(not group.issues)}")
    misses = (issues + [f"group {number}: {issue}" for number, group in groups.items() for issue in group.issues]
              + [f"map line {use.line} ({use.gate}): {issue}" for use in uses.values() for issue in use.issues])
    if misses:
        lines += ["", "Misses:"] + [f"  {miss}" for miss in misses]
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")

    for miss in misses[:40]:
        print(f"  {miss}")
    if len(misses) > 40:
        print(f"  ... {len(misses) - 40} more in {report}")
    figure(f"spares_{args.level}_groups", len(groups))
    figure(f"spares_{args.level}_cells", len(spare_logic))
    if args.map:
        figure(f"spares_{args.level}_used", len(uses))
    figure(f"spares_{args.level}_pct", f"{share:.2f}")
    figure(f"spares_{args.level}_spread_um", "none" if spread_um is None else f"{spread_um:.2f}")
    figure(f"utilisation_{args.level}_with_spares_pct", f"{utilisation:.2f}")
    figure(f"utilisation_{args.level}_without_spares_pct", f"{without:.2f}")
    spread_text = "none" if spread_um is None else f"{spread_um:.2f} um"
    used_text = f", {len(uses)} used spares as mapped {verdict(map_ok)}" if args.map else ""
    print(f"{args.level}: {len(groups)} group{'' if len(groups) == 1 else 's'}, {len(spare_logic)} {free}spare cells "
          f"({len(spare_registers)} registers) = {share:.2f}% of {len(placed)} placed cells "
          f"(limit {level['share']:.0f}%) {verdict(count_ok)}{used_text}, mix {verdict(mix_ok)}, "
          f"spread {spread_text} (limit {level['spread']:.0f} um) {verdict(spread_ok)}, "
          f"utilisation {utilisation:.2f}% with spares, {without:.2f}% without")
    note(f"report {report.relative_to(ROOT) if report.is_relative_to(ROOT) else report}")
    return count_ok and mix_ok and spread_ok and map_ok


finish("spares", check)
