#!/usr/bin/env python3
import argparse
import random
import re

from common import PLATFORM, ROOT, Miss, figure, finish, need, note, openroad, run
from netlist import Module, directions

parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist")
parser.add_argument("--level", choices=["dsirx_trio", "dsirx_top"], default="dsirx_trio")
parser.add_argument("--odb", help="database to write the netlist from (default build/LEVEL/4_place.odb)")
parser.add_argument("--netlist", help="netlist to use as it is, in place of --odb")
parser.add_argument("--partition-odb", default="build/dsirx_trio/4_place.odb")
parser.add_argument("--partition-netlist")
parser.add_argument("--max-length", type=int, default=800)
parser.add_argument("--out", default=None)
args = parser.parse_args()

CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PATTERN_EXTRA = 256
CLOCK_PORT = re.compile(r"^(core_clk|rclk\d?)$")


def cell_library(out):
    """The platform's RVT models, with LVT and SLVT names, and 20 ps of clock to output on every flop.

    Without that delay a flop behind a clock gate or a tree buffer samples its
    neighbour's new value in a zero-delay run and the chain loses a bit.
    """
    text = ""
    for name in CELL_MODELS:
        text += need(PLATFORM / "verilog" / "stdcell" / name, "cell model").read_text(errors="replace") + "\n"
    text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", text, flags=re.M)
    library = text
    for flavour in ("L", "SL"):
        library += re.sub(r"(^\s*module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, text, flags=re.M)
    path = out / "cells.v"
    path.write_text(library)
    sram = need(PLATFORM / "verilog" / "fakeram_256x64.v", "SRAM model")
    sram_copy = out / "fakeram_256x64.v"
    sram_copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", sram.read_text(), flags=re.S))
    return path, sram_copy, directions(library)


def netlist_of(odb, given, out, name):
    if given:
        return need(ROOT / given, f"{name} netlist")
    odb = need(ROOT / odb, f"{name} database")
    netlist = out / f"{name}.v"
    openroad(ROOT / "checks" / "write_netlist.tcl", out / f"write_{name}.log", timeout=600,
             env={"ODB": str(odb), "NETLIST": str(netlist)})
    return need(netlist, f"{name} netlist")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|INV|CKINV)", cell) is not None


def is_flop(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


class Chains:
    """Chains of one level, traced from each scan_in bit to its scan_out bit."""

    def __init__(self, module, boxes):
        self.module = module
        self.boxes = boxes   # {instance: Chains of the partition inside}

    def clock_root(self, net):
        seen = 0
        while seen < 200:
            seen += 1
            instance, pin = self.module.driver.get(net, (None, None))
            if pin is None:
                return None
            if instance is None:
                return pin
            cell = self.module.cells[instance]
            pins = self.module.pins[instance]
            if cell.startswith("ICG"):
                net = self.module.net(pins["CLK"])
            elif is_buffer(cell):
                net = self.module.net(pins["A"])
            else:
                return None
        return None

    def next_stops(self, net):
        """Scan inputs and ports reached from net through buffers and inverters, with the inverters passed."""
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.module.port_of.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inversions))
            for instance, pin in self.module.loads.get(net, []):
                cell = self.module.cells[instance]
                if is_flop(cell) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif instance in self.boxes and pin.startswith("scan_in["):
                    stops.append(("box", (instance, pin), inversions))
                elif is_buffer(cell) and pin == "A":
                    output = "Y" if "Y" in self.module.pins[instance] else None
                    if output:
                        pending.append((self.module.net(self.module.pins[instance][output]),
                                        inversions + (1 if cell.startswith("INV") else 0)))
        return stops

    def trace(self, index):
        module = self.module
        start = module.net(f"scan_in[{index}]")
        members = []       # (name, domain, first_stage)
        inversions = 0
        net = start
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                described = ", ".join(f"{kind} {target}" for kind, target, _ in stops) or "nothing"
                raise Miss(f"chain {index} forks or ends at net {net}: reaches {described}")
            kind, target, passed = stops[0]
            inversions += passed
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise Miss(f"chain {index} leaves at {target}")
                return members, inversions
            if kind == "flop":
                pins = module.pins[target]
                domain = self.clock_root(module.net(pins["CLK"]))
                if domain is None:
                    raise Miss(f"clock of {target} cannot be traced to a port")
                members.append((target, domain, self.first_stage(target, domain)))
                inversions += 1
                output = pins.get("QN") or pins.get("Q")
                net = module.net(output)
            else:
                instance, pin = target
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_members, inner_inversions = self.boxes[instance].traced[chain]
                box_pins = module.pins[instance]
                for name, domain, first in inner_members:
                    top_domain = self.clock_root(module.net(box_pins[domain])) if domain in box_pins else None
                    if top_domain is None:
                        raise Miss(f"clock {domain} of {instance} cannot be traced to a top port")
                    members.append((f"{instance}/{name}", top_domain, first))
                inversions += inner_inversions
                net = module.net(box_pins[f"scan_out[{chain}]"])
            if len(members) > 100000:
                raise Miss(f"chain {index} does not end")

    def first_stage(self, instance, domain):
        """A synchroniser's first stage, by its wrapper's register name or by a D input fed from another domain."""
        if re.search(r"(^|/)stage1(\$|$)", instance) and "/u_" in "/" + instance:
            return True
        net = self.module.net(self.module.pins[instance]["D"])
        for _ in range(20):
            source, pin = self.module.driver.get(net, (None, None))
            if source is None:
                return False
            cell = self.module.cells[source]
            if is_flop(cell):
                other = self.clock_root(self.module.net(self.module.pins[source]["CLK"]))
                return other is not None and other != domain
            if not is_buffer(cell):
                return False
            net = self.module.net(self.module.pins[source]["A"])
        return False

    def trace_all(self):
        width = self.module.ports.get("scan_in")
        if not width or width[1] is None:
            raise Miss(f"{self.module.name} has no scan_in bus")
        self.count = abs(width[1] - width[2]) + 1
        self.traced = [self.trace(index) for index in range(self.count)]
        return self.traced


