#!/usr/bin/env python3
"""Compares built files with the hashes of a release: a DEF byte for byte, a GDS byte for byte
apart from the write dates that the stream format keeps in each library and structure header."""

import argparse
import hashlib
import sys
from pathlib import Path

# record types whose data is twelve two-byte date fields
DATED_RECORDS = {0x01, 0x05}


def gds_hash(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the end")
        if record in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: dated record {record:#04x} at byte {position} is {length} bytes, not 28")
            digest.update(data[position:position + 4] + bytes(24))
        else:
            digest.update(data[position:position + length])
        position += length
        if record == 0x04:
            break
    else:
        raise ValueError(f"{path}: no end of library record")
    return digest.hexdigest()


def file_hash(path):
    if path.suffix == ".gds":
        return gds_hash(path), "dates left out"
    return hashlib.sha256(path.read_bytes()).hexdigest(), "byte for byte"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("hashes", type=Path, help="lines of 'HASH  PATH', paths from --root")
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--write", action="store_true", help="print the hashes of the listed files instead")
    parser.add_argument("--only", action="append", help="check this listed path alone (repeatable)")
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(args.hashes.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"release check: {args.hashes}:{number} is not 'HASH  PATH'")
        entries.append(fields)
    if args.only:
        unlisted = sorted(set(args.only) - {name for _, name in entries})
        if unlisted:
            sys.exit(f"release check: {args.hashes} does not list {' '.join(unlisted)}")
        entries = [entry for entry in entries if entry[1] in args.only]
    if not entries:
        sys.exit(f"release check: {args.hashes} lists no file")

    failed = 0
    for expected, name in entries:
        path = args.root / name
        try:
            found, how = file_hash(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        if args.write:
            print(f"{found}  {name}")
        elif found == expected:
            print(f"PASS {name}: equal, {how}")
        else:
            print(f"FAIL {name}: differs, {how} ({found[:12]} for {expected[:12]})")
            failed += 1
    if not args.write:
        print(f"release check: {len(entries) - failed} of {len(entries)} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
