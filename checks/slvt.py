#!/usr/bin/env python3
import argparse
import re

from common import ROOT, Miss, figure, finish, need, note, openroad

parser = argparse.ArgumentParser(description="Share of SLVT cells at one level, and over the chip at the top")
parser.add_argument("--level", required=True)
parser.add_argument("--odb", help="database (default build/LEVEL/4_place.odb)")
parser.add_argument("--partition-odb", help="at the top: the partition's database, counted four times")
parser.add_argument("--limit", type=float, default=35.0)
parser.add_argument("--out", default="build/checks/slvt")
args = parser.parse_args()


def flavours(odb, name):
    odb = need(ROOT / odb, f"{name} database")
    log = openroad(ROOT / "checks" / "slvt.tcl", ROOT / args.out / f"{name}.log", timeout=600, env={"ODB": str(odb)})
    match = re.search(r"^FLAVOURS (.*)$", log, re.M)
    if not match:
        raise Miss(f"no cell count in the log of {odb}")
    words = match.group(1).split()
    counts = {words[index]: int(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    if not counts:
        raise Miss(f"{odb} holds no standard cell")
    return counts, odb


def share(counts):
    return 100.0 * counts.get("SL", 0) / sum(counts.values())


def check():
    counts, odb = flavours(args.odb or f"build/{args.level}/4_place.odb", args.level)
    print("  " + "  ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
    level_share = share(counts)
    figure(f"slvt_{args.level}_pct", f"{level_share:.2f}")
    passed = level_share <= args.limit
    if args.partition_odb:
        partition, _ = flavours(args.partition_odb, "dsirx_trio")
        chip = {flavour: counts.get(flavour, 0) + 4 * partition.get(flavour, 0) for flavour in {*counts, *partition}}
        figure("slvt_chip_pct", f"{share(chip):.2f}")
        passed = passed and share(chip) <= args.limit
    note(f"standard cells with a signal pin in {odb.relative_to(ROOT) if odb.is_relative_to(ROOT) else odb}, "
         f"limit {args.limit:.0f}%")
    return passed


finish("slvt", check)
