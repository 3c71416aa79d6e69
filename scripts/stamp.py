#!/usr/bin/env python3
# ============================================================================
# stamp.py: content stamp of a stage's inputs
# ============================================================================

# The stamp is rewritten only when its list of sha256 sums changes, so that
# its date moves with the inputs' content and make rebuilds by that date.

import hashlib
import os
import sys

stamp_path = sys.argv[1]
inputs = sys.argv[2:]

lines = []
for path in inputs:
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {path}\n")
text = "".join(lines)

try:
    with open(stamp_path) as handle:
        old = handle.read()
except FileNotFoundError:
    old = None

if text != old:
    os.makedirs(os.path.dirname(stamp_path) or ".", exist_ok=True)
    with open(stamp_path + ".new", "w") as handle:
        handle.write(text)
    os.replace(stamp_path + ".new", stamp_path)
    changed = [line.split()[1] for line in lines if old is None or line not in old]
    print(f"stamp: {os.path.basename(stamp_path)} changed: {' '.join(changed) or 'input list'}")
