#!/usr/bin/env python3
# ============================================================================
# power_ratios.py: full, partial and idle power against the limits
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

GROUPS = 8
WINDOWS = {
    "full": ("full_load +seed=1", "window_start_ns", "window_end_ns"),
    "partial": ("partial_idle +seed=4", "partial_start_ns", "partial_end_ns"),
    "idle": ("partial_idle +seed=4", "idle_start_ns", "idle_end_ns"),
}
ANNOTATION_MIN = 0.95


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def build_simulator(netlist, bench, work):
    """The bench with every partition at gate level, the top in RTL."""
    files = json.load(open("design.json"))["files"]
    files = [name for name in files if name != "rtl/ilb_port_group.v"]
    cells = os.path.join(work, "cells.v")
    subprocess.run([sys.executable, "tests/power/cell_models.py", "--netlist", netlist,
                    "--kit", os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell"), "--out", cells], check=True)
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "ilb_power_top",
               "-Mdir", os.path.join(work, "sim"), "-o", "ilb_power_top", "tests/power/trace.vlt"]
    command += files + [netlist, cells, "macros/fakeregfile_128x64.v", "macros/fakeregfile_64x64.v",
                        "tb/cells/ICGx1_ASAP7_75t_R.v", bench, "tests/power/ilb_power_top.sv"]
    with open(os.path.join(work, "sim.log"), "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the gate-level bench did not build, see {work}/sim.log")
    return os.path.join(work, "sim", "ilb_power_top")


def run_bench(simulator, plusargs, log, extra=()):
    command = [simulator] + [f"+test={plusargs.split()[0]}"] + plusargs.split()[1:] + list(extra)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        fail(f"simulation exited {result.returncode}, see {log}")
    return text


def figure(text, name, log):
    match = re.search(rf"^FIGURE {name} ([0-9.]+)", text, re.M)
    if not match:
        fail(f"the run prints no FIGURE {name} ({log})")
    return float(match.group(1))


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
    parser.add_argument("--simulator", help="a gate-level bench already built")
    parser.add_argument("--netlist", default="build/ilb_port_group/8_final.v")
    parser.add_argument("--bench", default="tb/ilb_tb.sv")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--partial-limit", type=float, default=0.40)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--annotation-min", type=float, default=ANNOTATION_MIN)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if not args.simulator:
        args.simulator = build_simulator(args.netlist, args.bench, args.work)

    # windows from the bench's figures
    limits = {}
    for window, (plusargs, start_name, end_name) in WINDOWS.items():
        log = os.path.join(args.work, f"{window}.window.log")
        text = run_bench(args.simulator, plusargs, log)
        if not re.search(r"^BENCH PASS", text, re.M):
            fail(f"the {window} run did not pass ({log})")
        limits[window] = (figure(text, start_name, log), figure(text, end_name, log))

    # activity of each window
    for window, (plusargs, _, _) in WINDOWS.items():
        start, end = limits[window]
        vcd = os.path.join(args.work, f"{window}.vcd")
        log = os.path.join(args.work, f"{window}.dump.log")
        run_bench(args.simulator, plusargs, log,
                  [f"+dump_file={vcd}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"])
        if not os.path.exists(vcd):
            fail(f"no activity dump for the {window} window")
        subprocess.run([sys.executable, "tests/power/vcd_pins.py", "--netlist", args.netlist, "--vcd", vcd,
                        "--scope", "u_group*", "--out", os.path.join(args.work, f"{window}.pins.vcd")], check=True)
        os.remove(vcd)

    # power of every partition instance in every window
    def analyse(job):
        window, group = job
        report_dir = os.path.join(args.work, f"{window}_group{group}")
        environment = dict(os.environ,
                           POWER_LEVEL="ilb_port_group", POWER_DEF=args.layout, POWER_SPEF=args.spef,
                           POWER_VCD=os.path.join(args.work, f"{window}.pins.vcd"),
                           POWER_SCOPE=f"ilb_power_top/tb/dut/u_group{group}",
                           POWER_REPORT_DIR=report_dir, THREADS="1")
        with open(report_dir + ".log", "w") as handle:
            subprocess.run(["openroad", "-exit", "-threads", "1", "scripts/power.tcl"],
                           env=environment, stdout=handle, stderr=subprocess.STDOUT)
        return job, power_of(report_dir)

    jobs = [(window, group) for window in WINDOWS for group in range(GROUPS)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for job, result in pool.map(analyse, jobs):
            results[job] = result

    # totals and ratios
    lines = []
    cell_power = {}
    for window in WINDOWS:
        cells = 0.0
        macros = 0.0
        for group in range(GROUPS):
            groups, coverage = results[(window, group)]
            if coverage < args.annotation_min:
                fail(f"{window} window, u_group{group}: {100 * coverage:.1f}% of pins annotated")
            cell = groups["Total"] - groups["Macro"]
            cells += cell
            macros += groups["Macro"]
            lines.append(f"{window:8s} u_group{group}  cells {1e3 * cell:9.3f} mW  macros {1e3 * groups['Macro']:9.3f} mW"
                         f"  annotated {100 * coverage:5.1f}%")
        cell_power[window] = cells
        lines.append(f"{window:8s} partitions cells {1e3 * cells:9.3f} mW  macros {1e3 * macros:9.3f} mW"
                     f"  window {limits[window][0]:.1f} to {limits[window][1]:.1f} ns")

    idle_ratio = cell_power["idle"] / cell_power["full"]
    partial_ratio = cell_power["partial"] / cell_power["full"]
    lines.append(f"ratio idle/full     {100 * idle_ratio:6.2f}%  limit {100 * args.idle_limit:.0f}%")
    lines.append(f"ratio partial/full  {100 * partial_ratio:6.2f}%  limit {100 * args.partial_limit:.0f}%")
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")

    if idle_ratio > args.idle_limit:
        fail(f"idle power is {100 * idle_ratio:.2f}% of full load")
    if partial_ratio > args.partial_limit:
        fail(f"partial-load power is {100 * partial_ratio:.2f}% of full load")
    print("POWER PASS")


if __name__ == "__main__":
    main()
