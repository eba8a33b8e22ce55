#!/usr/bin/env python3
"""Logic of a patched netlist that the routed database lacks, for the functional ECO."""
import argparse
import fnmatch
import random
import re
import sys
from collections import Counter

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
BUFFER_RE = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
TIE_RE = re.compile(r"^sg13g2_tie(lo|hi)$")
SCAN_PORTS = re.compile(r"^scan_(out|in|en)(\[|$)")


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
            if net in netlist.inputs:
                values[net] = self.leaf_value(("port", net))
            elif net not in netlist.driver:
                values[net] = self.leaf_value(("undriven", net))
            else:
                name, pin = netlist.driver[net]
                master, inputs, _ = netlist.cells[name]
                if netlist.is_leaf(name):
                    values[net] = self.leaf_value(("leaf", netlist.leaf_key(name), pin))
                else:
                    waiting = [input_net for input_net in inputs.values() if input_net not in values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    operands = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
                    operands["MASK"] = self.mask
                    values[net] = eval(self.functions[master][pin], {}, operands) & self.mask
            stack.pop()
        return values[net]


def endpoints(netlist, values):
    found = {}
    for name, (master, inputs, _) in netlist.cells.items():
        if netlist.is_leaf(name):
            for pin, net in inputs.items():
                found[(netlist.leaf_key(name), pin)] = values[net]
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            found[("port", port)] = values[port]
    return found


def tcl(word):
    return "{" + str(word) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="views of the cells and SRAMs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell library, for the functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns at the leaves")
    parser.add_argument("--also", nargs="*", default=[],
                        help="registers taken as changed whatever the patterns show (* is a wildcard)")
    parser.add_argument("--leaves-only", action="store_true", help="copy every cone back to its leaves")
    parser.add_argument("--report", required=True)
    parser.add_argument("--data", required=True, help="Tcl data for the patch stage")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    old = Netlist(arguments.old, directions, functions)
    new = Netlist(arguments.new, directions, functions)
    simulation = Simulation(functions, arguments.patterns)
    old_values = simulation.run(old)
    new_values = simulation.run(new)
    old_ends = endpoints(old, old_values)
    new_ends = endpoints(new, new_values)

    old_registers = {register_base(name): name for name in old.cells if "$" in name}
    new_registers = {register_base(name): name for name in new.cells if "$" in name}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    new_leaves = {name for name in new.cells if new.is_leaf(name) and "$" not in name}
    missing = sorted(name for name in new_leaves if name not in old.cells)
    if missing:
        sys.exit(f"eco_diff: SRAMs or kept wrappers that the database lacks: {missing}")

    def forced(name):
        plain = name.replace("\\", "")
        return any(fnmatch.fnmatchcase(plain, pattern) for pattern in arguments.also)

    changed = sorted(key for key in new_ends if key in old_ends and key[0] not in added
                     and (new_ends[key] != old_ends[key] or forced(key[0]) and key[1] != "CLK"))
    unmatched = sorted(key for key in new_ends if key not in old_ends and key[0] not in added)
    if unmatched:
        sys.exit(f"eco_diff: endpoints with no counterpart in the database: {unmatched[:10]}")
    reclocked = [key for key in changed if key[1] == "CLK"]
    if reclocked:
        sys.exit(f"eco_diff: registers that change clock are not handled: {reclocked}")

    # Nets of the database that new logic may take as they are: internal nets whose values
    # match and which are neither constant nor nearly so, because a rare function matches
    # many others on random patterns. The equivalence check of the result proves each use.
    existing = {}
    if not arguments.leaves_only:
        floor = arguments.patterns // 64
        for net, value in old_values.items():
            if net not in old.driver or old.canonical(net) != net:
                continue
            name = old.driver[net][0]
            ones = bin(value).count("1")
            if not old.is_leaf(name) and floor <= ones <= arguments.patterns - floor:
                existing.setdefault(value, net)

    leaves = {}
    cells = set()

    def take(net, exact=False):
        """The cone behind a net of the new netlist, down to leaves and existing nets.

        An exact cone (of a register named with --also) is copied down to its leaves,
        because its change is one that the patterns miss, and so may be any net of
        the same values. A net that another cone took as an existing one is then
        copied for both."""
        stack = [new.canonical(net)]
        while stack:
            net = stack.pop()
            if net in leaves and not (exact and leaves[net][0] == "net"):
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
            elif not exact and new_values[net] in existing:
                leaves[net] = ("net", existing[new_values[net]])
            else:
                leaves.pop(net, None)
                cells.add(name)
                stack.extend(new.canonical(input_net) for input_net in new.cells[name][1].values())

    rewired = []
    for owner, pin in changed:
        if owner == "port":
            net = pin
            rewired.append(("port", pin, new.canonical(net)))
        else:
            net = new.cells[new_registers.get(owner, owner)][1][pin]
            rewired.append(("register" if owner in new_registers else "cell", owner, pin, new.canonical(net)))
        take(net, exact=owner != "port" and forced(owner))
    added_cells = []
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
            take(net)
        pins.update(outputs)
        added_cells.append((new_registers[base], master, pins, clock))

    with open(arguments.data, "w") as data:
        data.write("# Generated from the netlists of the database and of the patched RTL\n")
        data.write(f"set eco_removed_registers {{{' '.join(tcl(old_registers[base]) for base in removed)}}}\n")
        data.write("set eco_leaves {}\n")
        for net, leaf in sorted(leaves.items()):
            data.write(f"dict set eco_leaves {tcl(net)} {{{' '.join(tcl(word) for word in leaf)}}}\n")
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
        data.write("set eco_endpoints {}\n")
        for entry in rewired:
            data.write(f"lappend eco_endpoints {{{' '.join(tcl(word) for word in entry)}}}\n")

    changed_registers = sorted({owner for owner, _ in changed if owner in old_registers})
    other = [key for key in changed if key[0] not in old_registers]
    kinds = Counter(leaf[0] for leaf in leaves.values())
    lines = [
        f"database netlist {arguments.old}: {len(old.cells)} cells, {len(old_registers)} registers",
        f"patched netlist {arguments.new}: {len(new.cells)} cells, {len(new_registers)} registers",
        f"compared on {arguments.patterns} random patterns at the leaves",
        "",
        f"{'item':<32} {'count':>6}",
        f"{'changed registers':<32} {len(changed_registers):>6}",
        f"{'new registers':<32} {len(added):>6}",
        f"{'removed registers':<32} {len(removed):>6}",
        f"{'other changed endpoints':<32} {len(other):>6}",
        f"{'cells to copy':<32} {len(cells):>6}",
        f"{'leaf nets':<32} {kinds['pin'] + kinds['port']:>6}",
        f"{'existing nets taken as they are':<32} {kinds['net']:>6}",
        "",
        "changed registers (pins whose cone differs)",
    ]
    for base in changed_registers:
        lines.append(f"  {old_registers[base]} {' '.join(pin for owner, pin in changed if owner == base)}")
    lines.append("new registers (clock from)")
    lines.extend(f"  {name} {master} {clock[0]}/{clock[1]}" for name, master, _, clock in added_cells)
    lines.append("removed registers")
    lines.extend(f"  {old_registers[base]}" for base in removed)
    lines.append("other changed endpoints")
    lines.extend(f"  {owner}/{pin}" if owner != "port" else f"  port {pin}" for owner, pin in other)
    lines.append("cells to copy by master")
    lines.extend(f"  {master} {count}" for master, count in sorted(Counter(new.cells[name][0] for name in cells).items()))
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:13]))


if __name__ == "__main__":
    main()
