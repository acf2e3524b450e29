#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pin table of a block abstract, and its comparison
# ============================================================================

import argparse
import csv
import fnmatch
import io
import re
import sys
from pathlib import Path

COLUMNS = ["pin", "direction", "use", "layer", "side", "x", "y", "width", "height"]


def fail(message, status=2):
    print(f"pin_table: {message}", file=sys.stderr)
    raise SystemExit(status)


def read_lef(path, macro=None):
    """Return (name, width, height, rows) of the first MACRO, or of MACRO.
    Each row is one pin shape, in the order of the abstract."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        if macro is None or match.group(1) == macro:
            break
    else:
        fail(f"{path} holds no MACRO {macro or ''}".rstrip())
    name, body = match.group(1), match.group(2)
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        fail(f"{path}: MACRO {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    rows = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"\bDIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"\bUSE\s+(\S+)\s*;", pin_body)
        layer = ""
        for statement in re.finditer(r"\b(LAYER\s+\S+|RECT\s+\S+\s+\S+\s+\S+\s+\S+)\s*;", pin_body):
            words = statement.group(1).split()
            if words[0] == "LAYER":
                layer = words[1]
                continue
            x1, y1, x2, y2 = (float(value) for value in words[1:])
            rows.append({
                "pin": pin_name,
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer,
                "side": side_of(x1, y1, x2, y2, width, height),
                "x": f"{(x1 + x2) / 2:.4f}",
                "y": f"{(y1 + y2) / 2:.4f}",
                "width": f"{x2 - x1:.4f}",
                "height": f"{y2 - y1:.4f}",
            })
    if not rows:
        fail(f"{path}: MACRO {name} has no pin shapes")
    return name, width, height, rows


def side_of(x1, y1, x2, y2, width, height):
    """The one edge of the outline that a shape touches, or 'inside'."""
    edges = [side for side, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                         ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    return edges[0] if len(edges) == 1 else "inside"


def write_table(out, name, width, height, rows, comment):
    out.write(f"# {comment}\n")
    out.write(f"# macro {name} size {width:.4f} {height:.4f}\n")
    writer = csv.DictWriter(out, COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    outline = None
    for line in lines:
        match = re.match(r"#\s*macro\s+(\S+)\s+size\s+(\S+)\s+(\S+)", line)
        if match:
            outline = (match.group(1), float(match.group(2)), float(match.group(3)))
    if outline is None:
        fail(f"{path} has no '# macro NAME size W H' line")
    body = "\n".join(line for line in lines if not line.startswith("#"))
    rows = list(csv.DictReader(io.StringIO(body)))
    if not rows or list(rows[0].keys()) != COLUMNS:
        fail(f"{path} has no rows under the columns {','.join(COLUMNS)}")
    return outline, rows


def compare(table_path, lef_path, free_patterns):
    (name, width, height), expected = read_table(table_path)
    lef_name, lef_width, lef_height, found = read_lef(lef_path, name)
    free = lambda row: any(fnmatch.fnmatchcase(row["pin"], pattern) for pattern in free_patterns)
    problems = []

    if (lef_width, lef_height) != (width, height):
        problems.append(f"outline {lef_width} x {lef_height} um, table {width} x {height} um")

    held = [row for row in expected if not free(row)]
    built = [row for row in found if not free(row)]
    expected_keys = [tuple(row[column] for column in COLUMNS) for row in held]
    found_keys = [tuple(row[column] for column in COLUMNS) for row in built]
    found_set = set(found_keys)
    expected_set = set(expected_keys)
    for key in expected_keys:
        if key not in found_set:
            problems.append("missing or changed: " + ",".join(key))
    for key in found_keys:
        if key not in expected_set:
            problems.append("new or changed:     " + ",".join(key))
    if not problems and found_keys != expected_keys:
        problems.append("the pins are all there, but in another order")

    kept = f"{len(held)} pin shapes held"
    if free_patterns:
        kept += f", {len(expected) - len(held)} in the table and {len(found) - len(built)} built" \
                f" free ({' '.join(free_patterns)})"
    if problems:
        for line in problems[:20]:
            print(f"FAIL  {line}")
        if len(problems) > 20:
            print(f"FAIL  and {len(problems) - 20} more")
        print(f"pin_table: {lef_path} differs from {table_path} in {len(problems)} ways; {kept}")
        return 1
    print(f"pin_table: {lef_path} equals {table_path}: outline {width} x {height} um, {kept}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF abstract, or its comparison with one")
    parser.add_argument("lef", help="the abstract")
    parser.add_argument("--write", metavar="TABLE", help="write the table of the abstract to TABLE")
    parser.add_argument("--comment", default="", help="first line of a written table")
    parser.add_argument("--compare", metavar="TABLE", help="compare the abstract with TABLE")
    parser.add_argument("--free", action="append", default=[], metavar="PATTERN",
                        help="pins that may differ, such as 'crd_*'")
    args = parser.parse_args()
    if bool(args.write) == bool(args.compare):
        fail("give one of --write and --compare")
    if args.write:
        if not args.comment:
            fail("a written table needs --comment, saying what it was generated from")
        name, width, height, rows = read_lef(args.lef)
        with open(args.write, "w") as out:
            write_table(out, name, width, height, rows, args.comment)
        print(f"pin_table: {len(rows)} pin shapes of {name} written to {args.write}")
        return 0
    return compare(args.compare, args.lef, args.free)


if __name__ == "__main__":
    sys.exit(main())
