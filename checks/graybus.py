#!/usr/bin/env python3
import argparse
import re

from common import ROOT, Miss, figure, finish, need, note, openroad

parser = argparse.ArgumentParser(description="Delay and bit-to-bit spread of every Gray pointer bus, at SS and FF")
parser.add_argument("--odb", default="build/dsirx_trio/4_place.odb")
parser.add_argument("--spef", help="extracted parasitics; without them the placement estimate is used")
parser.add_argument("--sdc", default="flow/constraints/dsirx_trio.sdc")
parser.add_argument("--corners", default="SS FF")
parser.add_argument("--delay-limit", type=float, default=700.0)
parser.add_argument("--spread-limit", type=float, default=150.0)
parser.add_argument("--report", default="build/dsirx_trio/reports/graybus.rpt")
parser.add_argument("--out", default="build/checks/graybus")
args = parser.parse_args()

BUSES = ("u_eb_write/write_gray", "u_eb_read/read_gray")


def corner_run(corner, odb, spef):
    log = openroad(ROOT / "checks" / "graybus.tcl", ROOT / args.out / f"graybus_{corner}.log", timeout=1200,
                   env={"CORNER": corner, "ODB": str(odb), "SDC": str(ROOT / args.sdc), "SPEF": str(spef or ""),
                        "SIGNOFF_MODE": "func"})
    clocks = re.search(r"^CLOCKS (\w+)$", log, re.M)
    parasitics = re.search(r"^PARASITICS (.*)$", log, re.M)
    if not clocks or not parasitics:
        raise Miss(f"clock or parasitics line missing from the {corner} log")
    buses = {}
    for line in re.findall(r"^BIT (.*)$", log, re.M):
        fields = line.split()
        if len(fields) != 9:
            raise Miss(f"cannot read the line 'BIT {line}'")
        bus, index, launch, stage = fields[:4]
        latency, clock_to_q, wire_cell, delay, arrival = (float(value) for value in fields[4:])
        buses.setdefault(bus, []).append((int(index), launch, stage, latency, clock_to_q, wire_cell, delay, arrival))
    return clocks.group(1), parasitics.group(1), buses


def check():
    odb = need(ROOT / args.odb, "database")
    spef = need(ROOT / args.spef, "SPEF") if args.spef else None
    lines = []
    passed = True
    conditions = set()
    for corner in args.corners.split():
        clocks, parasitics, buses = corner_run(corner, odb, spef)
        conditions.add(f"clocks {clocks}, parasitics {parasitics}")
        missing = [bus for bus in BUSES if len(buses.get(bus, [])) < 2]
        if missing:
            raise Miss(f"no Gray bus found for {' '.join(missing)} at {corner}")
        for bus, bits in sorted(buses.items()):
            bits.sort()
            worst_delay = max(bit[6] for bit in bits)
            arrivals = [bit[7] for bit in bits]
            delays = [bit[6] for bit in bits]
            spread = max(arrivals) - min(arrivals)
            delay_spread = max(delays) - min(delays)
            met = worst_delay <= args.delay_limit and spread <= args.spread_limit
            passed = passed and met
            name = bus.split("/")[-1]
            figure(f"graybus_{name}_{corner}_delay_ps", f"{worst_delay:.1f}")
            figure(f"graybus_{name}_{corner}_spread_ps", f"{spread:.1f}")
            lines += [f"{bus}  corner {corner}  clocks {clocks}  parasitics {parasitics}", "",
                      f"{'bit':>3}  {'latency':>8}  {'clk-to-Q':>8}  {'wire+cell':>9}  {'delay':>7}  {'arrival':>8}  "
                      f"launch -> first stage"]
            for index, launch, stage, latency, clock_to_q, wire_cell, delay, arrival in bits:
                lines.append(f"{index:3d}  {latency:8.1f}  {clock_to_q:8.1f}  {wire_cell:9.1f}  {delay:7.1f}  "
                             f"{arrival:8.1f}  {launch} -> {stage}")
            lines += ["", f"worst delay {worst_delay:.1f} ps (limit {args.delay_limit:.0f}), "
                          f"arrival spread {spread:.1f} ps (limit {args.spread_limit:.0f}), "
                          f"delay spread {delay_spread:.1f} ps: {'met' if met else 'MISSED'}", "", ""]
    source = odb.relative_to(ROOT) if odb.is_relative_to(ROOT) else odb
    header = ["Gray pointer buses, launch register to synchroniser first stage",
              f"Written by checks/graybus.py from {source}" + (f" and {args.spef}" if spef else ""), "",
              "latency:   launch clock arrival at the launch register's clock pin (0 with ideal clocks)",
              "clk-to-Q:  launch clock pin to the register's output",
              "wire+cell: register output to the first stage's D pin",
              "delay:     clk-to-Q plus wire+cell, held to the limit",
              "arrival:   latency plus delay; the spread is taken over these",
              "All in ps, late arrivals with the SDC's 5% derates.", "", ""]
    report = ROOT / args.report
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(header + lines))
    print("\n".join(lines))
    note(f"{source}; {'; '.join(sorted(conditions))}; "
         f"report {args.report}")
    if any("ideal" in condition or "estimated" in condition for condition in conditions):
        note("before the clock tree or without extracted parasitics, these are estimates")
    return passed


finish("graybus", check)
