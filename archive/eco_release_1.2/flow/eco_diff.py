#!/usr/bin/env python3
"""Logic of a patched netlist that the routed database lacks, for the functional ECO."""
import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
BUFFER_RE = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
TIE_RE = re.compile(r"^sg13g2_tie(lo|hi)$")
SCAN_PORTS = re.compile(r"^scan_(out|in|en)(\[|$)")
INVERTER = "sg13g2_inv_1"


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def register_base(name):
    return name.split("$", 1)[0]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) > 3 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_def_locations(path, sizes):
    """Centre of every placed instance and origin of every placed pin, in um"""
    locations = {}
    units = 1000.0
    section = name = master = None
    finished = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and section and words[1:2] == [section]:
                finished.add(section)
                section = None
                if len(finished) == 2:
                    break
            elif section:
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    master = words[2] if section == "COMPONENTS" else None
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words and name is not None:
                        index = words.index(keyword)
                        x = float(words[index + 2]) / units
                        y = float(words[index + 3]) / units
                        width, height = sizes.get(master, (0.0, 0.0))
                        locations[name] = (x + width / 2, y + height / 2)
    if len(finished) != 2:
        sys.exit(f"eco_diff: {path} lacks its components or pins")
    return locations


def read_liberty_functions(paths):
    """Each combinational output as a Python expression over its input pins."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin and not re.search(r"\bI?QN?\b|int_", match.group(1)):
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    """A flat gate-level netlist. Leaves are ports and the outputs of registers, SRAMs and
    kept wrappers, whose cells carry the wrapper's name."""

    def __init__(self, path, directions, functions):
        self.functions = functions
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
        for statement in text.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in ("wire", "endmodule"):
                continue
            if words[0] in ("input", "output"):
                self.add_ports(PORT_RE.match(statement))
            elif words[0] == "assign":
                sys.exit(f"eco_diff: {path} has assignments, which this reader does not take")
            else:
                self.add_cell(statement, directions)

    def add_ports(self, match):
        direction, _, high, low, names = match.groups()
        for name in (net_name(word) for word in names.split(",")):
            bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def add_cell(self, statement, directions):
        match = CELL_RE.match(statement)
        if not match:
            sys.exit(f"eco_diff: cannot read {statement.strip()[:80]}")
        master, name, body = match.groups()
        name = net_name(name)
        pin_directions = directions.get(master)
        if pin_directions is None:
            sys.exit(f"eco_diff: no LEF view of {master}")
        inputs = {}
        outputs = {}
        for pin, connection in PIN_RE.findall(body):
            if connection.startswith("{"):
                members = [net_name(word) for word in connection.strip("{} ").split(",")]
                bits = {f"{pin}[{len(members) - 1 - index}]": member for index, member in enumerate(members)}
            else:
                bits = {pin: net_name(connection)} if connection else {}
            for bit, net in bits.items():
                if pin_directions.get(bit, pin_directions.get(pin)) == "OUTPUT":
                    outputs[bit] = net
                    self.driver[net] = (name, bit)
                else:
                    inputs[bit] = net
        self.cells[name] = (master, inputs, outputs)

    def loads(self):
        if not hasattr(self, "load_cells"):
            self.load_cells = {}
            for name, (_, inputs, _) in self.cells.items():
                for net in inputs.values():
                    self.load_cells.setdefault(net, []).append(name)
        return self.load_cells

    def is_leaf(self, name):
        master = self.cells[name][0]
        return master not in self.functions or ("." in name and not TIE_RE.match(master))

    def leaf_key(self, name):
        return register_base(name) if "$" in name else name

    def canonical(self, net):
        """The net behind any buffers, where the function starts."""
        while net in self.driver:
            name, _ = self.driver[net]
            master, inputs, _ = self.cells[name]
            if self.is_leaf(name) or not BUFFER_RE.match(master):
                break
            net = inputs["A"]
        return net

    def leaf_of(self, net):
        """The name that a leaf net has in both netlists, or None for a net of the logic."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_leaf(name):
            return ("leaf", self.leaf_key(name), pin)
        return None


class Simulation:
    """Bit-parallel values of every net for random values at the leaves. Each leaf gets the
    same values in both netlists, drawn from its name, in blocks of uniform and of biased
    bits so that wide conditions are met now and then."""

    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def leaf_value(self, key):
        draw = random.Random(repr(key))
        block = self.width // 4
        words = [draw.getrandbits(block) for _ in range(7)]
        value = words[0]
        value |= (words[1] & words[2] & words[3]) << block
        value |= (words[4] | words[5] | words[6]) << (2 * block)
        value |= (words[1] & words[2] & words[3] & words[4] & words[5] & words[6]) << (3 * block)
        return value

    def run(self, netlist):
        values = {}
        for net in list(netlist.driver) + list(netlist.inputs):
            self.value(netlist, net, values)
        return values

    def value(self, netlist, net, values):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = netlist.leaf_of(net)
            if leaf is not None:
                values[net] = self.leaf_value(leaf)
            else:
                name, pin = netlist.driver[net]
                master, inputs, _ = netlist.cells[name]
                waiting = [input_net for input_net in inputs.values() if input_net not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                operands = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
                operands["MASK"] = self.mask
                values[net] = eval(self.functions[master][pin], {}, operands) & self.mask
            stack.pop()
        return values[net]


class Proof:
    """Combinational equivalence of pairs of nets, one of each netlist, with every leaf a
    free input that both netlists share. The cones go to ABC as one netlist with an XOR
    output per pair (XNOR where the old net is to be the complement of the new one),
    which SAT sweeping reduces. A pair is proved only where its output
    becomes constant 0, so a difference and a node that runs out of conflicts are both
    left unproved."""

    def __init__(self, old, new, functions, abc, conflicts, folder):
        self.sides = (old, new)
        self.functions = functions
        self.abc = abc
        self.conflicts = conflicts
        self.folder = folder
        self.tables = {}
        self.runs = 0
        self.seconds = 0.0

    def table(self, master, pin):
        """The cell output's input pins and the rows of its truth table that give 1."""
        if (master, pin) not in self.tables:
            code = self.functions[master][pin]
            pins = [name for name in code.co_names if name != "MASK"]
            rows = 1 << len(pins)
            operands = {"MASK": (1 << rows) - 1}
            for index, name in enumerate(pins):
                operands[name] = sum(1 << row for row in range(rows) if row >> index & 1)
            ones = eval(code, {}, operands) & operands["MASK"]
            lines = ["".join(str(row >> index & 1) for index in range(len(pins))) + " 1"
                     for row in range(rows) if ones >> row & 1]
            if not pins and lines:
                lines = ["1"]
            self.tables[(master, pin)] = (pins, lines)
        return self.tables[(master, pin)]

    def write(self, path, pairs, inverted):
        names = {}
        inputs = []
        gates = []

        def node(side, net):
            netlist = self.sides[side]
            leaf = netlist.leaf_of(net)
            key = leaf if leaf is not None else (side, net)
            if key not in names:
                names[key] = f"{'i' if leaf is not None else 'on'[side]}{len(names)}"
                if leaf is not None:
                    inputs.append(names[key])
                else:
                    todo.append(net)
            return names[key]

        outputs = []
        for index, (old_net, new_net) in enumerate(pairs):
            ends = []
            for side, net in enumerate((old_net, new_net)):
                todo = []
                ends.append(node(side, net))
                netlist = self.sides[side]
                while todo:
                    net = todo.pop()
                    name, pin = netlist.driver[net]
                    master, cell_inputs, _ = netlist.cells[name]
                    if pin not in self.functions.get(master, {}):
                        sys.exit(f"eco_diff: no function for {master}/{pin} of {name}")
                    pins, lines = self.table(master, pin)
                    missing = [input_pin for input_pin in pins if input_pin not in cell_inputs]
                    if missing:
                        sys.exit(f"eco_diff: {name} leaves {missing} of {master} open")
                    operands = [node(side, cell_inputs[input_pin]) for input_pin in pins]
                    gates.append(f".names {' '.join(operands)} {names[(side, net)]}\n" + "".join(line + "\n" for line in lines))
            outputs.append(f"m{index}")
            rows = "11 1\n00 1\n" if inverted[index] else "10 1\n01 1\n"
            gates.append(f".names {ends[0]} {ends[1]} m{index}\n{rows}")

        with open(path, "w") as blif:
            blif.write(".model miter\n")
            for first in range(0, len(inputs), 16):
                blif.write(f".inputs {' '.join(inputs[first:first + 16])}\n")
            for first in range(0, len(outputs), 16):
                blif.write(f".outputs {' '.join(outputs[first:first + 16])}\n")
            blif.writelines(gates)
            blif.write(".end\n")

    def prove(self, pairs, label, inverted=None):
        """One flag a pair, set where the two nets are proved equal, or complements where
        the pair is marked inverted."""
        if not pairs:
            return []
        started = time.time()
        self.runs += 1
        blif = os.path.join(self.folder, f"miter{self.runs}.blif")
        aiger = os.path.join(self.folder, f"miter{self.runs}.aig")
        self.write(blif, pairs, inverted or [False] * len(pairs))
        script = f"read_blif {blif}; strash; &get -n; &fraig -x -C {self.conflicts}; &put; write_aiger {aiger}"
        try:
            run = subprocess.run([self.abc, "-c", script], capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"eco_diff: cannot run {self.abc} for the proof of {label}: {error}")
        log = run.stdout + run.stderr
        if run.returncode != 0 or re.search(r"^\s*(Error|\*\* )", log, re.M) or not os.path.exists(aiger):
            sys.exit(f"eco_diff: ABC failed on the proof of {label} (exit {run.returncode}):\n{log[-2000:]}")
        with open(aiger, "rb") as result:
            header = result.readline().split()
            if len(header) < 6 or header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(pairs):
                sys.exit(f"eco_diff: unexpected result of the proof of {label}: {header}")
            literals = [result.readline().strip() for _ in pairs]
        if not all(literal.isdigit() for literal in literals):
            sys.exit(f"eco_diff: cannot read the outputs of the proof of {label}")
        os.remove(blif)
        os.remove(aiger)
        self.seconds += time.time() - started
        return [literal == b"0" for literal in literals]


