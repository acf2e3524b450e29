#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py  SLVT share of standard cells per netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 35.0

# ASAP7 masters end in _L, _R or _SL after the library's 75t tag
CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(SL|L|R)\s+\S")

# Tap, fill and decap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))


def count_cells(path):
    counts = {suffix: 0 for suffix, _ in FLAVOURS}
    with open(path, errors="replace") as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT exceeds its share of a level's cells.")
    parser.add_argument("netlists", nargs="+", help="netlists that must be present")
    parser.add_argument("--optional", action="append", default=[], metavar="NETLIST",
                        help="netlist checked only when present")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT limit in percent")
    args = parser.parse_args()

    missing = [name for name in args.netlists if not Path(name).is_file()]
    if missing:
        for name in missing:
            print(f"check_vt_share: missing netlist {name}", file=sys.stderr)
        return 2

    netlists = list(args.netlists)
    for name in args.optional:
        if Path(name).is_file():
            netlists.append(name)
        else:
            print(f"note: {name} is absent and was not checked")

    failed = False
    print(f"{'netlist':<48} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'cells':>7} {'SLVT %':>7}")
    for name in netlists:
        counts = count_cells(name)
        total = sum(counts.values())
        if total == 0:
            print(f"check_vt_share: no ASAP7 standard cell found in {name}", file=sys.stderr)
            return 2
        share = 100.0 * counts["SL"] / total
        verdict = "over" if share > args.limit else "ok"
        failed |= share > args.limit
        print(f"{name:<48} {counts['L']:>7} {counts['R']:>7} {counts['SL']:>7} {total:>7} {share:>6.1f}  {verdict}")

    if failed:
        print(f"check_vt_share: FAIL, SLVT is above {args.limit:g}% of the cells of a level")
        return 1
    print(f"check_vt_share: PASS, SLVT at most {args.limit:g}% at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
