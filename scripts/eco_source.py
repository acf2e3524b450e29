#!/usr/bin/env python3
# ============================================================================
# eco_source.py  Patched copy of the sources for a functional ECO
# ============================================================================

"""Copy the RTL, models, testbench and design files into a folder, apply the
ECO's patches there, and point the copied design files at the copy.

The frozen design's own files stay as they are, so that its database can
always be rebuilt; the ECO reads only the copy.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "models", "tb", "design.json", "designs"]
PATCHED_PREFIXES = ("rtl/", "models/", "tb/")


def moved(path, prefix):
    if isinstance(path, str) and path.startswith(PATCHED_PREFIXES):
        return os.path.join(prefix, path)
    return path


def rewrite(design, prefix):
    """Paths into the copied folders, in a design.json file."""
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["model"] = moved(design.get("model"), prefix)
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path, prefix) for path in bench["files"]]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("patches", nargs="+", help="patches, applied in the order given")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(args.out, name))
        else:
            shutil.copy2(name, os.path.join(args.out, name))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", args.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco_source: applied {patch}")

    designs = [os.path.join(args.out, "design.json")]
    designs += [os.path.join(args.out, "designs", name)
                for name in sorted(os.listdir(os.path.join(args.out, "designs"))) if name.endswith(".json")]
    for path in designs:
        with open(path) as handle:
            design = json.load(handle)
        with open(path, "w") as handle:
            json.dump(rewrite(design, args.out), handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