def estimate_place(netlist, register, old_location, limit=4000):
    """Where a new register will stand: the centre of the placed leaves that its output
    reaches through logic, else of those that its input cone starts from"""
    loads = netlist.loads()
    for direction in ("out", "in"):
        points = []
        visited = set()
        if direction == "out":
            stack = list(netlist.cells[register][2].values())
        else:
            stack = list(netlist.cells[register][1].values())
        while stack and len(visited) < limit:
            net = stack.pop()
            if direction == "in":
                net = netlist.canonical(net)
            if net in visited:
                continue
            visited.add(net)
            if direction == "out":
                if net in netlist.outputs:
                    points.append(old_location(net))
                for name in loads.get(net, ()):
                    if netlist.is_leaf(name):
                        points.append(old_location(name))
                    else:
                        stack.extend(netlist.cells[name][2].values())
            elif net in netlist.inputs:
                points.append(old_location(net))
            elif net in netlist.driver:
                name = netlist.driver[net][0]
                if netlist.is_leaf(name):
                    points.append(old_location(name))
                else:
                    stack.extend(netlist.cells[name][1].values())
        points = [point for point in points if point is not None]
        if points:
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return None


def endpoints(netlist):
    """Register, SRAM and wrapper input pins and output ports, with their nets"""
    found = {}
    for name, (master, inputs, _) in netlist.cells.items():
        if netlist.is_leaf(name):
            for pin, net in inputs.items():
                found[(netlist.leaf_key(name), pin)] = net
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            found[("port", port)] = port
    return found


