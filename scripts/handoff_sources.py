#!/usr/bin/env python3
# ============================================================================
# handoff_sources.py: hand-off sources against the flow's content stamps
# ============================================================================

import argparse
import hashlib
import sys

parser = argparse.ArgumentParser(description="Fail where a hand-off source no longer matches the stamps that made it.")
parser.add_argument("--current", nargs=2, action="append", default=[], metavar=("OUTPUT", "STAMP"),
                    help="every input that STAMP records for OUTPUT must still hold that content")
parser.add_argument("--same", nargs=4, action="append", default=[], metavar=("OUTPUT", "STAMP", "RECORDED", "FILE"),
                    help="FILE must hold the content that STAMP records for RECORDED, an input of OUTPUT")
args = parser.parse_args()
if not args.current and not args.same:
    sys.exit("handoff_sources: nothing to check")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded(stamp):
    entries = {}
    with open(stamp) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"handoff_sources: FAIL {stamp} line {number} is no 'sha256  path' entry")
            entries[fields[1]] = fields[0]
    return entries


failures = []
checked = 0

for output, stamp in args.current:
    for path, digest in recorded(stamp).items():
        checked += 1
        now = sha256(path)
        if now != digest:
            failures.append(f"{output} was not made from the present {path} "
                            f"({stamp} records {digest[:12]}, the file holds {now[:12]})")

for output, stamp, name, path in args.same:
    entries = recorded(stamp)
    checked += 1
    if name not in entries:
        failures.append(f"{stamp} records no {name} for {output}")
        continue
    now = sha256(path)
    if now != entries[name]:
        failures.append(f"{output} was made with another {name} than {path} "
                        f"({stamp} records {entries[name][:12]}, {path} holds {now[:12]})")

for text in failures:
    print(f"handoff_sources: FAIL {text}")
if failures:
    sys.exit(1)
print(f"handoff_sources: {checked} sources match their stamps")
