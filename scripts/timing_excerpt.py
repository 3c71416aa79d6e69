#!/usr/bin/env python3
# ============================================================================
# timing_excerpt.py: worst endpoints of a sign-off run's timing
# ============================================================================

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"TIMING EXCERPT FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_facts(path):
    slacks = {"max": [], "min": []}
    references = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7 or fields[1] not in slacks:
                fail(f"{path}:{number}: unreadable slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is no number")
            slacks[fields[1]].append((slack, fields[5], fields[6]))
        elif fields[0] == "reference":
            if len(fields) != 4:
                fail(f"{path}:{number}: unreadable reference line")
            references.append((fields[1], fields[2], float(fields[3])))
    return slacks, references


def main():
    parser = argparse.ArgumentParser(description="worst endpoints of a sign-off run")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--title", required=True, help="run named in the first line")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    lines = [f"Worst endpoints of sign-off's timing of {args.title} "
             "(timing/MODE/CORNER/sta.tsv), slack in ns, written by scripts/timing_excerpt.py", ""]
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.run) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                fail(f"no {path}")
            slacks, references = read_facts(path)
            for kind, name in (("max", "setup"), ("min", "hold")):
                if not slacks[kind]:
                    fail(f"{path}: no {name} slack")
                lines.append(f"{mode} {corner} {name}")
                for slack, end, start in sorted(slacks[kind])[:args.count]:
                    lines.append(f"  {slack:10.6f}  {end}  from {start}")
            # the shift mode times scan_en's switch, so its paths must be there
            if mode == "shift":
                for kind, name in (("max", "setup"), ("min", "hold")):
                    enable = sorted(entry for entry in slacks[kind] if entry[2] == "scan_en")
                    if not enable:
                        fail(f"{path}: no {name} slack from scan_en")
                    lines.append(f"{mode} {corner} {name} from scan_en, {len(enable)} endpoints")
                    for slack, end, start in enable[:args.count]:
                        lines.append(f"  {slack:10.6f}  {end}  from {start}")
            for clock, pin, arrival in references:
                lines.append(f"{mode} {corner} reference {clock}: {pin} at {arrival:.6f}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
