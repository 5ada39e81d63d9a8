#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records BGNLIB and BGNSTR carry the time of writing, and SPEF its *DATE line.
GDS_DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.md5()
    data = path.read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken GDS record at byte {offset}")
        chunk = data[offset:offset + length]
        if record in GDS_DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.md5()
    with path.open("rb") as source:
        for line in source:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.md5(path.read_bytes()).hexdigest()


parser = argparse.ArgumentParser(description="MD5 of views with their write dates masked, or a check against a manifest.")
parser.add_argument("folder")
parser.add_argument("views", nargs="*")
parser.add_argument("--check", help="manifest to compare with")
options = parser.parse_args()
folder = Path(options.folder)

if options.check:
    failed = 0
    names = []
    for line in Path(options.check).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        expected, name = line.split(None, 1)
        names.append(name)
        path = folder / name
        if not path.exists():
            print(f"views-manifest: FAIL {name} is missing")
            failed += 1
            continue
        found = file_digest(path)
        verdict = "pass" if found == expected else "FAIL"
        failed += verdict == "FAIL"
        print(f"views-manifest {name}: {verdict}, {found}")
    if not names:
        print(f"views-manifest: FAIL no entry in {options.check}")
        sys.exit(1)
    sys.exit(1 if failed else 0)

for name in options.views:
    print(f"{file_digest(folder / name)}  {name}")
