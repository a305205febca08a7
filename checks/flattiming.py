#!/usr/bin/env python3
import argparse
import re

from common import ROOT, Miss, figure, finish, need, note, sta

parser = argparse.ArgumentParser(description="Flat timing of the top with the partition in its four places")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-spef", help="extracted parasitics of the top")
parser.add_argument("--partition-spef", help="extracted parasitics of the partition, read for each copy")
parser.add_argument("--estimated", action="store_true", help="the SPEFs given are placement estimates")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="SS FF")
parser.add_argument("--reports", default="build/dsirx_top/reports")
parser.add_argument("--out", default="build/checks/flattiming")
args = parser.parse_args()


def session(mode, corner, inputs):
    env = {"SIGNOFF_MODE": mode, "CORNER": corner, "SDC": str(ROOT / "flow/constraints/dsirx_top.sdc"),
           "REPORTS": str(ROOT / args.reports), **inputs}
    log = sta(ROOT / "checks" / "flattiming.tcl", ROOT / args.out / f"flat_{mode}_{corner}.log", timeout=3600,
              env=env)
    result = {"clocks": re.search(r"^CLOCKS (\w+)$", log, re.M)}
    for kind in ("setup", "hold"):
        match = re.search(rf"^SLACK {kind} (\S+) (\S+)$", log, re.M)
        result[kind] = (float(match.group(1)), float(match.group(2))) if match else None
    front_end = re.search(r"^FE_HOLD (\S+) (\d+) (\S+)$", log, re.M)
    result["front_end"] = (float(front_end.group(1)), int(front_end.group(2)), front_end.group(3)) if front_end else None
    result["loop"] = [(int(launch), int(capture), float(slack), float(arrival), float(launch_clock),
                       float(capture_clock), endpoint)
                      for launch, capture, slack, arrival, launch_clock, capture_clock, _, endpoint
                      in re.findall(r"^LOOP (\d) (\d) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M)]
    crossings = re.findall(r"^CROSSINGS u_trio\d (\d+)$", log, re.M)
    if not result["clocks"] or not result["setup"] or not result["hold"] or len(crossings) != 4:
        raise Miss(f"the {mode} {corner} log lacks its clock, slack or crossing lines")
    if any(int(count) == 0 for count in crossings):
        raise Miss("a partition copy shows no synchroniser first stage, so its crossings are unbounded")
    return result


def check():
    inputs = {"TOP_NETLIST": str(need(ROOT / args.top_netlist, "top netlist")),
              "PARTITION_NETLIST": str(need(ROOT / args.partition_netlist, "partition netlist")),
              "TOP_SPEF": str(need(ROOT / args.top_spef, "top SPEF")) if args.top_spef else "",
              "PARTITION_SPEF": str(need(ROOT / args.partition_spef, "partition SPEF")) if args.partition_spef else ""}
    (ROOT / args.reports).mkdir(parents=True, exist_ok=True)
    passed = True
    complete = bool(args.top_spef and args.partition_spef) and not args.estimated
    for mode in args.modes.split():
        for corner in args.corners.split():
            result = session(mode, corner, inputs)
            complete = complete and result["clocks"].group(1) == "propagated"
            setup, hold = result["setup"], result["hold"]
            print(f"  {mode:5s} {corner}  setup WNS {setup[0]:8.1f} ps TNS {setup[1]:10.1f}   "
                  f"hold WNS {hold[0]:8.1f} ps TNS {hold[1]:10.1f}   clocks {result['clocks'].group(1)}")
            figure(f"flat_setup_slack_{mode}_{corner}_ps", f"{setup[0]:.1f}")
            figure(f"flat_hold_slack_{mode}_{corner}_ps", f"{hold[0]:.1f}")
            passed = passed and setup[0] >= 0 and hold[0] >= 0
            if mode != "func":
                continue
            if len(result["loop"]) != 16:
                raise Miss(f"the read-enable loop report at {corner} has {len(result['loop'])} of 16 paths")
            worst = min(result["loop"], key=lambda path: path[2])
            across = min((path for path in result["loop"] if path[0] != path[1]), key=lambda path: path[2])
            for kind, path in (("worst", worst), ("worst across partitions", across)):
                print(f"  read-enable loop at {corner}, {kind}: u_trio{path[0]} -> u_trio{path[1]}, "
                      f"slack {path[2]:.1f} ps, arrival {path[3]:.1f} ps, launch clock {path[4]:.1f} ps, "
                      f"capture clock {path[5]:.1f} ps, endpoint {path[6]}")
            figure(f"flat_loop_slack_{corner}_ps", f"{worst[2]:.1f}")
            if result["front_end"] is None:
                raise Miss(f"no front-end hold path at {corner}")
            slack, endpoints, endpoint = result["front_end"]
            print(f"  front-end hold at {corner}: {endpoints} endpoints, worst {slack:.1f} ps at {endpoint}")
            figure(f"flat_front_end_hold_slack_{corner}_ps", f"{slack:.1f}")
    note(f"reports in {args.reports}/flat_*; parasitics: "
         f"{'extracted' if complete else 'estimate-only or missing'}")
    if not complete:
        print("  flat timing is incomplete: it needs extracted SPEF of both levels and built clock trees")
        return False
    return passed


finish("flattiming", check)
