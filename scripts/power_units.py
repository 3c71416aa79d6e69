#!/usr/bin/env python3
# ============================================================================
# power_units.py: standard-cell power of each level by unit
# ============================================================================

import argparse
import os
import sys

WINDOWS = ["full", "partial", "idle"]


def read_units(path):
    if not os.path.exists(path):
        sys.exit(f"POWER UNITS FAIL: no {path}; run make power with POWER_UNITS=1")
    units = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                units[fields[0]] = (int(fields[1]), float(fields[5]) * 1e3)
            except (IndexError, ValueError):
                sys.exit(f"POWER UNITS FAIL: {path}: cannot read '{line.strip()}'")
    if not units:
        sys.exit(f"POWER UNITS FAIL: {path} is empty")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of make power's sessions")
    args = parser.parse_args()

    for level, part in (("ilb_cluster (top)", "top"), ("ilb_port_group (u_group0)", "group0")):
        tables = {window: read_units(os.path.join(args.work, f"{window}_{part}", "units.txt")) for window in WINDOWS}
        names = sorted(set().union(*tables.values()))
        print(f"{level}, mW")
        print(f"  {'unit':<28} {'cells':>7} " + " ".join(f"{window:>9}" for window in WINDOWS))
        for name in names:
            cells = tables["full"].get(name, (0, 0.0))[0]
            print(f"  {name:<28} {cells:>7} " + " ".join(f"{tables[window].get(name, (0, 0.0))[1]:>9.3f}" for window in WINDOWS))
        print(f"  {'all':<28} {sum(cells for cells, _ in tables['full'].values()):>7} "
              + " ".join(f"{sum(power for _, power in tables[window].values()):>9.3f}" for window in WINDOWS))
    print("POWER UNITS PASS")


if __name__ == "__main__":
    main()
