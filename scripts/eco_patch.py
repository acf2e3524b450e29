#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch of a routed database from two netlists
# ============================================================================

"""Compute a functional ECO patch for a routed database.

The new netlist is the synthesis of the changed RTL. Every register,
clock-gate and macro input and every output port is an end point. An end
point is changed where the equivalence checker cannot prove it equal between
the database and the new netlist. Its cone is copied from the new netlist
into the database, stopping at every net whose simulated value the database
also carries, and at registers, macros and ports, which keep their names.
The database's old driver of each changed end point is then swept back as
far as nothing else reads it, and the patched netlist is proved equal to the
new one.

Output is a Tcl script of database edits and a record of what changed.
"""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

sys.setrecursionlimit(100000)

BOUNDARY_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_name(name):
    """Register names as synthesis gives them, without the mapping suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self):
        self.insts = {}                      # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.directions = {}                 # master -> {pin: direction}
        self.locations = {}
        self.status = {}
        self.block_masters = set()
        self.port_net = {}

    def finish(self, directions, block_masters):
        self.directions = directions
        self.block_masters = block_masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            raise SystemExit(f"eco_patch: no direction for pin {pin} of {master}")

    def boundary(self, name):
        master = self.insts[name][0]
        return master in self.block_masters or bool(BOUNDARY_CELL.match(master))


def expand_bits(declaration):
    match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.*)$", declaration, re.S)
    kind, high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = plain(name)
        if high is None:
            bits.append(name)
        else:
            step = -1 if int(high) >= int(low) else 1
            for index in range(int(high), int(low) + step, step):
                bits.append(f"{name}[{index}]")
    return kind, bits


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.index("module")
    header_end = text.index(";", start)
    body = text[header_end + 1:text.rindex("endmodule")]
    netlist = Netlist()
    netlist.module = plain(re.match(r"module\s+(\\\S+|\w+)", text[start:]).group(1))
    aliases = {}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        if re.match(r"(input|output|inout)\b", statement):
            kind, bits = expand_bits(statement)
            (netlist.inputs if kind == "input" else netlist.outputs).update(bits)
            continue
        if re.match(r"wire\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: unread statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        netlist.insts[plain(name)] = (master, pins)
    if aliases:
        raise SystemExit(f"eco_patch: {len(aliases)} assign statements in {path} are not handled")
    return netlist


def split_statements(body):
    """Split on semicolons outside escaped names."""
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    statements.append("".join(current))
    return statements


def read_dump(path):
    """Database dump: masters' pin directions, instances, pins and ports."""
    netlist = Netlist()
    directions = collections.defaultdict(dict)
    block_masters = set()
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "master":
            if words[2] == "BLOCK":
                block_masters.add(words[1])
        elif words[0] == "mterm":
            directions[words[1]][words[2]] = words[3]
        elif words[0] == "inst":
            current = words[1]
            netlist.insts[current] = (words[2], {})
            netlist.locations[current] = (int(words[3]), int(words[4]))
            netlist.status[current] = words[5]
        elif words[0] == "pin":
            netlist.insts[current][1][words[1]] = words[2]
        elif words[0] == "port":
            (netlist.inputs if words[3] == "INPUT" else netlist.outputs).add(words[1])
            netlist.port_net[words[1]] = words[2]
        else:
            raise SystemExit(f"eco_patch: unread dump line: {line.strip()}")
    return netlist, dict(directions), block_masters


# ============================================================================
# End points
# ============================================================================

EXCLUDED_PORTS = {"scan_out"}


def end_points(netlist):
    """Register, clock-gate and macro inputs and output ports, by name."""
    points = {}
    for name, (master, pins) in netlist.insts.items():
        if not netlist.boundary(name):
            continue
        for pin, net in pins.items():
            if pin in CLOCK_PINS or netlist.direction(master, pin) == "OUTPUT":
                continue
            if pin in ("SE", "SI") and master.startswith("SDF"):
                continue
            points[(register_name(name.replace("\\", "")), pin)] = net
    for port in netlist.outputs - EXCLUDED_PORTS:
        points[("port", port)] = netlist.port_net.get(port, port)
    return points


# ============================================================================
# Functions and simulation
# ============================================================================

