#!/usr/bin/env python3
# ============================================================================
# bench_netlists.py  Bench runs compared on RTL and top netlists
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Simulator options as in sign-off's bench and gate-level builds
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
]
COMPILE_OPTIONS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

# One random start for every netlist, and the mesh period last
RUN_FIRST = ["+verilator+seed+1", "+verilator+rand+reset+2"]
RUN_LAST = ["+period_ns=1"]

DUMP_TESTS = {"latency", "binv_peak"}

# Each measuring run alone, after other tests, and with one more poll read
CHAINS = {
    "latency":   ["+test=latency", "+test=coherence,latency", "+test=latency +poll_reads=1"],
    "workload":  ["+test=workload", "+test=credit_order,workload", "+test=workload +poll_reads=1"],
    "binv_rate": ["+test=binv_rate", "+test=stress,binv_rate", "+test=binv_rate +poll_reads=1"],
    "binv_peak": ["+test=binv_peak", "+test=stress,binv_rate,binv_peak", "+test=binv_peak +poll_reads=1"],
}
FIGURE = re.compile(r"^FIGURE (\S+) ")
ERROR_CYCLE = re.compile(r"^ERROR \d+ at cycle \d+ \([^)]*\): ")

# The simulator's closing report and $finish line carry wall and processor time
TIME_LINE = re.compile(r"^- (S i m u l a t i o n   R e p o r t|Verilator: |.*: Verilog \$finish$)")
BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
EMPTY_INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", re.MULTILINE)
FUNCTION = re.compile(r"^\S.*\bVbench___024root___(\w+)\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def run_logged(command, log, cwd, timeout):
    """Runs command with its output in log, returns the exit status, or None when it timed out or did not start."""
    log.with_suffix(log.suffix + ".cmd").write_text(" ".join(str(part) for part in command) + "\n")
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\nbench_netlists: stopped after {timeout} s\n")
            return None
        except OSError as error:
            output.write(f"bench_netlists: {error}\n")
            return None


def physical_stubs(netlist, sources, out):
    """Writes empty modules for the tap, fill and decap cells, which have no pins and no Liberty function."""
    defined = set()
    for source in sources:
        defined.update(MODULE.findall(Path(source).read_text(errors="replace")))
    masters = sorted(set(EMPTY_INSTANCE.findall(Path(netlist).read_text(errors="replace"))) - defined)
    out.write_text("".join(f"module {name} ();\nendmodule\n" for name in masters))
    return out


def verilate(verilator, sources, bench, root, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    command = [verilator, *VERILATOR_OPTIONS, "--Mdir", folder / "obj", "--top-module", bench["top"],
               *[f"-D{define}" for define in bench.get("defines", [])],
               *[f"-I{root / include}" for include in bench.get("inc", [])],
               *sources, *[root / file for file in bench["files"]]]
    return run_logged(command, folder / "build.log", root, timeout)


def compile_model(folder, threads, timeout):
    """Compiles the model, with the bench's initial processes unoptimized.

    The bench's test process becomes one coroutine of some 30 MB of C++,
    which the compiler takes over half an hour to optimize. It runs once, so
    its files move to the slow classes, as in sign-off's build.
    """
    obj = folder / "obj"
    classes = obj / "Vbench_classes.mk"
    text = classes.read_text()
    for source in sorted(obj.glob("Vbench___024root__*.cpp")):
        entry = f"  {source.stem} \\\n"
        functions = FUNCTION.findall(source.read_text(errors="replace"))
        if entry in text and all(function.startswith(("eval_initial", "_VbeforeTrig")) for function in functions):
            text = text.replace(entry, "") + f"VM_CLASSES_SLOW += {source.stem}\n"
    classes.write_text(text)
    command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(threads), *COMPILE_OPTIONS]
    return run_logged(command, folder / "compile.log", folder, timeout)


def run_name(entry):
    return ",".join(argument.lstrip("+") for argument in entry.split())


def entry_tests(entry):
    for argument in entry.split():
        if argument.startswith("+test="):
            return set(argument[len("+test="):].split(","))
    return set()


def bench_lines(log):
    return [line for line in Path(log).read_text(errors="replace").splitlines() if not TIME_LINE.match(line)]


def first_difference(reference, other):
    for index in range(max(len(reference), len(other))):
        left = reference[index] if index < len(reference) else "(end of log)"
        right = other[index] if index < len(other) else "(end of log)"
        if left != right:
            return index + 1, left, right
    return None


def shorten(text, width=90):
    return text if len(text) <= width else text[:width - 3] + "..."


def measured_lines(log, names):
    """The measuring run's figures, and every error without its cycle and run name."""
    lines = []
    for line in bench_lines(log):
        figure = FIGURE.match(line)
        if figure and figure.group(1) in names:
            lines.append(line)
        elif ERROR_CYCLE.match(line):
            lines.append(ERROR_CYCLE.sub("ERROR: ", line))
    return lines


def compare_chains(out, root, built, threads, timeout, start):
    """Each measuring run's figures alone, after other tests and with one more poll read."""
    if "rtl" not in built:
        print("bench_netlists: chains NOT RUN, the RTL build failed")
        return 1
    runs = [(test, entry) for test, entries in CHAINS.items() for entry in entries]

    def simulate(run):
        test, entry = run
        log = out / "rtl" / f"chain.{run_name(entry)}.log"
        command = [out / "rtl" / "obj" / "bench", *RUN_FIRST, *entry.split(), *RUN_LAST]
        status = run_logged(command, log, root, timeout)
        return run, log, status == 0 and any(BENCH_VERDICT.match(line) for line in bench_lines(log))

    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = {run: (log, ran) for run, log, ran in pool.map(simulate, runs)}
    failures = 0
    for test, entries in CHAINS.items():
        alone_log, ran = results[(test, entries[0])]
        names = [FIGURE.match(line).group(1) for line in bench_lines(alone_log) if FIGURE.match(line)]
        reference = measured_lines(alone_log, names) if ran else []
        if not ran or not names:
            failures += 1
            print(f"chain {test}: NOT RUN or no figures alone, see {alone_log}")
            continue
        for entry in entries[1:]:
            log, ran = results[(test, entry)]
            lines = measured_lines(log, names) if ran else None
            if lines == reference:
                print(f"chain {test}: {run_name(entry)} prints the same {len(reference)} lines as {run_name(entries[0])}")
            else:
                failures += 1
                found = first_difference(reference, lines or [])
                detail = f"line {found[0]}: {shorten(found[2])!r} against {shorten(found[1])!r}" if found else "not run"
                print(f"chain {test}: {run_name(entry)} differs from {run_name(entries[0])} at {detail}, see {log}")
    compared = sum(len(entries) - 1 for entries in CHAINS.values())
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"bench_netlists: chains {verdict}, {compared - failures} of {compared} equal to the run alone, {time.time() - start:.0f} s")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Run the bench on the RTL and the top's netlists and compare the logs.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--models", nargs="+", default=[], help="memory and clock gate models, for every build")
    parser.add_argument("--cells", nargs="+", default=[], help="cell models, for the netlist builds")
    parser.add_argument("--slice", nargs="+", default=[], help="the slice's RTL, for the netlist builds")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    parser.add_argument("--netlist", dest="netlists", action="append", default=[], help="NAME=FILE, a netlist of the top")
    parser.add_argument("--chains", action="store_true",
                        help="on the RTL alone: each measuring run alone, after other tests and with one more poll read")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    if not args.chains and not (args.netlists and args.slice):
        parser.error("--netlist and --slice are needed unless --chains is given")

    root = Path(args.design).resolve().parent
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    entries = bench["plusargs"]
    for path in [*args.models, *args.cells, *args.slice, *(item.split("=", 1)[1] for item in args.netlists)]:
        if not Path(path).is_file():
            print(f"bench_netlists: missing {path}", file=sys.stderr)
            return 2

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Sources of each build
    builds = {"rtl": [*(root / file for file in design["files"]), *map(Path, args.models)]}
    for item in args.netlists:
        name, netlist = item.split("=", 1)
        gate_sources = [*map(Path, args.models), *map(Path, args.cells)]
        stubs = physical_stubs(netlist, gate_sources, out / f"{name}_physical_cells.v")
        builds[name] = [Path(netlist).resolve(), *(Path(file).resolve() for file in args.slice), *gate_sources, stubs]
    names = list(builds)

    # Builds: the simulator's conversions side by side, one thread each, then
    # the compilations in turn on every thread
    with ThreadPoolExecutor(max_workers=min(args.threads, len(names))) as pool:
        statuses = dict(zip(names, pool.map(
            lambda name: verilate(args.verilator, builds[name], bench, root, out / name, args.build_timeout), names)))
    built = []
    for name in names:
        status = statuses[name]
        if status == 0:
            status = compile_model(out / name, args.threads, args.build_timeout)
        if status == 0 and (out / name / "obj" / "bench").is_file():
            built.append(name)
            print(f"build {name}: done, {out / name}")
        else:
            print(f"build {name}: FAILED, see {out / name}/build.log and compile.log")
    print(f"builds: {time.time() - start:.0f} s")

    if args.chains:
        return compare_chains(out, root, built, args.threads, args.run_timeout, start)

    # Every entry on every netlist, and the dump runs
    runs = [(name, entry, False) for entry in entries for name in built]
    runs += [(name, entry, True) for entry in entries if entry_tests(entry) & DUMP_TESTS for name in built]

    def simulate(run):
        name, entry, dump = run
        log = out / name / f"run.{run_name(entry)}{'.dump' if dump else ''}.log"
        command = [out / name / "obj" / "bench", *RUN_FIRST, *entry.split(), *(["+dump_ports"] if dump else []), *RUN_LAST]
        status = run_logged(command, log, root, args.run_timeout)
        ran = status == 0 and any(BENCH_VERDICT.match(line) for line in bench_lines(log))
        return run, log, ran

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = {run: (log, ran) for run, log, ran in pool.map(simulate, runs)}
    print(f"builds and runs: {time.time() - start:.0f} s, logs in {out}")

    # One line per run
    failures = 0
    reference = names[0]
    for dump in (False, True):
        for entry in entries:
            if dump and not entry_tests(entry) & DUMP_TESTS:
                continue
            label = f"{'dump' if dump else 'run'} {run_name(entry)}"
            missing = [name for name in names if name not in built or not results[(name, entry, dump)][1]]
            if missing:
                failures += 1
                logs = ", ".join(str(results[(name, entry, dump)][0]) for name in missing if name in built)
                print(f"{label}: NOT RUN on {', '.join(missing)} {logs}".rstrip())
                continue
            lines = {name: bench_lines(results[(name, entry, dump)][0]) for name in names}
            if dump:
                plain = {name: bench_lines(results[(name, entry, False)][0]) for name in names}
                moved = [name for name in names if [line for line in lines[name] if not line.startswith("DUMP ")] != plain[name]]
                lines = {name: [line for line in lines[name] if line.startswith("DUMP ")] for name in names}
                if moved or not lines[reference]:
                    failures += 1
                    reason = f"log moved by the dump on {', '.join(moved)}" if moved else "no DUMP lines"
                    print(f"{label}: FAILED, {reason}")
                    continue
            differences = []
            for name in names[1:]:
                found = first_difference(lines[reference], lines[name])
                if found:
                    number, left, right = found
                    differences.append(f"{name} differs at line {number}: {shorten(right)!r} against {reference} {shorten(left)!r}")
            if differences:
                failures += 1
                print(f"{label}: " + "; ".join(differences))
            else:
                print(f"{label}: equal on {', '.join(names)}, {len(lines[reference])} lines")

    compared = len(entries) + sum(1 for entry in entries if entry_tests(entry) & DUMP_TESTS)
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"bench_netlists: {verdict}, {compared - failures} of {compared} runs equal, {time.time() - start:.0f} s")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
