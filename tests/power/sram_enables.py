#!/usr/bin/env python3
# ============================================================================
# sram_enables.py: register file enables against accesses, RTL runs
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

RUNS = ("full_load +seed=1", "partial_idle +seed=4")
WINDOWS = {
    "full": ("full_load +seed=1", "window_start_ns", "window_end_ns"),
    "partial": ("partial_idle +seed=4", "partial_start_ns", "partial_end_ns"),
    "idle": ("partial_idle +seed=4", "idle_start_ns", "idle_end_ns"),
}
LANES = 16
BUSY_PARTIAL = ("u_group0.lanes[0]", "u_group2.lanes[0]", "u_group4.lanes[0]", "u_group6.lanes[0]")
FILES = ["macros/fakeregfile_128x64.v", "macros/fakeregfile_64x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v",
         "tb/cells/DLLx1_ASAP7_75t_R.v",
         "tests/power/ilb_power_monitor.sv", "tests/power/ilb_power_bind.sv", "tests/power/ilb_power_top.sv"]
COUNTS = ("used", "forwarded", "unused", "unowned_reads", "unowned_writes", "idle_enables")


def fail(message):
    print(f"SRAM FAIL: {message}")
    sys.exit(1)


def simulate(args, file_list, run, log, extra=()):
    words = run.split()
    command = shlex.split(args.simulator) + ["--top", "ilb_power_top", "-f", file_list, f"+test={words[0]}"]
    with open(log, "w") as handle:
        result = subprocess.run(command + words[1:] + list(extra), stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the {words[0]} run did not pass ({log})")
    return text


def figure(text, name):
    match = re.search(rf"^FIGURE {name} ([0-9.]+)", text, re.M)
    if not match:
        fail(f"no FIGURE {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    parser.add_argument("--bench", default="tb/ilb_tb.sv")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(json.load(open("design.json"))["files"] + [args.bench] + FILES) + "\n")

    failed = False
    print(f"{'run':14s} " + " ".join(f"{name:>14s}" for name in COUNTS))
    texts = {}
    for run in RUNS:
        words = run.split()
        log = os.path.join(args.work, words[0] + ".log")
        text = texts[run] = simulate(args, file_list, run, log)

        monitors = re.findall(r"^POWER SRAM_CHECK \S+ " + " ".join(rf"{name} (\d+)" for name in COUNTS), text, re.M)
        if len(monitors) != LANES:
            fail(f"{len(monitors)} lane monitors reported in {words[0]}, {LANES} expected")
        totals = [sum(int(monitor[index]) for monitor in monitors) for index in range(len(COUNTS))]
        print(f"{words[0]:14s} " + " ".join(f"{value:14d}" for value in totals))
        failed |= any(totals[2:])

    # enable rates per macro and cycle in each power window
    print(f"\n{'window':8s} {'lanes':6s} {'macros':8s} {'read':>7s} {'write':>7s} {'enables':>8s}")
    for window, (run, start_name, end_name) in WINDOWS.items():
        start = figure(texts[run], start_name)
        end = figure(texts[run], end_name)
        log = os.path.join(args.work, f"{window}.window.log")
        text = simulate(args, file_list, run, log, [f"+window_from_ns={start}", f"+window_to_ns={end}"])
        rates = {}
        for lane, index, reads, writes, cycles in re.findall(
                r"^POWER SRAM \S+?dut\.(\S+)\.u_lane\.u_power_monitor macro (\d) .*window_reads (\d+) "
                r"window_writes (\d+) window_cycles (\d+)", text, re.M):
            busy = window == "full" or (window == "partial" and lane in BUSY_PARTIAL)
            kind = "table" if int(index) < 4 else "buffer"
            key = ("busy" if busy else "idle", kind)
            total = rates.setdefault(key, [0, 0, 0])
            total[0] += int(reads)
            total[1] += int(writes)
            total[2] += int(cycles)
        for (lanes, kind), (reads, writes, cycles) in sorted(rates.items()):
            print(f"{window:8s} {lanes:6s} {kind:8s} {reads / cycles:7.4f} {writes / cycles:7.4f}"
                  f" {(reads + writes) / cycles:8.4f}")

    if failed:
        fail("a register file was enabled without an access, or read without use")
    print("SRAM PASS")


if __name__ == "__main__":
    main()
