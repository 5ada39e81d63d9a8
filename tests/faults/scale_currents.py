#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser(description="Scale every current of the supply analysis, in place.")
parser.add_argument("folder", help="folder with NET.current.csv for each supply net")
parser.add_argument("factor", type=float)
options = parser.parse_args()

files = sorted(Path(options.folder).glob("*.current.csv"))
if not files:
    sys.exit(f"no current files in {options.folder}")
for path in files:
    with path.open(newline="") as source:
        rows = list(csv.reader(source))
    for row in rows[1:]:
        row[-1] = f"{float(row[-1]) * options.factor:.4e}"
    # Written beside the original and renamed over it, because the file may be a hard link to a kept build.
    handle, temporary = tempfile.mkstemp(dir=path.parent)
    with os.fdopen(handle, "w", newline="") as output:
        csv.writer(output, lineterminator="\n").writerows(rows)
    os.replace(temporary, path)
    print(f"{path}: {len(rows) - 1} currents times {options.factor:g}")
