#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest of the hand-off views
# ============================================================================

import argparse
import csv
import hashlib
import sys
from pathlib import Path

# Views by folder, and whether a file name ends in a corner or a mode
VIEWS = {
    "gds": None,
    "lef": None,
    "netlist": None,
    "liberty": "corner",
    "spef": "corner",
    "sdc": "mode",
    "bumps": None,
    "spares": None,
}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def describe(root, path):
    try:
        parts = path.resolve().relative_to(root.resolve()).parts
    except ValueError:
        raise SystemExit(f"handoff_manifest: {path} is not below {root}")
    if len(parts) != 3:
        raise SystemExit(f"handoff_manifest: {path} is not LEVEL/VIEW/FILE below {root}")
    level, view, name = parts
    if view not in VIEWS:
        raise SystemExit(f"handoff_manifest: {path} is in an unknown view folder '{view}'")

    # The last word of the name gives the corner or the mode
    suffix = Path(name).stem.rsplit("_", 1)[-1]
    if VIEWS[view] == "corner":
        if suffix not in CORNERS:
            raise SystemExit(f"handoff_manifest: {path} names no corner (_ss, _tt or _ff)")
        setting = CORNERS[suffix]
    elif VIEWS[view] == "mode":
        if suffix not in MODES:
            raise SystemExit(f"handoff_manifest: {path} names no mode (_func or _shift)")
        setting = suffix
    else:
        setting = ""

    size = path.stat().st_size
    if size == 0:
        raise SystemExit(f"handoff_manifest: {path} is empty")
    return [Path(*parts).as_posix(), level, view, setting, size, sha256(path)]


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--root", required=True, help="hand-off folder, holding LEVEL/VIEW/FILE")
    parser.add_argument("--out", required=True, help="manifest to write (CSV)")
    parser.add_argument("files", nargs="+", help="files of the hand-off")
    args = parser.parse_args()

    root = Path(args.root)
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        for name in missing:
            print(f"handoff_manifest: missing {name}", file=sys.stderr)
        return 1

    rows = sorted(describe(root, Path(name)) for name in args.files)

    out = Path(args.out)
    part = out.with_name(out.name + ".part")
    with open(part, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["file", "level", "view", "corner_or_mode", "size_bytes", "sha256"])
        writer.writerows(rows)
    part.replace(out)

    levels = sorted({row[1] for row in rows})
    total = sum(row[4] for row in rows)
    print(f"handoff: {len(rows)} files of {', '.join(levels)}, {total / 1e6:.1f} MB, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
