#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser(description="Tie one pin of one netlist instance to a constant, in place.")
parser.add_argument("netlist")
parser.add_argument("instance", help="regular expression on the instance name, the first match is taken")
parser.add_argument("pin")
parser.add_argument("value", choices=("0", "1"))
options = parser.parse_args()

path = Path(options.netlist)
text = path.read_text()
pattern = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
for match in pattern.finditer(text):
    if not re.search(options.instance, match[1]):
        continue
    connections = match[2]
    tied, count = re.subn(rf"\.{options.pin}\(([^()]*)\)", f".{options.pin}(1'b{options.value})", connections)
    if count != 1:
        continue
    text = text[:match.start(2)] + tied + text[match.end(2):]
    print(f"{match[1]}: {options.pin} tied to {options.value}")
    break
else:
    sys.exit(f"no instance matching {options.instance} with pin {options.pin} in {path}")

# Written beside the original and renamed over it, because the file may be a hard link to a kept build.
handle, temporary = tempfile.mkstemp(dir=path.parent)
with os.fdopen(handle, "w") as output:
    output.write(text)
os.replace(temporary, path)
