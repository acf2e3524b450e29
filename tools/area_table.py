#!/usr/bin/env python3
# ============================================================================
# area_table.py  Cells, area and flops by module from synthesis
# ============================================================================

"""Tabulates a netlist synthesized with its modules kept apart.

Each argument is LABEL=FOLDER, a synthesis output folder holding the
netlist sf_slice.v and gatesyn's cell report cells.txt. A module's figures
count every instance of it. The sums must equal the report's totals, or the
script stops.
"""

import re
import sys
from collections import defaultdict


def stop(message):
    print(f"area_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    """Unit area of each cell, and the design's totals."""
    unit = {}
    totals = None
    module = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"^=== (.+?) ===", line)
            if heading:
                module = heading.group(1)
                continue
            row = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if not row:
                continue
            count, area, name = int(row.group(1)), float(row.group(2)), row.group(3)
            if name == "cells":
                if module == "design hierarchy":
                    totals = (count, area)
            elif count > 0:
                unit[name] = area / count
    if totals is None:
        stop(f"no design totals in {path}")
    return unit, totals


def read_netlist(path, unit):
    """Leaf cells and submodule instances of each module."""
    leaves = defaultdict(list)
    children = defaultdict(list)
    modules = set()
    module = None
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", netlist.read()), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0].lstrip("\\")
            modules.add(module)
            continue
        if module is None or words[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        master = words[0].lstrip("\\")
        if master in unit:
            leaves[module].append(master)
        elif len(words) > 1 and "(" in statement:
            children[module].append(master)
    for parent, masters in children.items():
        for master in masters:
            if master not in modules:
                stop(f"{path}: {parent} holds {master}, neither a cell of the report nor a module")
    return leaves, children


def tabulate(folder):
    unit, totals = read_report(f"{folder}/cells.txt")
    leaves, children = read_netlist(f"{folder}/sf_slice.v", unit)
    instances = defaultdict(int)

    def visit(module, count):
        instances[module] += count
        for child in children.get(module, []):
            visit(child, count)

    visit("sf_slice", 1)
    rows = defaultdict(lambda: [0, 0.0, 0, 0])
    for module, count in instances.items():
        name = module.split("$")[0]
        for master in leaves.get(module, []):
            row = rows[name]
            row[0] += count
            row[1] += count * unit[master]
            if re.match(r"^(DFF|SDF)", master):
                row[2] += count
            if master.startswith("ICG"):
                row[3] += count
    cells = sum(row[0] for row in rows.values())
    area = sum(row[1] for row in rows.values())
    if cells != totals[0] or abs(area - totals[1]) > 0.01:
        stop(f"{folder}: modules sum to {cells} cells and {area:.3f} um2, the report to "
             f"{totals[0]} and {totals[1]:.3f}")
    return rows, totals


def main():
    columns = []
    for word in sys.argv[1:]:
        if "=" not in word:
            stop(f"expected LABEL=FOLDER, got {word}")
        label, folder = word.split("=", 1)
        columns.append((label, tabulate(folder)))
    if not columns:
        stop("no folders given")
    names = sorted({name for _, (rows, _) in columns for name in rows})
    header = f"{'module':<16}" + "".join(f" {label + ' cells':>14} {'area':>9} {'flops':>6} {'gates':>5}"
                                         for label, _ in columns)
    print(header)
    for name in names:
        line = f"{name:<16}"
        for _, (rows, _) in columns:
            cells, area, flops, gates = rows.get(name, [0, 0.0, 0, 0])
            line += f" {cells:>14} {area:>9.1f} {flops:>6} {gates:>5}"
        print(line)
    line = f"{'total':<16}"
    for _, (rows, totals) in columns:
        flops = sum(row[2] for row in rows.values())
        gates = sum(row[3] for row in rows.values())
        line += f" {totals[0]:>14} {totals[1]:>9.1f} {flops:>6} {gates:>5}"
    print(line)


if __name__ == "__main__":
    main()