def read_functions(paths):
    """Output functions of the kit's combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            end = len(text) if end < 0 else end
            body = text[match.end():end]
            if re.search(r"\bff\s*\(|\blatch\s*\(|\bstatetable\s*\(|clock_gating_integrated_cell", body):
                continue
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?(?<![\w])function\s*:\s*"([^"]*)"', body, re.S):
                functions.setdefault(name, {})[pin] = python_expression(function)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, function, "eval")


class Simulator:
    """Random patterns on every source; equal values flag candidate equal nets."""

    def __init__(self, functions, width, seed):
        import random
        self.functions = functions
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(self.mask.bit_length())
        return self.sources[key]

    def of_netlist(self, netlist):
        memo = {}
        mask = self.mask

        def value(net):
            if net in memo:
                return memo[net]
            if net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = mask
            elif net in netlist.inputs:
                result = self.source(("port", net))
            elif net not in netlist.driver:
                result = self.source(("undriven", net))
            else:
                name, pin = netlist.driver[net]
                master, pins = netlist.insts[name]
                if netlist.boundary(name):
                    result = self.source(("register", register_name(name.replace("\\", "")), pin))
                elif TIE_CELL.match(master):
                    result = mask if master.startswith("TIEHI") else 0
                else:
                    try:
                        function = self.functions[master][pin]
                    except KeyError:
                        raise SystemExit(f"eco_patch: no function for {master} pin {pin}")
                    inputs = {p: value(n) for p, n in pins.items()
                              if netlist.direction(master, p) != "OUTPUT"}
                    result = eval(function, {}, {"v": inputs}) & mask
            memo[net] = result
            return result

        return value


# ============================================================================
# Equivalence of end points
# ============================================================================

def write_netlist(netlist, module, path):
    """The netlist as structural Verilog, for the equivalence checker. Ports
    keep their buses, and names lose the escapes of the database."""

    def name_of(text):
        return "\\" + text.replace("\\", "") + " "

    buses = collections.defaultdict(list)
    for port in netlist.inputs | netlist.outputs:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[port] = []
    expression = {}
    assigns = []
    for port in sorted(netlist.inputs) + sorted(netlist.outputs):
        net = netlist.port_net.get(port, port)
        if net in expression:
            assigns.append(f"  assign {port} = {expression[net]};")
        else:
            expression[net] = port

    def connect(net):
        return expression.get(net) or name_of(net)

    wires = set()
    cells = []
    unconnected = 0
    for name, (master, pins) in sorted(netlist.insts.items()):
        if not pins:
            continue
        groups = collections.defaultdict(dict)
        for pin in netlist.directions[master]:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                groups[match.group(1)][int(match.group(2))] = pin
        connections = []
        for pin, net in sorted(pins.items()):
            wires.add(net)
            if not re.match(r"^(.*)\[(\d+)\]$", pin):
                connections.append(f".{pin}({connect(net)})")
        for bus, bits in sorted(groups.items()):
            if not any(bit in pins for bit in bits.values()):
                continue
            items = []
            for index in sorted(bits, reverse=True):
                net = pins.get(bits[index])
                if net is None:
                    unconnected += 1
                    net = f"eco_unconnected_{unconnected}"
                    wires.add(net)
                items.append(connect(net))
            connections.append(f".{bus}({{{', '.join(items)}}})")
        cells.append(f"  {master} {name_of(name)} ({', '.join(connections)});")

    with open(path, "w") as out:
        out.write(f"module {module} ({', '.join(sorted(buses))});\n")
        for bus, indices in sorted(buses.items()):
            bits = [f"{bus}[{index}]" for index in indices] or [bus]
            kind = "input" if bits[0] in netlist.inputs else "output"
            width = f" [{max(indices)}:{min(indices)}]" if indices else ""
            out.write(f"  {kind}{width} {bus};\n")
        for wire in sorted(wires - set(expression)):
            out.write(f"  wire {name_of(wire)};\n")
        out.write("\n".join(cells + assigns) + "\nendmodule\n")


class Checker:
    """The equivalence checker, run by the command that --equiv gives."""

    def __init__(self, command, golden, module, folder):
        self.command = shlex.split(command)
        self.golden = golden
        self.module = module
        self.folder = folder
        self.runs = 0

    def compare(self, netlist, name):
        """Proves the netlist equal to the golden one, or gives the end
        points that it cannot prove, as (kind, name, pin) triples."""
        self.runs += 1
        candidate = os.path.join(self.folder, f"{name}.v")
        write_netlist(netlist, self.module, candidate)
        points_file = os.path.join(self.folder, f"{name}_points.txt")
        result = subprocess.run(self.command + [
            "--golden", self.golden, "--candidate", candidate, "--top", self.module,
            "--dir", os.path.join(self.folder, f"{name}_equiv"), "--points", points_file])
        if result.returncode not in (0, 1):
            raise SystemExit(f"eco_patch: the equivalence checker gave no answer for {candidate}")
        lines = [line.split() for line in open(points_file) if line.strip()]
        if not lines or lines[0][0] != "compared":
            raise SystemExit(f"eco_patch: {points_file} does not start with the count compared")
        points = [tuple(words[1:]) for words in lines[1:]]
        if (result.returncode == 0) != (not points):
            raise SystemExit(f"eco_patch: the verdict and {points_file} disagree")
        return points, int(lines[0][1])


def resolve(points, targets):
    """End points of the netlists named by the checker's points."""
    by_register = collections.defaultdict(set)
    for point in targets:
        by_register[point[0]].add(point)
    found = set()
    for kind, name, *pin in points:
        if kind == "port":
            point = {("port", name)}
        elif kind == "pin":
            point = {(register_name(name.replace("\\", "")), pin[0])}
        elif kind == "register":
            point = by_register.get(register_name(name.replace("\\", "")), set())
        else:
            raise SystemExit(f"eco_patch: unknown kind of point {kind} {name}")
        if not point or not point <= set(targets):
            raise SystemExit(f"eco_patch: the checker's point {kind} {name} {' '.join(pin)} is no end point")
        found |= point
    return found


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--dump", required=True, help="dump of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--equiv", required=True, help="command of the equivalence checker's hook")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--tcl", required=True, help="database edits, written")
    parser.add_argument("--record", required=True, help="record of the patch, written")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns of the simulation")
    args = parser.parse_args()

    database, directions, block_masters = read_dump(args.dump)
    new = read_verilog(args.new)
    for netlist in (database, new):
        netlist.finish(directions, block_masters)
    port_net = database.port_net

    # End points whose cone changed, as the equivalence checker names them
    checker = Checker(args.equiv, args.new, new.module, args.work)
    new_points = end_points(new)
    if set(end_points(database)) != set(new_points):
        only_database = sorted(set(end_points(database)) - set(new_points))[:10]
        only_new = sorted(set(new_points) - set(end_points(database)))[:10]
        raise SystemExit(f"eco_patch: end points differ, {only_database} against {only_new}")
    points, compared = checker.compare(database, "base")
    changed_points = resolve(points, new_points)
    if any(point[0] == "port" for point in changed_points):
        raise SystemExit(f"eco_patch: output ports changed, which a patch does not take: {sorted(changed_points)[:5]}")

    # Registers and cells of the database by their synthesized names. The
    # database escapes brackets in names that synthesis wrote as escaped
    # identifiers.
    database_register = {}
    for name in database.insts:
        if database.boundary(name):
            database_register[register_name(name.replace("\\", ""))] = name

    # Simulated values of both netlists from the same sources. A net of the
    # new netlist may take a database net of the same value, unless its
    # value looked constant, or depends on a net that did: such nets can
    # hide logic that random patterns never reach, as the new rule's wide
    # compare does.
    functions = read_functions(args.liberty)
    simulator = Simulator(functions, args.patterns, 1)
    new_value = simulator.of_netlist(new)
    database_value = simulator.of_netlist(database)
    constant = (0, simulator.mask)
    by_value = {}
    for net in sorted(database.driver):
        name = database.driver[net][0]
        if database.boundary(name) or net in ("1'b0", "1'b1"):
            continue
        value = database_value(net)
        if value not in constant:
            by_value.setdefault(value, net)

    taint = {}

    def tainted(net):
        if net in taint:
            return taint[net]
        taint[net] = False
        if net in new.inputs or net not in new.driver or net.startswith("1'"):
            return False
        name, pin = new.driver[net]
        master, pins = new.insts[name]
        if new.boundary(name) or TIE_CELL.match(master):
            return False
        result = new_value(net) in constant or any(
            tainted(n) for p, n in pins.items() if new.direction(master, p) != "OUTPUT")
        taint[net] = result
        return result

    def build_patch(copy_whole):
        new_cells = {}
        copied = {}
        mapped = {}
        counter = collections.Counter()
        ties = {}

        def fresh(kind):
            counter[kind] += 1
            return f"{args.prefix}{kind}_{counter[kind]}"

        def map_net(net, whole):
            key = (net, whole)
            if key in mapped:
                return mapped[key]
            if net.startswith("1'"):
                level = net[-1]
                if level not in ties:
                    cell = fresh("tie")
                    ties[level] = fresh("net")
                    master = "TIEHIx1_ASAP7_75t_R" if level == "1" else "TIELOx1_ASAP7_75t_R"
                    new_cells[cell] = (master, {"H" if level == "1" else "L": ties[level]})
                mapped[key] = ties[level]
                return ties[level]
            if net in new.inputs:
                mapped[key] = port_net[net]
                return mapped[key]
            name, pin = new.driver[net]
            master, pins = new.insts[name]
            if new.boundary(name):
                found = database_register.get(register_name(name))
                if found is None:
                    raise SystemExit(f"eco_patch: register {name} of the new netlist is not in the database")
                mapped[key] = database.insts[found][1][pin]
                return mapped[key]
            if TIE_CELL.match(master):
                return map_net("1'b1" if master.startswith("TIEHI") else "1'b0", whole)
            if not whole and not tainted(net) and new_value(net) in by_value:
                mapped[key] = by_value[new_value(net)]
                return mapped[key]
            if (name, whole) not in copied:
                copied[(name, whole)] = fresh("cell")
                new_cells[copied[(name, whole)]] = (master, {})
            cell = copied[(name, whole)]
            target = fresh("net")
            mapped[key] = target
            new_cells[cell][1][pin] = target
            for input_pin, input_net in sorted(pins.items()):
                if new.direction(master, input_pin) != "OUTPUT":
                    new_cells[cell][1][input_pin] = map_net(input_net, whole)
            return target

        reconnect = []
        for point in sorted(changed_points):
            target = map_net(new_points[point], point in copy_whole)
            name = database_register[point[0]]
            old = database.insts[name][1].get(point[1])
            reconnect.append((name, point[1], old, target))
        return new_cells, reconnect

    def apply_patch(new_cells, reconnect):
        """The database netlist with the patch, and the cells swept from it."""
        patched = Netlist()
        patched.insts = {name: (master, dict(pins)) for name, (master, pins) in database.insts.items()}
        patched.inputs = set(database.inputs)
        patched.outputs = set(database.outputs)
        patched.port_net = dict(port_net)
        for cell, (master, pins) in new_cells.items():
            patched.insts[cell] = (master, dict(pins))
        for name, pin, old, target in reconnect:
            patched.insts[name][1][pin] = target
        patched.finish(directions, block_masters)
        kept_nets = set(port_net.values())
        removed = []
        pending = [old for _, _, old, _ in reconnect if old is not None]
        while pending:
            net = pending.pop()
            if patched.loads.get(net) or net in kept_nets or net not in patched.driver:
                continue
            name = patched.driver[net][0]
            if patched.boundary(name) or name not in database.insts:
                continue
            master, pins = patched.insts[name]
            outputs = [n for p, n in pins.items() if patched.direction(master, p) == "OUTPUT"]
            if any(patched.loads.get(n) or n in kept_nets for n in outputs):
                continue
            removed.append(name)
            del patched.insts[name]
            for pin, input_net in pins.items():
                if patched.direction(master, pin) != "OUTPUT":
                    patched.loads[input_net] = [load for load in patched.loads[input_net] if load[0] != name]
                    pending.append(input_net)
            for output in outputs:
                patched.driver.pop(output, None)
        patched.finish(directions, block_masters)
        return patched, removed

    # Patch, then a proof of the patched database against the new netlist.
    # End points still unproven are copied whole, down to their registers.
    copy_whole = set()
    for attempt in range(2):
        new_cells, reconnect = build_patch(copy_whole)
        patched, removed = apply_patch(new_cells, reconnect)
        points, proved_points = checker.compare(patched, f"patched_{attempt}")
        unproven = resolve(points, new_points)
        if not unproven:
            break
        copy_whole |= unproven
    if unproven:
        raise SystemExit(f"eco_patch: {len(unproven)} end points of the patched database are not proved equal: "
                         f"{sorted(unproven)[:5]}")

    # Places of the new cells: the middle of the cells they connect to
    location = dict(database.locations)
    members = collections.defaultdict(list)
    for name, (master, pins) in patched.insts.items():
        for pin, net in pins.items():
            members[net].append(name)
    for _ in range(20):
        for cell, (master, pins) in sorted(new_cells.items()):
            points = [location[other] for net in pins.values() for other in members[net]
                      if other != cell and other in location]
            if points:
                location[cell] = (sum(p[0] for p in points) // len(points),
                                  sum(p[1] for p in points) // len(points))
    unplaced = [cell for cell in new_cells if cell not in location]
    if unplaced:
        raise SystemExit(f"eco_patch: no place found for {unplaced[:5]}")

    # Database edits
    dead_nets = sorted({n for name in removed for p, n in database.insts[name][1].items()}
                       - set(n for _, pins in patched.insts.values() for n in pins.values()))
    touched = sorted({old for _, _, old, _ in reconnect if old} | {t for _, _, _, t in reconnect}
                     | {n for _, pins in new_cells.values() for n in pins.values()})
    touched = [net for net in touched if net not in dead_nets]
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        out.write("proc patch_net {name} {\n    set net [$::block findNet $name]\n"
                  "    if {$net eq \"NULL\"} {\n        set net [odb::dbNet_create $::block $name]\n    }\n"
                  "    return $net\n}\n")
        out.write("proc patch_connect {inst pin net} {\n    set iterm [$inst findITerm $pin]\n"
                  "    if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on [$inst getName]\" }\n"
                  "    $iterm disconnect\n    $iterm connect [patch_net $net]\n}\n")
        for cell, (master, pins) in sorted(new_cells.items()):
            x, y = location[cell]
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{cell}}}]\n")
            out.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
            for pin, net in sorted(pins.items()):
                out.write(f"patch_connect $inst {pin} {{{net}}}\n")
        for name, pin, old, target in reconnect:
            out.write(f"patch_connect [$block findInst {{{name}}}] {pin} {{{target}}}\n")
        for name in removed:
            out.write(f"odb::dbInst_destroy [$block findInst {{{name}}}]\n")
        for net in dead_nets:
            out.write(f"set net [$block findNet {{{net}}}]\n"
                      "if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n"
                      "    odb::dbNet_destroy $net\n}\n")
        out.write("set patch_nets [list " + " ".join("{" + n + "}" for n in touched) + "]\n")
        out.write("set patch_cells [list " + " ".join("{" + c + "}" for c in sorted(new_cells)) + "]\n")
        out.write("set patch_removed [list " + " ".join("{" + c + "}" for c in removed) + "]\n")

    with open(args.record, "w") as out:
        out.write(f"compare points                      {compared}\n")
        out.write(f"end points changed                  {len(changed_points)}\n")
        out.write(f"end points copied down to registers {len(copy_whole)}\n")
        out.write(f"cells copied                        {len(new_cells)}\n")
        out.write(f"cells swept                         {len(removed)}\n")
        out.write(f"compare points proved after patch   {proved_points}\n")
        out.write(f"runs of the equivalence checker     {checker.runs}\n\n")
        for point in sorted(changed_points):
            out.write(f"changed  {point[0]} {point[1]}\n")
        for cell, (master, pins) in sorted(new_cells.items()):
            out.write(f"added    {cell} {master}\n")
        for name in removed:
            out.write(f"removed  {name} {database.insts[name][0]}\n")
    print(f"eco_patch: {len(changed_points)} end points changed, {len(new_cells)} cells copied, "
          f"{len(removed)} swept, {proved_points} compare points proved")


if __name__ == "__main__":
    main()