def tcl(word):
    return "{" + str(word) + "}"


def tcl_list(words):
    return "{" + " ".join(tcl(word) for word in words) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="views of the cells and SRAMs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell library, for the functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns at the leaves")
    parser.add_argument("--abc", default="yosys-abc", help="ABC program for the proofs")
    parser.add_argument("--conflicts", type=int, default=10000, help="SAT conflicts a node before it is left unproved")
    parser.add_argument("--leaves-only", action="store_true", help="copy every cone back to its leaves")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the routed database")
    parser.add_argument("--candidates", type=int, default=4,
                        help="cut point candidates a cone net gets in its first round, doubled in each later one")
    parser.add_argument("--complements", action="store_true",
                        help="also cut at database nets of complemented values, through a new inverter")
    parser.add_argument("--reach", type=float, default=1000.0,
                        help="distance (um) beyond which a kept cut point is listed as far")
    parser.add_argument("--report", required=True)
    parser.add_argument("--data", required=True, help="Tcl data for the patch stage")
    arguments = parser.parse_args()
    started = time.time()

    directions = read_lef_directions(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    locations = read_def_locations(arguments.def_file, read_lef_sizes(arguments.lef))
    old = Netlist(arguments.old, directions, functions)
    new = Netlist(arguments.new, directions, functions)
    unplaced = sorted(name for name in list(old.cells) + list(old.inputs | old.outputs) if name not in locations)
    if unplaced:
        sys.exit(f"eco_diff: {len(unplaced)} cells and ports of {arguments.old} have no place in {arguments.def_file}, "
                 f"such as {unplaced[:5]}")
    simulation = Simulation(functions, arguments.patterns)
    old_values = simulation.run(old)
    new_values = simulation.run(new)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    old_registers = {register_base(name): name for name in old.cells if "$" in name}
    new_registers = {register_base(name): name for name in new.cells if "$" in name}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    new_leaves = {name for name in new.cells if new.is_leaf(name) and "$" not in name}
    missing = sorted(name for name in new_leaves if name not in old.cells)
    if missing:
        sys.exit(f"eco_diff: SRAMs or kept wrappers that the database lacks: {missing}")
    unmatched = sorted(key for key in new_ends if key not in old_ends and key[0] not in added)
    if unmatched:
        sys.exit(f"eco_diff: endpoints with no counterpart in the database: {unmatched[:10]}")

    work = tempfile.TemporaryDirectory(prefix="eco_diff_", dir=os.path.dirname(os.path.abspath(arguments.data)))
    proof = Proof(old, new, functions, arguments.abc, arguments.conflicts, work.name)

    # changed endpoints
    # An endpoint that the patterns pass is proved as well, because the patterns miss a
    # change that shows only on one sync word, count or address.
    compared = sorted(key for key in new_ends if key[0] not in added)
    seen = {key for key in compared if new_values[new_ends[key]] != old_values[old_ends[key]]}
    agreed = [key for key in compared if key not in seen]
    flags = proof.prove([(old_ends[key], new_ends[key]) for key in agreed], "the endpoints")
    proved_ends = {key for key, flag in zip(agreed, flags) if flag}
    changed = sorted(key for key in compared if key not in proved_ends)
    source = {key: "patterns" if key in seen else "proof" for key in changed}
    reclocked = [key for key in changed if key[1] == "CLK"]
    if reclocked:
        sys.exit(f"eco_diff: registers that change clock are not handled: {reclocked}")

    # Nets of the database that a cone may take as they are: internal nets whose values
    # match and which are neither constant nor nearly so, because a rare function matches
    # many others on random patterns. Each one is then proved.
    existing = {}
    if not arguments.leaves_only:
        floor = arguments.patterns // 64
        for net, value in old_values.items():
            if net not in old.driver or old.canonical(net) != net:
                continue
            name = old.driver[net][0]
            ones = bin(value).count("1")
            if not old.is_leaf(name) and floor <= ones <= arguments.patterns - floor:
                existing.setdefault(value, []).append(net)

    # A candidate is a database net and whether it is the complement of the cone net.
    mask = (1 << arguments.patterns) - 1

    def candidates_of(net):
        found = [(candidate, False) for candidate in existing.get(new_values[net], ())]
        if arguments.complements:
            found += [(candidate, True) for candidate in existing.get(new_values[net] ^ mask, ())]
        return found

    leaves = {}
    pending = {}
    inverters = {}
    cells = set()
    refused = set()

    def take(net):
        """The cone behind a net of the new netlist, down to leaves and existing nets"""
        stack = [new.canonical(net)]
        while stack:
            net = stack.pop()
            # a net cut at a complement in an earlier round keeps its inverter
            if net in leaves or net in pending or net in inverters:
                continue
            if net in new.inputs:
                leaves[net] = ("port", net)
                continue
            if net not in new.driver:
                sys.exit(f"eco_diff: {net} has no driver in the new netlist")
            name, pin = new.driver[net]
            if new.is_leaf(name):
                leaves[net] = ("pin", new.leaf_key(name), pin)
            elif name in cells:
                continue
            elif net not in refused and candidates_of(net):
                pending[net] = candidates_of(net)
            else:
                cells.add(name)
                stack.extend(new.canonical(input_net) for input_net in new.cells[name][1].values())

    rewired = []
    for owner, pin in changed:
        if owner == "port":
            rewired.append(("port", pin, new.canonical(pin)))
        else:
            net = new.cells[new_registers.get(owner, owner)][1][pin]
            rewired.append(("register" if owner in new_registers else "cell", owner, pin, new.canonical(net)))
        take(rewired[-1][-1])
    added_cells = []
    added_inputs = []
    for base in added:
        master, inputs, outputs = new.cells[new_registers[base]]
        pins = {}
        clock = None
        for pin, net in inputs.items():
            if pin == "CLK":
                clock = new.driver.get(new.canonical(net))
                if clock is None or not new.is_leaf(clock[0]):
                    sys.exit(f"eco_diff: the clock of {base} comes from no kept cell")
                continue
            pins[pin] = new.canonical(net)
            added_inputs.append((new_registers[base], pin, net))
            take(net)
        pins.update(outputs)
        added_cells.append((new_registers[base], master, pins, clock))

    # where the endpoints stand in the database's placement
    def old_location(name):
        if "$" in name:
            name = old_registers.get(register_base(name))
        return locations.get(name)

    places = {}
    for entry in rewired:
        if entry[0] == "port":
            places.setdefault(entry[-1], []).append(locations.get(entry[1]))
        elif entry[0] == "register":
            places.setdefault(entry[-1], []).append(locations.get(old_registers[entry[1]]))
        else:
            places.setdefault(entry[-1], []).append(locations.get(entry[1]))
    estimates = {name: estimate_place(new, name, old_location) for name in {entry[0] for entry in added_inputs}}
    for name, _, net in added_inputs:
        places.setdefault(new.canonical(net), []).append(estimates[name])

    def spread():
        """Extremes of x+y and x-y over the endpoints that use each net of the copy"""
        extremes = {}
        for root, points in places.items():
            points = [point for point in points if point is not None]
            if not points:
                continue
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            here = (min(sums), max(sums), min(differences), max(differences))
            visited = set()
            stack = [new.canonical(root)]
            while stack:
                net = stack.pop()
                if net in visited:
                    continue
                visited.add(net)
                low_sum, high_sum, low_difference, high_difference = extremes.get(net, here)
                extremes[net] = (min(low_sum, here[0]), max(high_sum, here[1]),
                                 min(low_difference, here[2]), max(high_difference, here[3]))
                if net in leaves or net in pending or net in inverters or net not in new.driver:
                    continue
                name = new.driver[net][0]
                if name in cells:
                    stack.extend(new.canonical(input_net) for input_net in new.cells[name][1].values())
        return extremes

    def reach_of(candidate, extremes):
        """Manhattan distance from the driver of a database net to the farthest endpoint that uses the cone net"""
        return farthest(locations.get(old.driver[candidate][0]), extremes)

    def farthest(point, extremes):
        if point is None:
            return float("inf")
        if extremes is None:
            return 0.0
        low_sum, high_sum, low_difference, high_difference = extremes
        return max(point[0] + point[1] - low_sum, high_sum - point[0] - point[1],
                   point[0] - point[1] - low_difference, high_difference - point[0] + point[1])

    # cut points
    # Every database net with the cone net's pattern values is a candidate, tried
    # nearest first to the endpoints that use the cone net, a few a round. The nearest
    # proved one is kept. A cone net whose candidates all fail is copied, and its
    # inputs become new cone nets in the next round.
    attempts = Counter()
    rounds = []
    while pending:
        extremes = spread()
        pairs = []
        for net in sorted(pending):
            remaining = sorted(pending[net], key=lambda candidate: (reach_of(candidate[0], extremes.get(net)), candidate[1],
                                                                     candidate[0]))
            size = arguments.candidates << attempts[net]
            attempts[net] += 1
            pending[net] = remaining[size:]
            pairs.extend((candidate, net) for candidate in remaining[:size])
        flags = proof.prove([(candidate[0], net) for candidate, net in pairs], f"cut point round {len(rounds) + 1}",
                            [candidate[1] for candidate, _ in pairs])
        chosen = {}
        for (candidate, net), flag in zip(pairs, flags):
            if flag and net not in chosen:
                chosen[net] = candidate
        tried = sorted({net for _, net in pairs})
        dropped = [net for net in tried if net not in chosen and not pending[net]]
        # A complement takes an inverter of the patch, whose input stands for the
        # database net under a name of its own.
        for net, (candidate, complement) in chosen.items():
            if complement:
                inverters[net] = candidate
            else:
                leaves[net] = ("net", candidate)
            del pending[net]
        for net in dropped:
            refused.add(net)
            del pending[net]
        cells_before = len(cells)
        for net in dropped:
            take(net)
        rounds.append((len(pairs), len(tried), len(chosen), len(dropped), len(cells) - cells_before))

    # leaf nets near the sink
    # A register or port output that feeds a far endpoint reaches it through the
    # database's own repeaters. A copy of it behind them that lies nearer to every
    # endpoint using the leaf is taken instead, the nearest that is proved.
    moved = 0
    if not arguments.leaves_only:
        extremes = spread()
        pairs = []
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "port":
                own = farthest(locations.get(leaf[1]), extremes.get(net))
            elif leaf[0] == "pin" and leaf[1] not in added:
                own = farthest(locations.get(old_registers.get(leaf[1], leaf[1])), extremes.get(net))
            else:
                continue
            nearer = [(reach_of(candidate, extremes.get(net)), complement, candidate)
                      for candidate, complement in candidates_of(net)]
            pairs.extend(((candidate, complement), net) for gap, complement, candidate in sorted(nearer) if gap < own)
        flags = proof.prove([(candidate[0], net) for candidate, net in pairs], "the copies of leaf nets",
                            [candidate[1] for candidate, _ in pairs])
        chosen = {}
        for (candidate, net), flag in zip(pairs, flags):
            if flag and net not in chosen:
                chosen[net] = candidate
        for net, (candidate, complement) in chosen.items():
            if complement:
                inverters[net] = candidate
                del leaves[net]
            else:
                leaves[net] = ("net", candidate)
        moved = len(chosen)

    twice = sorted(set(leaves) & set(inverters))
    if twice:
        sys.exit(f"eco_diff: nets cut both as they are and at a complement: {twice[:5]}")

    extremes = spread()
    cuts = [(net, leaf[1]) for net, leaf in leaves.items() if leaf[0] == "net"]
    cuts += list(inverters.items())
    far_cuts = sorted((reach_of(candidate, extremes.get(net)), net, candidate) for net, candidate in cuts
                      if reach_of(candidate, extremes.get(net)) > arguments.reach)

    # start points of the copied paths into each endpoint, and whether any
    # copied cell lies on them: a register or proven net read through wires
    # and buffers alone is a connection, not a copied path
    def start_points(net):
        found = set()
        visited = set()
        through_logic = False
        stack = [new.canonical(net)]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in leaves:
                found.add(leaves[net])
                continue
            if net in inverters:
                found.add(("net", inverters[net]))
                continue
            name = new.driver[net][0]
            if name not in cells:
                sys.exit(f"eco_diff: {net} is neither copied nor taken as it is")
            through_logic = True
            stack.extend(new.canonical(input_net) for input_net in new.cells[name][1].values())
        return sorted(found), "logic" if through_logic else "wire"

    reach = [(entry[:2] if entry[0] == "port" else entry[:3], *start_points(entry[-1])) for entry in rewired]
    reach += [(("new", name, pin), *start_points(net)) for name, pin, net in added_inputs]

    with open(arguments.data, "w") as data:
        data.write("# Generated from the netlists of the database and of the patched RTL\n")
        data.write(f"set eco_removed_registers {tcl_list(old_registers[base] for base in removed)}\n")
        data.write("set eco_leaves {}\n")
        for net, leaf in sorted(leaves.items()):
            data.write(f"dict set eco_leaves {tcl(net)} {tcl_list(leaf)}\n")
        for candidate in sorted(set(inverters.values())):
            data.write(f"dict set eco_leaves {tcl('complement_' + candidate)} {tcl_list(('net', candidate))}\n")
        data.write("set eco_registers {}\n")
        for name, master, pins, clock in added_cells:
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            data.write(f"lappend eco_registers {{{tcl(name)} {master} {{{connections}}} {{{tcl(clock[0])} {clock[1]}}}}}\n")
        data.write("set eco_cells {}\n")
        for name in sorted(cells):
            master, inputs, outputs = new.cells[name]
            connections = [f"{pin} {tcl(new.canonical(net))}" for pin, net in sorted(inputs.items())]
            connections += [f"{pin} {tcl(net)}" for pin, net in sorted(outputs.items())]
            data.write(f"lappend eco_cells {{{tcl(name)} {master} {{{' '.join(connections)}}}}}\n")
        for net, candidate in sorted(inverters.items()):
            data.write(f"lappend eco_cells {{{tcl('complement_' + net)} {INVERTER} "
                       f"{{A {tcl('complement_' + candidate)} Y {tcl(net)}}}}}\n")
        data.write("set eco_endpoints {}\n")
        for entry in rewired:
            data.write(f"lappend eco_endpoints {tcl_list(entry)}\n")
        data.write("set eco_reach {}\n")
        for endpoint, starts, kind in reach:
            data.write(f"lappend eco_reach {{{tcl_list(endpoint)} {{{' '.join(tcl_list(start) for start in starts)}}} {kind}}}\n")

    changed_registers = sorted({owner for owner, _ in changed if owner in old_registers})
    by_proof = sorted({owner for owner, pin in changed if owner in old_registers and source[(owner, pin)] == "proof"}
                      - {owner for owner, pin in changed if source[(owner, pin)] == "patterns"})
    other = [key for key in changed if key[0] not in old_registers]
    kinds = Counter(leaf[0] for leaf in leaves.values())
    lines = [
        f"database netlist {arguments.old}: {len(old.cells)} cells, {len(old_registers)} registers",
        f"patched netlist {arguments.new}: {len(new.cells)} cells, {len(new_registers)} registers",
        f"compared on {arguments.patterns} random patterns at the leaves, then proved with at most "
        f"{arguments.conflicts} conflicts a node",
        "",
        f"{'item':<40} {'count':>6}",
        f"{'endpoints compared':<40} {len(compared):>6}",
        f"{'endpoints changed on the patterns':<40} {len(seen):>6}",
        f"{'endpoints changed by the proof alone':<40} {len(changed) - len(seen):>6}",
        f"{'changed registers':<40} {len(changed_registers):>6}",
        f"{'changed registers by the proof alone':<40} {len(by_proof):>6}",
        f"{'new registers':<40} {len(added):>6}",
        f"{'removed registers':<40} {len(removed):>6}",
        f"{'other changed endpoints':<40} {len(other):>6}",
        f"{'cells to copy':<40} {len(cells):>6}",
        f"{'leaf nets':<40} {kinds['pin'] + kinds['port']:>6}",
        f"{'cut points kept (proved)':<40} {kinds['net']:>6}",
        f"{'cut points at a complement (inverters)':<40} {len(inverters):>6}",
        f"{'leaf nets taken at a nearer copy':<40} {moved:>6}",
        f"{'cut points beyond ' + format(arguments.reach, 'g') + ' um of an endpoint':<40} {len(far_cuts):>6}",
        "",
        "cut point rounds",
        f"  {'round':>5} {'candidates':>10} {'nets':>6} {'proved':>7} {'dropped':>7} {'cells added':>11}",
    ]
    lines.extend(f"  {index:>5} {candidates:>10} {nets:>6} {proved:>7} {dropped:>7} {grown:>11}"
                 for index, (candidates, nets, proved, dropped, grown) in enumerate(rounds, 1))
    lines.append(f"  {'total':>5} {sum(entry[0] for entry in rounds):>10} {sum(entry[1] for entry in rounds):>6} "
                 f"{sum(entry[2] for entry in rounds):>7} {sum(entry[3] for entry in rounds):>7} "
                 f"{sum(entry[4] for entry in rounds):>11}")
    lines.append(f"{proof.runs} proofs in {proof.seconds:.0f} s, {time.time() - started:.0f} s in all")
    summary = len(lines)
    lines += ["", "changed registers (pins whose cone differs, and what found it)"]
    for base in changed_registers:
        pins = [f"{pin}:{source[(owner, pin)]}" for owner, pin in changed if owner == base]
        lines.append(f"  {old_registers[base]} {' '.join(pins)}")
    lines.append("new registers (clock from)")
    lines.extend(f"  {name} {master} {clock[0]}/{clock[1]}" for name, master, _, clock in added_cells)
    lines.append("removed registers")
    lines.extend(f"  {old_registers[base]}" for base in removed)
    lines.append("other changed endpoints")
    lines.extend(f"  {owner}/{pin} {source[(owner, pin)]}" if owner != "port" else f"  port {pin} {source[(owner, pin)]}"
                 for owner, pin in other)
    lines.append("cut points beyond reach (distance um, cone net, database net)")
    lines.extend(f"  {gap:.0f} {net} {candidate}" for gap, net, candidate in far_cuts)
    lines.append("cells to copy by master")
    lines.extend(f"  {master} {count}" for master, count in sorted(Counter(new.cells[name][0] for name in cells).items()))
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    work.cleanup()


if __name__ == "__main__":
    main()
