#!/usr/bin/env python3
# ============================================================================
# spare_list.py  Spare cells of a layout, for the hand-off
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|FIRM|COVER)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF as CSV")
    parser.add_argument("def_file", help="the final DEF of the level")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--least", type=int, default=1, help="fewest spare cells expected")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
    except OSError as error:
        raise SystemExit(f"spare_list: cannot read {args.def_file}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise SystemExit(f"spare_list: {args.def_file} has no units or no components")
    scale = float(units.group(1))

    rows = []
    for line in section.group(1).split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            name, group, master, status, x, y, orient = match.groups()
            rows.append({
                "cell": name,
                "group": int(group),
                "master": master,
                "type": re.sub(r"_ASAP7_75t_\w+$", "", master),
                "x_um": f"{int(x) / scale:.3f}",
                "y_um": f"{int(y) / scale:.3f}",
                "orient": orient,
                "status": status,
            })
    spares = [row for row in rows if not row["type"].startswith("TIE")]
    if len(spares) < args.least:
        raise SystemExit(f"spare_list: {len(spares)} spare cells in {args.def_file}, {args.least} expected")
    loose = [row["cell"] for row in rows if row["status"] != "FIXED"]
    if loose:
        raise SystemExit(f"spare_list: {len(loose)} spare cells are not fixed, such as {loose[0]}")

    rows.sort(key=lambda row: (row["group"], float(row["x_um"])))
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, ["cell", "group", "type", "master", "x_um", "y_um", "orient"],
                                extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    groups = len({row["group"] for row in rows})
    print(f"spare_list: {len(spares)} spare cells and {len(rows) - len(spares)} tie cells"
          f" in {groups} groups, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