def bench(module, length, out):
    """A bench that shifts a stored pattern into every scan_in and records every scan_out."""
    lines = ["`timescale 1ns/1ps", "module scanshift_bench;", "  reg clock = 1'b0;",
             "  always #5 clock = !clock;"]
    connections = []
    for port, (direction, msb, lsb) in module.ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if port in ("scan_in", "scan_out"):
            continue
        if direction == "input":
            if CLOCK_PORT.match(port):
                value = "clock"
            elif port.startswith("rst_") or port == "scan_en":
                value = "1'b1"
            else:
                value = "'0"
            lines.append(f"  wire {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    chains = module.ports["scan_in"]
    lines += [f"  reg [{chains[1]}:{chains[2]}] scan_in = '0;", f"  wire [{chains[1]}:{chains[2]}] scan_out;",
              f"  reg [{chains[1]}:{chains[2]}] pattern [0:{length - 1}];",
              "  integer cycle;", "  integer samples;",
              f"  {module.name} dut ({', '.join(connections + ['.scan_in(scan_in)', '.scan_out(scan_out)'])});",
              "  initial begin",
              f"    $readmemb(\"{out / 'pattern.txt'}\", pattern);",
              f"    samples = $fopen(\"{out / 'samples.txt'}\", \"w\");",
              f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
              "      $fdisplay(samples, \"%b\", scan_out);",
              "      scan_in = pattern[cycle];",
              "      @(negedge clock);",
              "    end",
              "    $fclose(samples);",
              "    $display(\"DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    path = out / "scanshift_bench.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def shifted_length(sent, seen):
    """The delay and polarity under which scan_out repeats scan_in, or None."""
    for delay in range(1, len(sent)):
        for inverted in (0, 1):
            if all(seen[cycle] == str(int(sent[cycle - delay]) ^ inverted) for cycle in range(delay, len(sent))):
                return delay, inverted
    return None


def check():
    out = ROOT / (args.out or f"build/checks/scanshift/{args.level}")
    out.mkdir(parents=True, exist_ok=True)
    cells_path, sram_path, cell_pins = cell_library(out)
    sram_pins = directions(sram_path.read_text())

    partition_chains = None
    sources = [cells_path]
    boxes = {}
    if args.level == "dsirx_top":
        partition_netlist = netlist_of(args.partition_odb, args.partition_netlist, out, "dsirx_trio")
        partition = Module(partition_netlist.read_text(), "dsirx_trio", cell_pins)
        partition.build({})
        partition_chains = Chains(partition, {})
        partition_chains.trace_all()
        sources += [sram_path, partition_netlist]
        box_pins = dict(sram_pins)
        box_pins["dsirx_trio"] = {port: direction for port, (direction, _, _) in partition.ports.items()}
    netlist = netlist_of(args.odb or f"build/{args.level}/4_place.odb", args.netlist, out, args.level)
    module = Module(netlist.read_text(), args.level, cell_pins)
    if args.level == "dsirx_top":
        module.build(box_pins)
        boxes = {instance: partition_chains for instance, cell in module.cells.items() if cell == "dsirx_trio"}
        if len(boxes) != 4:
            raise Miss(f"the top netlist holds {len(boxes)} partitions, not 4")
    else:
        module.build(sram_pins)
    chains = Chains(module, boxes)
    traced = chains.trace_all()

    # NETLIST RULES
    passed = True
    on_chains = set()
    domains = {}
    longest = 0
    for index, (members, inversions) in enumerate(traced):
        clocks = sorted({domain for _, domain, _ in members})
        on_chains |= {name for name, _, _ in members}
        longest = max(longest, len(members))
        ends_on_first = bool(members) and members[-1][2]
        print(f"  chain {index:2d}  {'/'.join(clocks) or '-':9s}  length {len(members):4d}  "
              f"inversions {inversions:4d}  last {members[-1][0] if members else '-'}")
        for clock in clocks:
            domains.setdefault(clock, []).append(index)
        if not members:
            print(f"  chain {index} holds no flop")
            passed = False
        if len(clocks) > 1:
            print(f"  chain {index} mixes clocks {' '.join(clocks)}")
            passed = False
        if len(members) > args.max_length:
            print(f"  chain {index} is longer than {args.max_length}")
            passed = False
        if ends_on_first:
            print(f"  chain {index} ends on a synchroniser's first stage")
            passed = False
    scan_flops = {instance for instance, cell in module.cells.items() if cell.startswith("SDF")}
    if partition_chains:
        for instance in boxes:
            scan_flops |= {f"{instance}/{name}" for name, cell in partition_chains.module.cells.items()
                           if cell.startswith("SDF")}
    missing = scan_flops - on_chains
    if missing:
        print(f"  {len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
        passed = False
    plain_flops = [instance for instance, cell in module.cells.items() if is_flop(cell) and not cell.startswith("SDF")]
    for clock, indices in sorted(domains.items()):
        print(f"  domain {clock}: chains {' '.join(map(str, indices))}")

    # SHIFT
    length = longest + PATTERN_EXTRA
    generator = random.Random(7)
    width = chains.count
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(length)]
    (out / "pattern.txt").write_text("".join("".join(str(bits[index]) for index in reversed(range(width))) + "\n"
                                             for bits in pattern))
    bench_path = bench(module, length, out)
    image = out / "scanshift.vvp"
    run(["iverilog", "-g2012", "-o", image, "-s", "scanshift_bench", bench_path, *sources, netlist],
        out / "iverilog.log", timeout=900)
    log = run(["vvp", "-n", image], out / "vvp.log", timeout=1800)
    if "DONE" not in log.split():
        raise Miss("the shift simulation did not reach its end")
    samples = (out / "samples.txt").read_text().split()
    if len(samples) != length or any(len(sample) != width for sample in samples):
        raise Miss("scan_out samples cannot be read")

    shifted = 0
    for index, (members, inversions) in enumerate(traced):
        sent = [bits[index] for bits in pattern]
        seen = [sample[width - 1 - index] for sample in samples]
        expected = len(members)
        window = range(expected, length)
        matches = all(seen[cycle] == str(sent[cycle - expected] ^ (inversions % 2)) for cycle in window)
        if matches:
            shifted += 1
            continue
        found = shifted_length(sent, seen)
        unknown = sum(seen[cycle] not in "01" for cycle in window)
        if found:
            print(f"  chain {index} shifts through {found[0]} flops (inverted {found[1]}), "
                  f"the netlist gives {expected} (inverted {inversions % 2})")
        else:
            print(f"  chain {index} does not shift the pattern ({unknown} unknown samples)")
        passed = False

    figure(f"scan_chains_{args.level}", chains.count)
    figure(f"scan_longest_chain_{args.level}", longest)
    figure(f"scan_flops_{args.level}", len(on_chains))
    figure(f"scan_chains_shifted_{args.level}", shifted)
    note(f"netlist {netlist.relative_to(ROOT) if netlist.is_relative_to(ROOT) else netlist}; "
         f"{len(plain_flops)} flops without scan (reset synchronisers); all clocks at 10 ns, scan_en 1, "
         f"resets inactive; {length} shift cycles")
    return passed and shifted == chains.count


finish("scanshift", check)
