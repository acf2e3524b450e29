#!/usr/bin/env python3
# ============================================================================
# eco_equiv.py  eqcheck of two netlists for the ECO patch
# ============================================================================

"""Compare a candidate netlist with a golden one by eqcheck, register by
register, and write the compare points that are not proved.

The points file starts with 'compared N'. Each further line is
'differs' or 'open', then 'port NAME', 'pin INSTANCE PIN' or
'register INSTANCE'. Exit 0: proved equal. Exit 1: not equal, and the file
lists every point that is not proved. Exit 2: neither.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"eco_equiv: {message}", file=sys.stderr)
    sys.exit(2)


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def without_ports(source, target, top, ports):
    """Copy of a netlist whose listed outputs are inner wires."""
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        fail(f"no header of module {top} in {source}")
    kept = [port.strip() for port in header.group(1).split(",") if port.strip() not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text)
        if count != 1:
            fail(f"output {port} is declared {count} times in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def point_line(status, name):
    """A compare point in the project's terms. eqcheck names a register's
    input as REGISTER:PIN, a macro pin as INSTANCE.PIN and an output by its
    port name."""
    status = "differs" if status == "differs" else "open"
    if ":" in name:
        return f"{status} register {name.rsplit(':', 1)[0]}"
    if "." in name:
        instance, pin = name.rsplit(".", 1)
        return f"{status} pin {instance} {pin}"
    return f"{status} port {name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True, help="reference netlist")
    parser.add_argument("--candidate", required=True, help="netlist to compare with it")
    parser.add_argument("--top", required=True, help="module of both netlists")
    parser.add_argument("--dir", required=True, help="folder of the run")
    parser.add_argument("--points", required=True, help="points file, written")
    parser.add_argument("--kit", default="build/kit", help="folder of the kit lists")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--clock", action="append", default=[], help="clock input")
    parser.add_argument("--constant", action="append", default=[], help="input held, as NAME=VALUE")
    parser.add_argument("--remove", action="append", default=[], help="output taken off both netlists")
    parser.add_argument("--budget", type=int, default=1800, help="wall time in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own
    # folder, so the run folder is resolved and the inputs go into in/
    run_dir = os.path.realpath(args.dir)
    input_dir = os.path.join(run_dir, "in")
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(input_dir)
    without_ports(args.golden, os.path.join(input_dir, "golden.v"), args.top, args.remove)
    without_ports(args.candidate, os.path.join(input_dir, "candidate.v"), args.top, args.remove)

    libraries = read_list(os.path.join(args.kit, f"cell_lib_{args.corner}.list")) + \
        read_list(os.path.join(args.kit, f"macro_lib_{args.corner}.list"))
    libraries = [os.path.realpath(path) for path in libraries]

    # ============================================================================
    # Job
    # ============================================================================

    # Registers pair by name, since the patch keeps every register of the
    # database. search: points decides every compare point on its own, so a
    # failing run names all points that differ. The control rule is off
    # because a routed slice fails it against its own synthesis, with no
    # patch (a possible pulse at a scan flop's data input), and sign-off's
    # equivalence and crossing checks judge the clocks and resets.
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (pair.split("=", 1) for pair in args.constant))
    job = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "registers: paired",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "search: points",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    with open(os.path.join(run_dir, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    with open(os.path.join(run_dir, "run.log"), "w") as log:
        try:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run_dir, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 300).returncode
        except subprocess.TimeoutExpired:
            fail(f"eqcheck ran past its budget, see {run_dir}/run.log")

    # ============================================================================
    # Points
    # ============================================================================

    try:
        with open(os.path.join(run_dir, "report.json")) as handle:
            report = json.load(handle)
        compared = report["designs"][0]["compare_points"]["common"]
    except (OSError, ValueError, KeyError, IndexError):
        fail(f"eqcheck ended with {status} and no readable report, see {run_dir}/run.log")
    lines = [f"compared {compared}"]
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        result = 0
    else:
        reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
        if status != 2 or len(reasons) != 1:
            fail(f"eqcheck ended with {status}, {report.get('why', 'no reason given')}")
        objects = reasons[0].get("objects", [])
        if not objects or len(objects) != reasons[0].get("objects_count"):
            fail(f"eqcheck listed {len(objects)} of {reasons[0].get('objects_count')} points left")
        for item in objects:
            status_word, name = item.split(" ", 1)
            lines.append(point_line(status_word, name))
        result = 1
    with open(args.points, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_equiv: {'proved equal' if result == 0 else f'{len(lines) - 1} points not proved'}, "
          f"{compared} compared, {report['resources']['wall_s']:.1f} s")
    return result


if __name__ == "__main__":
    sys.exit(main())
