#!/usr/bin/env python3
# ============================================================================
# power_ratios.py: full, partial and idle power against the limits
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

GROUPS = 8
WINDOWS = {
    "full": ("full_load +seed=1", "window_start_ns", "window_end_ns"),
    "partial": ("partial_idle +seed=4", "partial_start_ns", "partial_end_ns"),
    "idle": ("partial_idle +seed=4", "idle_start_ns", "idle_end_ns"),
}
ANNOTATION_MIN = 0.95
MACRO_MODELS = ["macros/fakeregfile_128x64.v", "macros/fakeregfile_64x64.v"]
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.v"
WRAPPER = "tests/power/ilb_power_top.sv"
PARTITION_DEPTH = 4  # ilb_power_top, tb, dut, u_groupN


def fail(message):
    print(f"POWER FAIL: {message}", flush=True)
    sys.exit(1)


def core_period_ns():
    clocks = json.load(open("design.json"))["clocks"]
    return next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_core")


def write_file_list(netlist, bench, work):
    """The cluster bench with every partition at gate level and the top in RTL."""
    cells = os.path.join(work, "cells.v")
    kit = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    subprocess.run([sys.executable, "tests/power/cell_models.py", "--netlist", netlist, "--kit", kit,
                    "--out", cells], check=True)
    files = [name for name in json.load(open("design.json"))["files"] if name != "rtl/ilb_port_group.v"]
    files += [netlist, cells] + MACRO_MODELS + [CLOCK_GATE_MODEL, bench, WRAPPER]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return file_list


def run_bench(simulator, file_list, plusargs, log, extra=()):
    words = plusargs.split()
    command = shlex.split(simulator) + ["--top", "ilb_power_top", "-f", file_list, f"+test={words[0]}"]
    command += words[1:] + list(extra)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"simulation exited {result.returncode}, see {log}")
    return open(log).read()


def figure(text, name, log):
    match = re.search(rf"^FIGURE {name} ([0-9.]+)", text, re.M)
    if not match:
        fail(f"the run prints no FIGURE {name} ({log})")
    return float(match.group(1))


def unknown_share(vcd):
    """Share of the partitions' net bits that are unknown at the window start."""
    nets = set()
    depth = 0
    with open(vcd) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["$scope", "module"]:
                depth += 1
            elif fields[:1] == ["$upscope"]:
                depth -= 1
            elif fields[:1] == ["$var"] and depth == PARTITION_DEPTH:
                nets.add(fields[3])
            elif fields[:1] == ["$dumpvars"]:
                break
        total = 0
        unknown = 0
        for line in handle:
            if line.startswith("$end"):
                break
            value, code = (line[1:].split() if line[0] in "bB" else (line[0], line[1:].strip()))
            if code in nets:
                total += len(value)
                unknown += sum(1 for bit in value if bit in "xXzZ")
    return unknown / total if total else 1.0


