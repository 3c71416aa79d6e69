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
SUPPLY_VOLTS = 0.70
BLOCK_NET_TOLERANCE = 0.01
MACRO_MODELS = ["macros/fakeregfile_128x64.v", "macros/fakeregfile_64x64.v"]
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.v"
WRAPPER = "tests/power/ilb_power_top.sv"
DUT_SCOPE = ["ilb_power_top", "tb", "dut"]

# The dump starts at the top, so the top's cells sit one level below it and
# the partitions' cells two.
DUMP_DEPTH = 3


def fail(message):
    print(f"POWER FAIL: {message}", flush=True)
    sys.exit(1)


def core_period_ns():
    clocks = json.load(open("design.json"))["clocks"]
    return next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_core")


def write_file_list(top_netlist, netlist, bench, work):
    """The cluster bench on the top's and the partition's final netlists."""
    cells = os.path.join(work, "cells.v")
    kit = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell")
    subprocess.run([sys.executable, "tests/power/cell_models.py", "--netlist", top_netlist, "--netlist", netlist,
                    "--kit", kit, "--out", cells], check=True)
    files = [top_netlist, netlist, cells] + MACRO_MODELS + [CLOCK_GATE_MODEL, bench, WRAPPER]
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


def unknown_shares(vcd):
    """Share of the net bits that are unknown at the window start, top and partitions apart."""
    owners = {}
    scope = []
    with open(vcd) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["$scope", "module"]:
                scope.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                scope.pop()
            elif fields[:1] == ["$var"]:
                if scope == DUT_SCOPE:
                    owners[fields[3]] = "top"
                elif len(scope) == 4 and scope[:3] == DUT_SCOPE and scope[3].startswith("u_group"):
                    owners[fields[3]] = "partitions"
            elif fields[:1] == ["$dumpvars"]:
                break
        total = {"top": 0, "partitions": 0}
        unknown = {"top": 0, "partitions": 0}
        for line in handle:
            if line.startswith("$end"):
                break
            value, code = (line[1:].split() if line[0] in "bB" else (line[0], line[1:].strip()))
            if code in owners:
                total[owners[code]] += len(value)
                unknown[owners[code]] += sum(1 for bit in value if bit in "xXzZ")
    return {part: unknown[part] / total[part] if total[part] else 1.0 for part in total}


def power_of(report_dir):
    """Group totals, the annotated share of all pins and of the kit cells' pins, the
    kit cells' pins that the timer left without activity, and the nets that blocks drive."""
    paths = {name: os.path.join(report_dir, f"{name}.txt")
             for name in ("power", "annotation", "pins", "macros", "block_nets")}
    for path in paths.values():
        if not os.path.exists(path):
            fail(f"no report {path}")
    groups = {}
    for line in open(paths["power"]):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups or "Macro" not in groups:
        fail(f"unreadable power report {paths['power']}")

    counts = {}
    unannotated_pins = []
    for line in open(paths["annotation"]):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif len(fields) == 1 and fields[0] != "Unannotated":
            unannotated_pins.append(fields[0])
    unannotated = counts.get("unannotated", 0)
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    if len(unannotated_pins) != unannotated:
        fail(f"{paths['annotation']} lists {len(unannotated_pins)} unannotated pins of {unannotated}")

    cell_pins = 0
    unknown_activity = None
    blocks = set()
    for line in open(paths["pins"]):
        fields = line.split()
        if fields[:1] == ["cell_pins"]:
            cell_pins = int(fields[1])
        elif fields[:1] == ["unknown_activity"]:
            unknown_activity = int(fields[1])
        elif fields[:1] == ["block"]:
            blocks.add(fields[1])
    if unknown_activity is None:
        fail(f"{paths['pins']} gives no count of cell pins without activity")
    cell_unannotated = sum(1 for pin in unannotated_pins if "/" in pin and pin.rsplit("/", 1)[0] not in blocks)

    # The timer charges the nets that a block drives to the block, in the macro
    # group. Their switching is moved to the cells, less the block pins' own share.
    switching = {}
    for line in open(paths["macros"]):
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-+.0-9eE]+", fields[1]):
            switching[fields[4].replace("\\", "")] = float(fields[1])
    loads = {}
    for line in open(paths["block_nets"]):
        fields = line.split()
        if len(fields) != 7 or fields[1:6:2] != ["nets", "load_fF_per_s", "own_fF_per_s"]:
            fail(f"unreadable line in {paths['block_nets']}: {line.strip()}")
        loads[fields[0]] = (float(fields[4]), float(fields[6]))
    block_nets = 0.0
    expected_all = 0.0
    wrong = []
    for block in sorted(blocks):
        if block not in switching or block not in loads:
            fail(f"no switching or load of the block {block} in {report_dir}")
        load, own = loads[block]
        expected = 0.5 * SUPPLY_VOLTS ** 2 * load * 1e-15
        expected_all += expected
        if abs(switching[block] - expected) > BLOCK_NET_TOLERANCE * expected:
            wrong.append(block)
        if load > 0:
            block_nets += switching[block] * (1 - own / load)
    return {
        "groups": groups,
        "cells": groups["Total"] - groups["Macro"] + block_nets,
        "block_nets": block_nets,
        "blocks": len(blocks),
        "block_nets_wrong": (wrong, sum(switching[block] for block in blocks), expected_all),
        "all_pins": (annotated, annotated + unannotated),
        "cell_pins": (cell_pins - cell_unannotated, cell_pins),
        "unknown_activity": unknown_activity,
    }


