#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_MODELS = Path("tb/sequential_cells.v")
VIEWS = {
    "rtl": "RTL",
    "trio": "routed partition netlist in the RTL top",
    "top": "routed top netlist with the routed partition netlist",
}
SKEW_LINE = re.compile(r"^INFO skew ([\d.]+) words, trio (\d) earliest, trio (\d) latest; (\d+) lines of (\d+) words "
                       r"checked, (\d+) words a trio", re.M)

parser = argparse.ArgumentParser(description="Bench runs outside CI: the maximum-skew workload on RTL and netlists, "
                                             "and a clear of a saturated status counter")
parser.add_argument("run", choices=["maxskew", "saturation_clear"])
parser.add_argument("--views", default="rtl,trio,top", help="comma-separated from: " + ", ".join(VIEWS))
parser.add_argument("--seeds", type=int, default=12,
                    help="seeds 1 to N; 4 make every trio once the earliest and once the latest, 12 give every pair")
parser.add_argument("--jobs", type=int, default=2, help="builds or simulations at once")
parser.add_argument("--threads", type=int, default=4, help="compile jobs of each build")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build and each simulation")
parser.add_argument("--partition-netlist", type=Path, default=Path("build/dsirx_trio/6_final.v"))
parser.add_argument("--top-netlist", type=Path, default=Path("build/dsirx_top/6_final.v"))
parser.add_argument("--out", default="build/long_runs")
args = parser.parse_args()


class Miss(Exception):
    pass


def need(path, what):
    path = ROOT / path
    if not path.is_file() or path.stat().st_size == 0:
        raise Miss(f"{what} is missing: {path}")
    return path


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


# SOURCES
def design():
    return json.loads(need("designs/dsirx_top.json", "design description").read_text())


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            raise Miss(f"no file matches {pattern}")
        files += [Path(match) for match in matches if Path(match) not in files]
    return files


# Combinational cells come from the kit, flip-flops and clock gates from the bench's own models.
def cell_models():
    models = [need(PLATFORM / "verilog" / "stdcell" / name, "cell model") for name in CELL_MODELS]
    return models + [need(SEQUENTIAL_MODELS, "sequential cell models")]


# The kit's SRAM model ORs every write into the old word, so a run-time copy writes the word alone.
def sram_model(out):
    text = need(PLATFORM / "verilog" / "fakeram_256x64.v", "SRAM model").read_text()
    text = re.sub(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "(wd_in)", text)
    if "mem[addr_in] <= (wd_in);" not in text:
        raise Miss("the SRAM model's write statement is not the one expected")
    copy = out / "fakeram_256x64.v"
    copy.write_text(text)
    return copy


# Fillers, taps and decaps are left out, and the LVT and SLVT cells take the RVT models, which have
# the same function.
def netlist(source, name, out):
    text = need(source, "netlist").read_text()
    text = re.sub(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)_ASAP7_75t_\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    copy = out / f"{name}.v"
    copy.write_text(text)
    return copy


def sources(view, out):
    rtl = expand(design()["files"])
    bench = expand(design()["bench"]["files"])
    package = [path for path in rtl if path.name == "dsirx_pkg.sv"]
    common = [path for path in rtl if path.parent.name == "common"]
    top = [path for path in rtl if path.parent.name == "top"]
    models = cell_models() + [sram_model(out)]
    if view == "rtl":
        return models + rtl + bench
    if view == "trio":
        return [netlist(args.partition_netlist, "dsirx_trio", out)] + models + common + top + bench
    top_netlist = netlist(args.top_netlist, "dsirx_top", out)
    return [top_netlist, netlist(args.partition_netlist, "dsirx_trio", out)] + models + package + bench


# BUILD
def build(view):
    out = ROOT / args.out / view
    out.mkdir(parents=True, exist_ok=True)
    files = sources(view, out)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", design()["bench"]["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--Mdir", out / "obj", *files]
    started = time.time()
    problem = run(command, out / "verilate.log", args.timeout)
    if problem is None:
        problem = run(["make", "-s", "-C", out / "obj", "-f", "Vbench.mk", f"-j{args.threads}", "OPT_FAST=-O1",
                       "OPT_GLOBAL=-O1"], out / "compile.log", args.timeout)
    seconds = time.time() - started
    print(f"build {view}: {problem or 'done'} in {seconds:.0f} s", flush=True)
    return problem, seconds


