#!/usr/bin/env python3
# ============================================================================
# build_sums.py  Content sums of build outputs, written or checked
# ============================================================================

"""Write or check SHA-256 sums of build outputs.

A GDS file carries the time at which it and each of its cells were written,
so a GDS is summed with those dates cleared (the twelve 2-byte fields of each
BGNLIB and BGNSTR record). Every other file is summed as it stands.
"""

import argparse
import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"build_sums: {path} ends inside a record header")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"build_sums: {path} has a bad record at byte {position}")
        chunk = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        position += length
        if record == 0x04:
            break
    return digest.hexdigest()


def file_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="folder that the paths are relative to")
    parser.add_argument("--sums", required=True, help="the sums file")
    parser.add_argument("--write", nargs="*", metavar="FILE", help="write the sums of these files")
    parser.add_argument("--comment", default="", help="first line of a written sums file")
    args = parser.parse_args()

    if args.write is not None:
        with open(args.sums, "w") as out:
            if args.comment:
                out.write(f"# {args.comment}\n")
            for name in args.write:
                out.write(f"{file_sum(os.path.join(args.root, name))}  {name}\n")
        print(f"build_sums: {len(args.write)} sums written to {args.sums}")
        return 0

    failed = 0
    lines = [line.split() for line in open(args.sums) if line.strip() and not line.startswith("#")]
    for expected, name in lines:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            print(f"{name}: MISSING")
            failed += 1
            continue
        found = file_sum(path)
        print(f"{name}: {'OK' if found == expected else 'DIFFERS'}")
        failed += found != expected
    if not lines:
        print("build_sums: the sums file is empty")
        return 1
    if failed:
        print(f"build_sums: FAIL, {failed} of {len(lines)} files differ from {args.sums}")
        return 1
    print(f"build_sums: PASS, {len(lines)} files equal to {args.sums}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