def share(pair):
    return pair[0] / pair[1] if pair[1] else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    parser.add_argument("--netlist", default="build/ilb_port_group/8_final.v")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top-netlist", default="build/ilb_cluster/8_final.v")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-lib", required=True, help="the partition's typical timing view for the top")
    parser.add_argument("--top-lef", required=True, help="the partition's abstract for the top")
    parser.add_argument("--bench", default="tb/ilb_tb.sv")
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

    inputs = [args.netlist, args.layout, args.spef, args.top_netlist, args.top_def, args.top_spef,
              args.top_lib, args.top_lef, args.bench]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        fail(f"missing input {' '.join(missing)}")

    windows = dict(WINDOWS)
    for setting in args.run:
        window, plusargs = setting.split("=", 1)
        windows[window] = (plusargs,) + windows[window][1:]

    file_list = write_file_list(args.top_netlist, args.netlist, args.bench, args.work)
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

    # activity dump of each window, the top and the eight partitions
    def dump(window):
        start, stop, _ = limits[window]
        vcd = os.path.join(args.work, f"{window}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        run_bench(args.simulator, file_list, windows[window][0], os.path.join(args.work, f"{window}.dump.log"),
                  [f"+dump_depth={DUMP_DEPTH}", f"+dump_file={vcd}",
                   f"+dump_from_ns={start:.1f}", f"+dump_to_ns={stop:.1f}"])
        if not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
            fail(f"no activity dump for the {window} window")
        return window, unknown_shares(vcd)

    unknown = dict(pool.map(dump, windows))

    # power of the top and of every partition instance in every window
    top_views = {"POWER_LEVEL": "ilb_cluster", "POWER_DEF": args.top_def, "POWER_SPEF": args.top_spef,
                 "POWER_EXTRA_LIBS": args.top_lib, "POWER_EXTRA_LEFS": args.top_lef,
                 "POWER_SCOPE": "/".join(DUT_SCOPE)}
    partition_views = {"POWER_LEVEL": "ilb_port_group", "POWER_DEF": args.layout, "POWER_SPEF": args.spef,
                       "POWER_OUTPUT_LOAD": "0"}

    def analyse(job):
        window, part = job
        report_dir = os.path.join(args.work, f"{window}_{part}")
        if part == "top":
            views = top_views
        else:
            views = dict(partition_views, POWER_SCOPE="/".join(DUT_SCOPE + [f"u_{part}"]))
        environment = dict(os.environ, **views, POWER_VCD=os.path.join(args.work, f"{window}.vcd"),
                           POWER_REPORT_DIR=report_dir)
        with open(report_dir + ".log", "w") as handle:
            subprocess.run(["openroad", "-exit", "-threads", "1", "scripts/power.tcl"],
                           env=environment, stdout=handle, stderr=subprocess.STDOUT)
        return job, power_of(report_dir)

    # the top's sessions take longest, so they start first
    parts = ["top"] + [f"group{group}" for group in range(GROUPS)]
    jobs = [(window, part) for part in parts for window in windows]
    results = dict(pool.map(analyse, jobs))
    if not args.keep_dumps:
        for window in windows:
            os.remove(os.path.join(args.work, f"{window}.vcd"))

    # totals
    lines = []
    low = []
    totals = {}
    for window in windows:
        start, stop, end = limits[window]
        partition_cells = 0.0
        partition_nets = 0.0
        macros = 0.0
        for part in parts:
            result = results[(window, part)]
            name = "top" if part == "top" else f"u_{part}"
            for kind in ("all_pins", "cell_pins"):
                if share(result[kind]) < args.annotation_min:
                    low.append(f"{window} window, {name}: {100 * share(result[kind]):.1f}% of "
                               f"{kind.replace('_', ' ')} annotated")
            # An annotated pin can still be skipped by the timer, which then gives it activity 0.
            if result["unknown_activity"]:
                low.append(f"{window} window, {name}: {result['unknown_activity']} cell pins without activity")
            wrong, counted, expected = result["block_nets_wrong"]
            if wrong:
                low.append(f"{window} window, {name}: the output nets of {len(wrong)} of {result['blocks']} blocks"
                           f" ({wrong[0]} first) switch {1e3 * counted:.4g} mW where their load and activity"
                           f" give {1e3 * expected:.4g} mW at {SUPPLY_VOLTS:.2f} V")
            if window == "full" and result["blocks"] and result["block_nets"] <= 0:
                low.append(f"full window, {name}: no switching counted on the nets that its blocks drive")
            block_macros = result["groups"]["Macro"] - result["block_nets"]
            if part != "top":
                partition_cells += result["cells"]
                partition_nets += result["block_nets"]
                macros += block_macros
            lines.append(f"{window:8s} {name:11s} cells {1e3 * result['cells']:8.3f} mW"
                         f"  block nets {1e3 * result['block_nets']:6.3f} mW  macros {1e3 * block_macros:8.3f} mW"
                         f"  cell pins annotated {result['cell_pins'][0]} of {result['cell_pins'][1]}"
                         f"  all pins {result['all_pins'][0]} of {result['all_pins'][1]}"
                         f"  without activity {result['unknown_activity']}")
        top_cells = results[(window, "top")]["cells"]
        top_nets = results[(window, "top")]["block_nets"]
        totals[window] = {"partitions": partition_cells, "top": top_cells, "both": partition_cells + top_cells}
        lines.append(f"{window:8s} partitions  cells {1e3 * partition_cells:8.3f} mW"
                     f"  block nets {1e3 * partition_nets:6.3f} mW  macros {1e3 * macros:8.3f} mW"
                     f"  unknown at start {100 * unknown[window]['partitions']:.2f}%")
        lines.append(f"{window:8s} top         cells {1e3 * top_cells:8.3f} mW"
                     f"  block nets {1e3 * top_nets:6.3f} mW  unknown at start {100 * unknown[window]['top']:.2f}%")
        lines.append(f"{window:8s} both        cells {1e3 * (partition_cells + top_cells):8.3f} mW"
                     f"  measured {start:.1f} to {stop:.1f} ns of {start:.1f} to {end:.1f} ns")

    # ratios, the limits on both parts together
    ratios = {}
    for part in ("partitions", "top", "both"):
        ratios[part] = {window: totals[window][part] / totals["full"][part] for window in ("idle", "partial")}
        lines.append(f"ratio {part:10s}  idle/full {100 * ratios[part]['idle']:6.2f}%"
                     f"  partial/full {100 * ratios[part]['partial']:6.2f}%")
    lines.append(f"limits            idle/full {100 * args.idle_limit:5.0f}%"
                 f"   partial/full {100 * args.partial_limit:5.0f}%")
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")

    if low:
        fail("; ".join(low))
    if ratios["both"]["idle"] > args.idle_limit:
        fail(f"idle cell power of the top and partitions is {100 * ratios['both']['idle']:.2f}% of full load")
    if ratios["both"]["partial"] > args.partial_limit:
        fail(f"partial-load cell power of the top and partitions is {100 * ratios['both']['partial']:.2f}%"
             " of full load")
    print("POWER PASS")


if __name__ == "__main__":
    main()
