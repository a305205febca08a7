#!/usr/bin/env python3
import argparse
import re

from common import ROOT, Miss, figure, finish, need, note, openroad

parser = argparse.ArgumentParser(description="Utilisation of one level against the specification's starting figure")
parser.add_argument("--level", required=True)
parser.add_argument("--target", type=float, required=True, help="starting utilisation in percent")
parser.add_argument("--floorplan", help="floorplan database (default build/LEVEL/2_floorplan.odb)")
parser.add_argument("--odb", help="latest database (default build/LEVEL/4_place.odb)")
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--out", default="build/checks/utilisation")
args = parser.parse_args()


def measure(odb, stage):
    odb = need(ROOT / odb, f"{stage} database")
    log = openroad(ROOT / "checks" / "utilisation.tcl", ROOT / args.out / f"{args.level}_{stage}.log",
                   timeout=600, env={"ODB": str(odb)})
    match = re.search(r"^AREA core ([\d.]+) cells ([\d.]+) taps ([\d.]+) macros ([\d.]+) utilisation ([\d.]+) "
                      r"stored (\S+)$", log, re.M)
    if not match:
        raise Miss(f"no area line in the log of {odb}")
    core, cells, taps, macros, utilisation = (float(value) for value in match.groups()[:5])
    if core <= 0:
        raise Miss(f"{odb} has no core area")
    print(f"  {stage:10s} core {core:9.1f} um2  cells {cells:8.1f}  taps {taps:6.1f}  macros {macros:8.1f}  "
          f"utilisation {utilisation:5.2f}%  (stored at the floorplan: {match.group(6)})")
    return utilisation, odb


def check():
    floorplan, _ = measure(args.floorplan or f"build/{args.level}/2_floorplan.odb", "floorplan")
    latest, odb = measure(args.odb or f"build/{args.level}/4_place.odb", "latest")
    figure(f"utilisation_start_{args.level}_pct", f"{floorplan:.2f}")
    figure(f"utilisation_{args.level}_pct", f"{latest:.2f}")
    note(f"target {args.target:.0f}% at the floorplan, within {args.tolerance:.0f} points; "
         f"latest figure from {odb.relative_to(ROOT) if odb.is_relative_to(ROOT) else odb}, reported only")
    return abs(floorplan - args.target) <= args.tolerance


finish("utilisation", check)