def power_of(report_dir):
    power = os.path.join(report_dir, "power.txt")
    annotation = os.path.join(report_dir, "annotation.txt")
    if not os.path.exists(power) or not os.path.exists(annotation):
        fail(f"no power report in {report_dir}")
    groups = {}
    for line in open(power):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups or "Macro" not in groups:
        fail(f"unreadable power report {power}")
    counts = {}
    for line in open(annotation):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    total = annotated + counts.get("unannotated", 0)
    coverage = annotated / total if total else 0.0
    return groups, coverage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    parser.add_argument("--netlist", default="build/ilb_port_group/8_final.v")
    parser.add_argument("--bench", default="tb/ilb_tb.sv")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--window-cycles", type=int, default=1024, help="cycles measured from each window's start")
    parser.add_argument("--run", action="append", default=[], metavar="WINDOW=PLUSARGS",
                        help="another bench run for a window")
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--partial-limit", type=float, default=0.40)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--annotation-min", type=float, default=ANNOTATION_MIN)
    parser.add_argument("--keep-dumps", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    windows = dict(WINDOWS)
    for setting in args.run:
        window, plusargs = setting.split("=", 1)
        windows[window] = (plusargs,) + windows[window][1:]

    file_list = write_file_list(args.netlist, args.bench, args.work)
    period = core_period_ns()
    pool = concurrent.futures.ThreadPoolExecutor(args.jobs)

    # whole runs: the bench must pass at gate level and gives the windows
    runs = sorted({plusargs for plusargs, _, _ in windows.values()})
    logs = {plusargs: os.path.join(args.work, plusargs.split()[0] + ".log") for plusargs in runs}
    texts = dict(zip(runs, pool.map(lambda plusargs: run_bench(args.simulator, file_list, plusargs,
                                                               logs[plusargs]), runs)))
    limits = {}
    for window, (plusargs, start_name, end_name) in windows.items():
        text = texts[plusargs]
        if not re.search(r"^BENCH PASS", text, re.M):
            fail(f"the {window} run did not pass ({logs[plusargs]})")
        start = figure(text, start_name, logs[plusargs])
        end = figure(text, end_name, logs[plusargs])
        if end <= start:
            fail(f"the {window} window is empty ({start} to {end} ns)")
        limits[window] = (start, min(end, start + args.window_cycles * period), end)

    # activity dump of each window, the eight partitions only
    def dump(window):
        start, stop, _ = limits[window]
        vcd = os.path.join(args.work, f"{window}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        run_bench(args.simulator, file_list, windows[window][0], os.path.join(args.work, f"{window}.dump.log"),
                  ["+dump_groups", "+dump_depth=2", f"+dump_file={vcd}",
                   f"+dump_from_ns={start:.1f}", f"+dump_to_ns={stop:.1f}"])
        if not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
            fail(f"no activity dump for the {window} window")
        return window, unknown_share(vcd)

    unknown = dict(pool.map(dump, windows))

    # power of every partition instance in every window
    def analyse(job):
        window, group = job
        report_dir = os.path.join(args.work, f"{window}_group{group}")
        environment = dict(os.environ,
                           POWER_LEVEL="ilb_port_group", POWER_DEF=args.layout, POWER_SPEF=args.spef,
                           POWER_VCD=os.path.join(args.work, f"{window}.vcd"),
                           POWER_SCOPE=f"ilb_power_top/tb/dut/u_group{group}",
                           POWER_REPORT_DIR=report_dir)
        with open(report_dir + ".log", "w") as handle:
            subprocess.run(["openroad", "-exit", "-threads", "1", "scripts/power.tcl"],
                           env=environment, stdout=handle, stderr=subprocess.STDOUT)
        return job, power_of(report_dir)

    jobs = [(window, group) for window in windows for group in range(GROUPS)]
    results = dict(pool.map(analyse, jobs))
    if not args.keep_dumps:
        for window in windows:
            os.remove(os.path.join(args.work, f"{window}.vcd"))

    # totals and ratios
    lines = []
    cell_power = {}
    low = []
    for window in windows:
        cells = 0.0
        macros = 0.0
        start, stop, end = limits[window]
        for group in range(GROUPS):
            groups, coverage = results[(window, group)]
            if coverage < args.annotation_min:
                low.append(f"{window} window, u_group{group}: {100 * coverage:.1f}% of pins annotated")
            cell = groups["Total"] - groups["Macro"]
            cells += cell
            macros += groups["Macro"]
            lines.append(f"{window:8s} u_group{group}    cells {1e3 * cell:8.3f} mW  macros {1e3 * groups['Macro']:8.3f} mW"
                         f"  annotated {100 * coverage:5.1f}%")
        cell_power[window] = cells
        lines.append(f"{window:8s} partitions  cells {1e3 * cells:8.3f} mW  macros {1e3 * macros:8.3f} mW"
                     f"  measured {start:.1f} to {stop:.1f} ns of {start:.1f} to {end:.1f} ns"
                     f"  unknown at start {100 * unknown[window]:.2f}%")

    idle_ratio = cell_power["idle"] / cell_power["full"]
    partial_ratio = cell_power["partial"] / cell_power["full"]
    lines.append(f"ratio idle/full     {100 * idle_ratio:6.2f}%  limit {100 * args.idle_limit:.0f}%")
    lines.append(f"ratio partial/full  {100 * partial_ratio:6.2f}%  limit {100 * args.partial_limit:.0f}%")
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")

    if low:
        fail("; ".join(low))
    if idle_ratio > args.idle_limit:
        fail(f"idle power is {100 * idle_ratio:.2f}% of full load")
    if partial_ratio > args.partial_limit:
        fail(f"partial-load power is {100 * partial_ratio:.2f}% of full load")
    print("POWER PASS")


if __name__ == "__main__":
    main()