# RUNS
def trios(seed):
    earliest = (seed - 1) % 4
    latest = (earliest + 1 + ((seed - 1) // 4) % 3) % 4
    return earliest, latest


def simulate(view, name, plusargs, seed):
    out = ROOT / args.out / view
    log = out / f"{name}.log"
    command = [out / "obj" / "bench", f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs,
               "+period_ns=1"]
    (out / f"{name}.cmd").write_text(" ".join(str(part) for part in command) + "\n")
    started = time.time()
    problem = run(command, log, args.timeout)
    seconds = time.time() - started
    text = log.read_text(errors="replace")
    if problem is None:
        if "BENCH FAIL" in text or "BENCH PASS" not in text:
            problem = "no BENCH PASS"
        elif re.search(r"^(ERROR|%Error)|Assertion failed", text, re.M):
            problem = "error in the log"
    print(f"{view} {name}: {problem or 'pass'} in {seconds:.1f} s", flush=True)
    return problem, seconds, text


def maxskew_run(view, seed):
    earliest, latest = trios(seed)
    problem, seconds, text = simulate(view, f"seed{seed}", ["+test=workload", f"+seed={seed}",
                                                            f"+earliest={earliest}", f"+latest={latest}"], seed)
    row = {"view": view, "seed": seed, "earliest": earliest, "latest": latest, "skew": "-", "lines": "-",
           "words": "-", "trio_words": "-", "gbps": "-", "result": problem or "pass", "seconds": seconds}
    match = SKEW_LINE.search(text)
    if match:
        row.update(skew=match.group(1), earliest=int(match.group(2)), latest=int(match.group(3)),
                   lines=int(match.group(4)), words=int(match.group(4)) * int(match.group(5)),
                   trio_words=int(match.group(6)))
    elif problem is None:
        row["result"] = "no skew line in the log"
    figure = re.search(r"^FIGURE trio_gbps ([\d.]+)", text, re.M)
    if figure:
        row["gbps"] = figure.group(1)
    return row


def stamp(path):
    path = ROOT / path
    if not path.is_file():
        return "missing"
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))


def commit():
    result = subprocess.run(["git", "log", "-1", "--format=%h"], cwd=ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "tb"], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip() + (" with changes in rtl/ or tb/" if dirty.stdout.strip() else "")


def maxskew():
    views = [view for view in args.views.split(",") if view]
    unknown = [view for view in views if view not in VIEWS]
    if unknown:
        raise Miss(f"unknown view {unknown[0]}")
    if args.seeds < 1:
        raise Miss("no seed to run")
    with ThreadPoolExecutor(args.jobs) as pool:
        builds = dict(zip(views, pool.map(build, views)))
    runs = [(view, seed) for view in views if builds[view][0] is None for seed in range(1, args.seeds + 1)]
    with ThreadPoolExecutor(args.jobs) as pool:
        rows = list(pool.map(lambda pair: maxskew_run(*pair), runs))

    lines = ["Maximum-skew workload: all four trios at the full rate, random rclk phases, EB_ENTRIES - 16 words",
             "of skew between the earliest and the latest trio, six RGB101010 lines back to back.",
             f"Bench and RTL at {commit()}.",
             f"Partition netlist {args.partition_netlist} ({stamp(args.partition_netlist)}), "
             f"top netlist {args.top_netlist} ({stamp(args.top_netlist)}).",
             "Netlists run with no delay: the kit's combinational cell models, the bench's flip-flop and clock-gate",
             "models, and the kit's fakeram_256x64 with its write corrected.", ""]
    for view in views:
        problem, seconds = builds[view]
        lines.append(f"build {view:5} {VIEWS[view]}: {problem or 'done'}, {seconds:.0f} s")
    lines.append("")
    header = ["view", "seed", "earliest", "latest", "skew words", "lines", "line words", "trio words", "Gb/s",
              "result", "seconds"]
    table = [header] + [[row["view"], row["seed"], row["earliest"], row["latest"], row["skew"], row["lines"],
                         row["words"], row["trio_words"], row["gbps"], row["result"], f"{row['seconds']:.1f}"]
                        for row in rows]
    widths = [max(len(str(line[column])) for line in table) for column in range(len(header))]
    for line in table:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)).rstrip())
    failed = [f"{view} build" for view in views if builds[view][0]]
    failed += [f"{row['view']} seed {row['seed']}" for row in rows if row["result"] != "pass"]
    lines += ["", f"{len(rows)} of {len(rows)} runs passed" if not failed else "failed: " + ", ".join(failed)]
    report = ROOT / args.out / "maxskew.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not failed


def saturation_clear():
    problem, seconds = build("rtl")
    if problem:
        raise Miss(f"RTL build: {problem}")
    problem, seconds, text = simulate("rtl", "saturation_clear", ["+test=saturation_clear", "+seed=1"], 1)
    final = re.search(r"^INFO sts_header_errors = (\w+) before the clear, (\w+) at it", text, re.M)
    lines = [f"Clear of a saturated counter, RTL at {commit()}: +test=saturation_clear +seed=1",
             f"result: {problem or 'pass'}, {seconds:.0f} s",
             f"sts_header_errors = 0x{final.group(1).upper()} before the clear, 0x{final.group(2).upper()} at it"
             if final else "no counts in the log"]
    (ROOT / args.out / "saturation_clear.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return problem is None and final is not None


RUNS = {"maxskew": maxskew, "saturation_clear": saturation_clear}

try:
    passed = RUNS[args.run]()
except Miss as error:
    print(f"FAIL {args.run}: {error}", flush=True)
    sys.exit(1)
print(f"{'PASS' if passed else 'FAIL'} {args.run}", flush=True)
sys.exit(0 if passed else 1)
