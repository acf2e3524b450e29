#!/usr/bin/env python3
# ============================================================================
# scan_chain.py  Length and polarity of a netlist's scan chain
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(SL|L|R)$")
PASS_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(SL|L|R)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    """Return the instances as (master, name, {pin: net}) from a flat netlist."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins))
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"scan_chain: {path} has assign statements, which this trace does not follow")
    return instances


def trace(instances, scan_in, scan_out):
    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (master, name, pins, pin)

    # Walk back from the output port to the input port
    stages = 0
    inversions = 0
    net = scan_out
    visited = set()
    while net != scan_in:
        if net in visited:
            raise SystemExit(f"scan_chain: loop through net {net}")
        visited.add(net)
        if net not in drivers:
            raise SystemExit(f"scan_chain: net {net} has no driver, after {stages} registers from {scan_out}")
        master, name, pins, pin = drivers[net]
        if SCAN_FLOP.match(master):
            stages += 1
            inversions += pin == "QN"
            net = pins.get("SI", "")
        elif PASS_CELL.match(master):
            inversions += master.startswith("INV")
            net = pins.get("A", "")
        else:
            raise SystemExit(f"scan_chain: net {net} is driven by {master} {name}, "
                             f"after {stages} registers from {scan_out}")
    return stages, inversions


def main():
    parser = argparse.ArgumentParser(description="Trace a scan chain and write the bench's settings.")
    parser.add_argument("netlist")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="folder for chain.args and physical_cells.v")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"scan_chain: missing netlist {args.netlist}", file=sys.stderr)
        return 2

    instances = read_netlist(args.netlist)
    stages, inversions = trace(instances, args.scan_in, args.scan_out)
    scan_flops = sum(1 for master, _, _ in instances if SCAN_FLOP.match(master))
    if stages == 0:
        print(f"scan_chain: no register between {args.scan_in} and {args.scan_out}", file=sys.stderr)
        return 1
    print(f"scan_chain: {stages} registers from {args.scan_in} to {args.scan_out}, "
          f"{inversions} inversions, {scan_flops} scan registers in the netlist")
    if stages != scan_flops:
        print(f"scan_chain: {scan_flops - stages} scan registers are off the chain", file=sys.stderr)
        return 1

    # Tap, fill and decap cells have no pins and no model
    physical = sorted({master for master, _, pins in instances if not pins}
                      - {master for master, _, pins in instances if pins})

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chain.args").write_text(f"+chain_length={stages} +chain_invert={inversions % 2}\n")
    (out / "physical_cells.v").write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))
    return 0


if __name__ == "__main__":
    sys.exit(main())
