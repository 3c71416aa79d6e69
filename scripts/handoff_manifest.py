#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py: file list of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="List the hand-off views with their sizes, sha256 sums and origins.")
parser.add_argument("--root", required=True, help="hand-off folder; paths are listed relative to it")
parser.add_argument("--out", required=True)
parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH")
parser.add_argument("--run", action="append", default=[], metavar="LEVEL=LABEL")
parser.add_argument("views", nargs="+", metavar="VIEW=ORIGIN")
args = parser.parse_args()

corner_tags = {"slow": "SS", "typical": "TT", "fast": "FF"}
kinds = [
    (re.compile(r"^(\w+)/\1\.gds$"), "GDS"),
    (re.compile(r"^(\w+)/\1\.lef$"), "LEF abstract"),
    (re.compile(r"^(\w+)/\1\.v$"), "netlist"),
    (re.compile(r"^(\w+)/\1_(slow|typical|fast)\.lib$"), "Liberty"),
    (re.compile(r"^(\w+)/\1_(slow|typical|fast)\.spef$"), "SPEF"),
    (re.compile(r"^(\w+)/\1\.(\w+)\.(slow|typical|fast)\.sdc$"), "SDC"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(items, what):
    found = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key:
            sys.exit(f"handoff_manifest: {what} '{item}' is not KEY=VALUE")
        found[key] = value
    return found


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

rows = []
failures = []
for view, origin in pairs(args.views, "view").items():
    path = os.path.relpath(view, args.root)
    kind = None
    for pattern, label in kinds:
        found = pattern.match(path)
        if found:
            kind = label
            groups = found.groups()
            break
    if kind is None:
        failures.append(f"{path}: not a hand-off view name")
        continue
    if not os.path.isfile(view) or os.path.getsize(view) == 0:
        failures.append(f"{path}: missing or empty")
        continue
    corner = corner_tags[groups[-1]] if groups[-1] in corner_tags else "-"
    mode = groups[1] if kind == "SDC" else "-"
    rows.append((path, groups[0], kind, corner, mode, os.path.getsize(view), sha256(view), origin))

if failures:
    for text in failures:
        print(f"handoff_manifest: FAIL {text}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

databases = pairs(args.database, "database")
runs = pairs(args.run, "run")

lines = ["# Longspur-ILB hand-off views, written by make handoff", "#", "# final databases"]
for level, path in databases.items():
    run = f"  run {runs[level]}" if runs.get(level) else ""
    lines.append(f"#   {level:<16} {path}  sha256 {sha256(path)}{run}")
lines += ["#", "# corners SS, TT and FF are the kit's slow, typical and fast views", ""]

header = ("path", "level", "view", "corner", "mode", "bytes", "sha256", "origin")
widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
for row in [header] + sorted(rows):
    lines.append("  ".join(f"{str(value):>{width}}" if index == 5 else f"{str(value):<{width}}"
                           for index, (value, width) in enumerate(zip(row, widths))).rstrip())
total = sum(row[5] for row in rows)
lines += ["", f"# {len(rows)} files, {total} bytes"]

with open(args.out + ".tmp", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(args.out + ".tmp", args.out)
print(f"handoff_manifest: {args.out}: {len(rows)} files, {total / 1e6:.1f} MB")
