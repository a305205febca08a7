#!/usr/bin/env python3
import argparse
import glob
import json
import re
from pathlib import Path

from common import PLATFORM, ROOT, Miss, figure, finish, need, note, run

parser = argparse.ArgumentParser(description="Four-state Icarus run of the top: no unknown control output after reset")
parser.add_argument("--design", default="designs/dsirx_top.json")
parser.add_argument("--replace", action="append", default=[], metavar="MODULE=FILE",
                    help="compile FILE in place of the RTL file of MODULE")
parser.add_argument("--out", default="build/checks/fourstate")
args = parser.parse_args()


def rtl_files():
    design = json.loads(need(ROOT / args.design, "design description").read_text())
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            raise Miss(f"no RTL file matches {pattern}")
        files += [Path(match) for match in matches if Path(match) not in files]
    for entry in args.replace:
        module, replacement = entry.split("=", 1)
        original = [path for path in files if path.stem == module]
        if not original:
            raise Miss(f"no RTL file holds {module}")
        files[files.index(original[0])] = need(ROOT / replacement, f"replacement for {module}")
    return files


def top_outputs(files):
    top = [path for path in files if path.stem == "dsirx_top"]
    if not top:
        raise Miss("dsirx_top.sv is not among the RTL files")
    return set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", top[0].read_text(), re.M))


def check():
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    files = rtl_files()

    # The SRAM model's specify block has an edge path without a data source,
    # which Icarus rejects, so a run-time copy leaves the block out.
    sram = need(PLATFORM / "verilog" / "fakeram_256x64.v", "SRAM model")
    sram_copy = out / "fakeram_256x64.v"
    sram_copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", sram.read_text(), flags=re.S))
    cells = need(PLATFORM / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v", "ICG cell model")

    driver = need(ROOT / "checks" / "fourstate_driver.sv", "driver")
    image = out / "fourstate.vvp"
    run(["iverilog", "-g2012", "-o", image, "-s", "fourstate_driver", driver, *files, cells, sram_copy],
        out / "iverilog.log", timeout=300)
    log = run(["vvp", "-n", image], out / "vvp.log", timeout=600)

    if "DONE" not in log.split():
        raise Miss("the simulation did not reach its end")
    checked = set(re.findall(r'watch\("(\w+)"', driver.read_text()))
    skipped = set(re.findall(r"^NOT_CHECKED (\w+)", log, re.M))
    uncovered = top_outputs(files) - checked - skipped
    if uncovered:
        raise Miss(f"top outputs not watched by the driver: {' '.join(sorted(uncovered))}")

    phases = {}
    for name, samples, unknown, rest in re.findall(r"^PHASE (\w+) samples (\d+) unknown (\d+)(.*)$", log, re.M):
        phases[name] = (int(samples), int(unknown), rest)
    if set(phases) != {"idle", "burst"}:
        raise Miss("phase summaries missing from the simulation log")
    reads = re.search(r"reads (\d+) busy (\d+)", phases["burst"][2])
    if not reads:
        raise Miss("burst summary cannot be read")

    unknown = {}
    for phase, time, name in re.findall(r"^UNKNOWN (\w+) (\d+) (\w+)", log, re.M):
        unknown.setdefault((phase, name), int(time))
    for (phase, name), time in sorted(unknown.items()):
        print(f"  unknown {name} in the {phase} phase, first at {time / 1000:.3f} ns")

    idle_unknown = phases["idle"][1]
    burst_unknown = phases["burst"][1] - phases["idle"][1]
    figure("fourstate_idle_unknown_samples", idle_unknown)
    figure("fourstate_burst_unknown_samples", burst_unknown)
    figure("fourstate_burst_read_cycles", reads.group(1))
    note(f"{phases['burst'][0]} core_clk cycles sampled after the last reset release, "
         f"{phases['idle'][0]} of them idle; {len(checked)} signals watched, scan_out left out")
    if int(reads.group(1)) == 0:
        raise Miss("the burst never reached the elastic-buffer reads, so the burst phase checked nothing")
    return idle_unknown == 0 and burst_unknown == 0


finish("fourstate", check)
