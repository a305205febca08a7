#!/usr/bin/env python3
import argparse
import re

from common import ROOT, Miss, figure, finish, need, note, openroad, sta

parser = argparse.ArgumentParser(description="Clock insertion and skew: core_clk flat from the top pin, rclk in the partition")
parser.add_argument("--partition-odb", help="partition database with its clock tree (netlist and estimated SPEF are written from it)")
parser.add_argument("--top-odb", help="top database with its clock tree")
parser.add_argument("--partition-netlist")
parser.add_argument("--partition-spef")
parser.add_argument("--top-netlist")
parser.add_argument("--top-spef")
parser.add_argument("--partition-lib", default="build/dsirx_trio/views/dsirx_trio_SS.lib")
parser.add_argument("--corner", default="SS")
parser.add_argument("--out", default="build/checks/clocks")
args = parser.parse_args()

LIMITS = {"core_clk": (600.0, 100.0), "rclk": (350.0, 80.0)}


def timing_inputs(level, odb, netlist, spef):
    """The level's netlist and parasitics: given, or written from its database with estimated parasitics."""
    if netlist:
        if not spef:
            raise Miss(f"{level}: a netlist without parasitics gives no clock insertion")
        return need(ROOT / netlist, f"{level} netlist"), need(ROOT / spef, f"{level} SPEF"), "extracted"
    if not odb:
        raise Miss(f"{level}: give a database or a netlist with its SPEF")
    odb = need(ROOT / odb, f"{level} database")
    out = ROOT / args.out
    netlist = out / f"{level}.v"
    spef = out / f"{level}.spef"
    env = {"ODB": str(odb), "NETLIST": str(netlist), "SPEF": str(spef), "LEVEL": level, "CORNER": args.corner,
           "PARTITION_LIB": str(ROOT / args.partition_lib)}
    if level == "dsirx_top":
        need(ROOT / args.partition_lib, "partition timing view")
    openroad(ROOT / "checks" / "write_netlist.tcl", out / f"write_{level}.log", timeout=1200, env=env)
    return need(netlist, f"{level} netlist"), need(spef, f"{level} SPEF"), f"estimated from {odb.name}"


def arrivals(level, netlist, spef, partition_netlist="", partition_spef=""):
    env = {"LEVEL": level, "CORNER": args.corner, "NETLIST": str(netlist), "SPEF": str(spef),
           "PARTITION_NETLIST": str(partition_netlist), "PARTITION_SPEF": str(partition_spef),
           "SDC": str(ROOT / f"flow/constraints/{level}.sdc"), "SIGNOFF_MODE": "func"}
    log = sta(ROOT / "checks" / "clocks.tcl", ROOT / args.out / f"clocks_{level}.log", timeout=1800, env=env)
    for port, fanout in re.findall(r"^TREE (\S+) largest_fanout (\d+)$", log, re.M):
        print(f"  {level} {port}: largest fanout in the clock network {fanout}")
    if re.search(r"^NO_TREE$", log, re.M):
        raise Miss(f"{level} has no clock tree yet: a net between a clock port and its first gate or register "
                   f"drives more than a cluster")
    ports = {port: float(value) for port, value in re.findall(r"^PORT (\S+) ([-\d.]+)$", log, re.M)}
    sinks = {}
    for clock, pin, value in re.findall(r"^SINK (\S+) (\S+) ([-\d.]+)$", log, re.M):
        sinks.setdefault(clock, {})[pin] = float(value)
    if not ports or not sinks:
        raise Miss(f"no clock arrivals in the {level} log")
    return ports, sinks


def summary(name, port_arrival, pins):
    insertions = {pin: value - port_arrival for pin, value in pins.items()}
    latest = max(insertions, key=insertions.get)
    earliest = min(insertions, key=insertions.get)
    insertion = insertions[latest]
    skew = insertion - insertions[earliest]
    print(f"  {name:26s} {len(pins):6d} sinks  insertion {insertions[earliest]:6.1f} to {insertion:6.1f} ps  "
          f"skew {skew:5.1f} ps  latest {latest}")
    return insertion, skew


def check():
    partition_netlist, partition_spef, partition_source = timing_inputs(
        "dsirx_trio", args.partition_odb, args.partition_netlist, args.partition_spef)
    passed = True

    # PARTITION
    ports, sinks = arrivals("dsirx_trio", partition_netlist, partition_spef)
    if "rclk" not in sinks or "core_clk" not in sinks:
        raise Miss("the partition's clock pins were not found for both clocks")
    insertion, skew = summary("dsirx_trio rclk", ports["rclk"], sinks["rclk"])
    figure("clock_rclk_insertion_ps", f"{insertion:.1f}")
    figure("clock_rclk_skew_ps", f"{skew:.1f}")
    passed = passed and insertion <= LIMITS["rclk"][0] and skew <= LIMITS["rclk"][1]
    insertion, skew = summary("dsirx_trio core_clk", ports["core_clk"], sinks["core_clk"])
    figure("clock_partition_core_insertion_ps", f"{insertion:.1f}")

    # TOP, FLAT
    top_netlist, top_spef, top_source = timing_inputs("dsirx_top", args.top_odb, args.top_netlist, args.top_spef)
    ports, sinks = arrivals("dsirx_top", top_netlist, top_spef, partition_netlist, partition_spef)
    core = sinks.get("core_clk", {})
    inside = sum(pin.startswith("u_trio") for pin in core)
    srams = sum("u_ram/clk" in pin for pin in core)
    if inside == 0 or srams != 9:
        raise Miss(f"flat core_clk sinks: {inside} in the partitions and {srams} SRAMs, so the levels were not joined")
    insertion, skew = summary("dsirx_top core_clk (flat)", ports["core_clk"], core)
    figure("clock_core_insertion_ps", f"{insertion:.1f}")
    figure("clock_core_skew_ps", f"{skew:.1f}")
    passed = passed and insertion <= LIMITS["core_clk"][0] and skew <= LIMITS["core_clk"][1]
    for trio in range(4):
        clock = f"rclk{trio}"
        if clock in sinks:
            summary(f"dsirx_top {clock} (flat)", ports[clock], sinks[clock])
    note(f"{args.corner}, late arrivals of the rising edge with the SDC's derates, from each clock port's own "
         f"arrival; partition {partition_source}, top {top_source}")
    return passed


finish("clocks", check)
