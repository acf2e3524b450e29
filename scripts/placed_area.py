#!/usr/bin/env python3
# ============================================================================
# placed_area.py  Cell count and area of a slice layout by kind
# ============================================================================

"""Counts a layout's cells by kind and its flops by module.

Usage: placed_area.py KIT_DIR LABEL=DEF [LABEL=DEF ...]

Areas come from the LEF sizes of the kit's cell and macro lists. Cells
are sorted by their instance names, which the layout's steps give, and by
master. Fill cells are left out, as the floorplan check leaves them out.
"""

import re
import sys
from collections import defaultdict

KINDS = [
    ("spare cells and ties", lambda name, master: name.startswith("spare_")),
    ("taps", lambda name, master: name.startswith("TAP_") or master.startswith("TAPCELL")),
    ("fill", lambda name, master: name.startswith("FILLER") or master.startswith("FILLER")),
    ("clock tree buffers", lambda name, master: name.startswith("clkbuf")),
    ("placement repair buffers", lambda name, master: name.startswith("rebuffer")),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"^(input|output)\d+$", name) is not None),
    ("remapped cells", lambda name, master: name.startswith("remap")),
    ("flops", lambda name, master: re.match(r"^(DFF|SDF)", master) is not None),
    ("clock gates", lambda name, master: master.startswith("ICG")),
]


def stop(message):
    print(f"placed_area: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(kit_dir):
    sizes = {}
    for listing in ("cell_lef.list", "macro_lef.list"):
        with open(f"{kit_dir}/{listing}") as paths:
            for path in paths.read().split():
                macro = None
                with open(path) as lef:
                    for line in lef:
                        words = line.split()
                        if len(words) >= 2 and words[0] == "MACRO":
                            macro = words[1]
                        elif macro and len(words) >= 4 and words[0] == "SIZE":
                            sizes[macro] = float(words[1]) * float(words[3])
    return sizes, {name for name in sizes if name.startswith("fake")}


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        stop(f"no COMPONENTS in {path}")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def tally(path, sizes, macros):
    kinds = defaultdict(lambda: [0, 0.0])
    flops = defaultdict(int)
    for name, master in components(path):
        if master not in sizes:
            stop(f"{path}: no LEF size for {master}")
        area = sizes[master]
        if master in macros:
            kind = "macros"
        else:
            kind = next((label for label, test in KINDS if test(name, master)), "other logic")
        kinds[kind][0] += 1
        kinds[kind][1] += area
        if kind == "flops":
            module = name.lstrip("\\").split(".")[0]
            flops[module if module.startswith("u_") else "sf_slice"] += 1
    return kinds, flops


def main():
    if len(sys.argv) < 3:
        stop("usage: placed_area.py KIT_DIR LABEL=DEF [LABEL=DEF ...]")
    sizes, macros = lef_sizes(sys.argv[1])
    columns = []
    for word in sys.argv[2:]:
        label, path = word.split("=", 1)
        columns.append((label, *tally(path, sizes, macros)))
    order = [label for label, _ in KINDS] + ["other logic", "macros"]
    print(f"{'kind':<26}" + "".join(f" {label + ' cells':>16} {'um2':>8}" for label, _, _ in columns))
    for kind in order:
        if kind == "fill":
            continue
        print(f"{kind:<26}" + "".join(f" {kinds[kind][0]:>16} {kinds[kind][1]:>8.1f}" for _, kinds, _ in columns))
    print(f"{'total without fill':<26}" + "".join(
        f" {sum(v[0] for k, v in kinds.items() if k != 'fill'):>16}"
        f" {sum(v[1] for k, v in kinds.items() if k != 'fill'):>8.1f}" for _, kinds, _ in columns))
    modules = sorted({module for _, _, flops in columns for module in flops})
    print()
    print(f"{'flops by module':<26}" + "".join(f" {label:>16} {'':>8}" for label, _, _ in columns))
    for module in modules:
        print(f"{module:<26}" + "".join(f" {flops.get(module, 0):>16} {'':>8}" for _, _, flops in columns))


if __name__ == "__main__":
    main()
