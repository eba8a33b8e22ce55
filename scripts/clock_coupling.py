#!/usr/bin/env python3
"""Added capacitance on the start database's clock nets and the arrival change that it explains."""
import argparse
import hashlib
import os
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPRODUCE_LIMIT = 0.001
MOVE_LIMIT = 0.020
BIN = 10000
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is no number") from None


# Arrival tables

def read_arrivals(path):
    arrivals = {}
    with open(need(path)) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"{path}:{line_number}: expected pin, late and early arrival")
            where = f"{path}:{line_number}"
            arrivals[fields[0]] = (number(fields[1], where), number(fields[2], where))
    if not arrivals:
        raise Failure(f"{path} holds no arrival")
    return arrivals


def worst_difference(ours, theirs, label):
    missing = set(theirs) ^ set(ours)
    if missing:
        raise Failure(f"{label}: {len(missing)} clock pins differ from the check's table, such as {sorted(missing)[:3]}")
    return max(max(abs(ours[pin][0] - theirs[pin][0]), abs(ours[pin][1] - theirs[pin][1])) for pin in theirs)


def move(before, after):
    return max(abs(after[0] - before[0]), abs(after[1] - before[1]))


# Clock network of one timing run

class Tree:
    def __init__(self, prefix):
        self.arrivals = read_arrivals(prefix + ".arrivals.tsv")
        self.pins = {}
        self.nets = {}
        self.cells = {}
        path = need(prefix + ".tree.tsv")
        with open(path) as table:
            for line_number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                where = f"{path}:{line_number}"
                if fields[0] == "pin" and len(fields) == 9:
                    name, net = fields[1], plain(fields[2])
                    self.pins[name] = {"net": net, "direction": fields[3], "rise": fields[4], "fall": fields[5],
                                       "slew rise": fields[6], "slew fall": fields[7], "cap": fields[8]}
                    entry = self.net(net)
                    if fields[3] == "output":
                        entry["driver"] = name
                    else:
                        entry["loads"].append(name)
                elif fields[0] == "port" and len(fields) == 4:
                    self.net(plain(fields[2]))["ports"].append(fields[1])
                elif fields[0] == "cell" and len(fields) == 6:
                    self.cells[fields[4]] = {"inst": fields[1], "master": fields[2], "input": fields[3], "sense": fields[5]}
                else:
                    raise Failure(f"{where}: unreadable line")
        if not self.nets:
            raise Failure(f"{path} holds no clock net")

    def net(self, name):
        return self.nets.setdefault(name, {"driver": None, "loads": [], "ports": []})

    def value(self, pin, field):
        if pin not in self.pins:
            raise Failure(f"{pin} is not on the clock network")
        return number(self.pins[pin][field], pin)

    # Pins from the clock port to a sink, each with the edge that reaches the
    # sink's rising edge
    def path(self, sink):
        if sink not in self.pins:
            raise Failure(f"{sink} is not on the clock network")
        stages = [(sink, "rise")]
        pin, edge = sink, "rise"
        for _ in range(64):
            net = self.nets[self.pins[pin]["net"]]
            driver = net["driver"]
            if driver is None:
                if not net["ports"]:
                    raise Failure(f"net {self.pins[pin]['net']} on the path of {sink} has no driver")
                break
            stages.append((driver, edge))
            cell = self.cells.get(driver)
            if cell is None:
                break
            if cell["sense"] == "negative_unate":
                edge = "fall" if edge == "rise" else "rise"
            elif cell["sense"] != "positive_unate":
                raise Failure(f"{cell['inst']} is {cell['sense']} on the path of {sink}")
            pin = cell["input"]
            stages.append((pin, edge))
        else:
            raise Failure(f"the path of {sink} is longer than 64 stages")
        return list(reversed(stages))

    def path_nets(self, sink):
        return [self.pins[pin]["net"] for pin, edge in self.path(sink) if self.pins[pin]["direction"] == "input"]

    def pin_load(self, net):
        total = 0.0
        for pin in self.nets[net]["loads"]:
            if self.pins[pin]["cap"] != "-":
                total += number(self.pins[pin]["cap"], pin)
        return 1000.0 * total


def run_timing(args, label, database, spef):
    prefix = os.path.join(args.out, label)
    environment = dict(os.environ)
    environment.update({
        "ARRIVAL_SETTINGS": args.settings,
        "FUNC_SDC": args.sdc,
        "CHECK_CORNER": args.corner,
        "CHECK_DB": os.path.abspath(need(database)),
        "CHECK_SPEF": os.path.abspath(need(spef)),
        "COUPLING_OUT": os.path.abspath(prefix),
        "THREADS": str(args.threads),
    })
    for suffix in (".arrivals.tsv", ".tree.tsv", ".setup.tsv"):
        if os.path.exists(prefix + suffix):
            os.remove(prefix + suffix)
    command = args.layout.split() + ["-exit", os.path.join(REPO, "scripts", "clock_coupling.tcl")]
    with open(prefix + ".log", "w") as log:
        result = subprocess.run(command, cwd=REPO, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(prefix + ".log") as log:
            errors = [line.strip() for line in log if "ERROR" in line or line.startswith("Error")]
        raise Failure(f"the timing run {label} failed ({errors[0] if errors else 'no message'}), see {prefix}.log")
    print(f"timed {os.path.relpath(database, args.root)} with {os.path.relpath(spef, args.root)} ({label})", flush=True)
    return Tree(prefix)


def read_setup(prefix):
    setup = {}
    with open(need(prefix + ".setup.tsv")) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Failure(f"{prefix}.setup.tsv: unreadable line")
            setup[fields[0]] = fields[1]
    return setup


# SPEF: ground and coupling capacitance by net

class Spef:
    def __init__(self, path, wanted):
        self.path = path
        self.scale = None
        self.names = {}
        self.keys = {}
        self.key_of = {}
        self.total = {}
        self.ground = {}
        self.pin_net = {}
        self.caps = {}
        self.read(wanted)
        self.coupling = {}
        for net, entries in self.caps.items():
            neighbours = defaultdict(float)
            for node, other, value in entries:
                if other is not None:
                    neighbours[self.node_net(other)] += self.scale * value
            self.coupling[net] = dict(neighbours)
            added = self.ground[net] + sum(neighbours.values())
            if abs(added - self.total[net]) > 1e-3 + 1e-4 * self.total[net]:
                raise Failure(f"{path}: the caps of {net} add up to {added:.4f} fF against its total {self.total[net]:.4f} fF")
        print(f"read {path}: {len(self.total)} nets, capacitance unit {self.scale:g} fF", flush=True)

    def name(self, key):
        return plain(self.names.get(key, key))

    def node_net(self, node):
        key = self.pin_net.get(node)
        if key is None:
            key = node.split(":", 1)[0]
            if key not in self.keys:
                raise Failure(f"{self.path}: node {node} belongs to no net")
        return self.keys[key]

    # The same node in this file's names, for a node of another SPEF
    def same_node(self, other, node):
        key, colon, suffix = node.partition(":")
        if key not in other.names:
            return node
        name = other.names[key]
        if name not in self.key_of:
            raise Failure(f"{self.path} has no {name}")
        return self.key_of[name] + colon + suffix

    def read(self, wanted):
        units = {"FF": 1.0, "PF": 1000.0, "NF": 1e6}
        section = "header"
        net = key = None
        kept = None
        with open(need(self.path)) as spef:
            for line_number, line in enumerate(spef, 1):
                words = line.split()
                if not words:
                    continue
                head = words[0]
                where = f"{self.path}:{line_number}"
                if section == "cap" and not head.startswith("*"):
                    if len(words) == 3:
                        value = number(words[2], where)
                        self.ground[net] += self.scale * value
                        if kept is not None:
                            kept.append((words[1], None, value))
                    elif len(words) == 4:
                        value = number(words[3], where)
                        if kept is not None:
                            kept.append((words[1], words[2], value))
                    else:
                        raise Failure(f"{where}: unparsed CAP line")
                elif section == "res" and not head.startswith("*"):
                    if len(words) != 4:
                        raise Failure(f"{where}: unparsed RES line")
                    number(words[3], where)
                elif section == "conn" and head in ("*I", "*P"):
                    if len(words) < 3:
                        raise Failure(f"{where}: unparsed CONN line")
                    self.pin_net[words[1]] = key
                elif head == "*D_NET" and section in ("header", "map", "ports", "nets"):
                    if len(words) != 3 or self.scale is None:
                        raise Failure(f"{where}: unparsed D_NET line")
                    key = words[1]
                    net = self.name(key)
                    self.keys[key] = net
                    self.total[net] = self.scale * number(words[2], where)
                    self.ground[net] = 0.0
                    kept = self.caps.setdefault(net, []) if net in wanted else None
                    section = "net"
                elif head == "*CONN" and section == "net":
                    section = "conn"
                elif head == "*CAP" and section in ("net", "conn"):
                    section = "cap"
                elif head == "*RES" and section in ("net", "conn", "cap"):
                    section = "res"
                elif head == "*END" and section in ("net", "conn", "cap", "res"):
                    section = "nets"
                elif section == "header" and head == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in units:
                        raise Failure(f"{where}: unparsed C_UNIT line")
                    self.scale = number(words[1], where) * units[words[2].upper()]
                elif section in ("header", "ports") and head == "*NAME_MAP":
                    section = "map"
                elif section in ("header", "map") and head == "*PORTS":
                    section = "ports"
                elif section == "map" and len(words) == 2 and head[1:].isdigit():
                    self.names[head] = words[1]
                    self.key_of[words[1]] = head
                elif section == "ports" and not head.startswith("*") and len(words) >= 2:
                    pass
                elif section == "header" and head.startswith("*"):
                    pass
                else:
                    raise Failure(f"{where}: unparsed line in section {section}")
        if section != "nets":
            raise Failure(f"{self.path} ends inside a net or holds none")

    def neighbours(self, net):
        if net not in self.coupling:
            raise Failure(f"net {net} is not in {self.path}")
        return self.coupling[net]

    # A copy in which each listed net has only the given grounded caps, in
    # this file's units. The timer grounds coupling caps anyway, so a net's
    # delay sees the same load either way.
    def write_caps(self, path, replacements):
        written = 0
        with open(self.path) as source, open(path, "w") as target:
            held = None
            for line in source:
                words = line.split()
                if held is None:
                    if words and words[0] == "*D_NET" and self.name(words[1]) in replacements:
                        held = [line]
                    else:
                        target.write(line)
                    continue
                held.append(line)
                if not words or words[0] != "*END":
                    continue
                header = held[0].split()
                caps = replacements[self.name(header[1])]
                nodes = set()
                output = []
                section = None
                for entry in held[1:]:
                    parts = entry.split()
                    if parts and parts[0].startswith("*") and not parts[0][1:2].isdigit():
                        section = parts[0]
                        output.append(entry)
                        if section == "*CAP":
                            output.extend(f"{index} {node} {value:.6g}\n" for index, (node, value) in enumerate(caps, 1))
                        continue
                    if section == "*CAP":
                        nodes.add(parts[1])
                        continue
                    if section == "*RES" and len(parts) == 4:
                        nodes.update(parts[1:3])
                    output.append(entry)
                strange = [node for node, value in caps if node not in nodes]
                if strange:
                    raise Failure(f"{self.path}: net {self.name(header[1])} has no node {strange[0]}")
                target.write(f"*D_NET {header[1]} {sum(value for node, value in caps):.6g}\n")
                target.writelines(output)
                held = None
                written += 1
        if held is not None:
            raise Failure(f"{self.path} ends inside a net")
        if written != len(replacements):
            raise Failure(f"{path}: {len(replacements) - written} of the nets to rewrite are not in {self.path}")


# Technology LEF: routing layers and vias

class Lef:
    def __init__(self, path, units):
        self.layers = []
        self.width = {}
        self.vias = {}
        block = None
        name = None
        layer = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if block is None and keyword == "LAYER" and len(words) >= 2:
                    block, name = "layer", words[1]
                    kind = None
                elif block is None and keyword == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    self.vias[name] = []
                    layer = None
                elif block is None and keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name = "other", words[1]
                elif block is None and keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = "other", words[0]
                elif keyword == "END" and len(words) >= 2 and words[1] == name:
                    block = name = None
                elif block == "layer" and keyword == "TYPE":
                    kind = words[1]
                    if kind == "ROUTING":
                        self.layers.append(name)
                elif block == "layer" and keyword == "WIDTH" and kind == "ROUTING" and len(words) >= 3 and words[2] == ";":
                    self.width[name] = round(float(words[1]) * units)
                elif block == "via" and keyword == "LAYER":
                    layer = words[1]
                elif block == "via" and keyword == "RECT" and layer is not None:
                    x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                    self.vias[name].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        missing = [layer for layer in self.layers if layer not in self.width]
        if not self.layers or missing:
            raise Failure(f"{path}: no routing layers, or no width for {missing}")

    def metal(self, layer):
        return self.layers.index(layer) if layer in self.layers else None


# DEF: placement, connections, wires and their shapes

class Def:
    def __init__(self, path, lef, shaped=frozenset()):
        self.path = path
        self.lef = lef
        self.units = None
        self.steps = defaultdict(dict)
        self.rule_width = defaultdict(dict)
        self.components = {}
        self.nets = {}
        self.shapes = {}
        self.read(shaped)
        if not self.nets:
            raise Failure(f"{path} holds no net")
        print(f"read {path}: {len(self.components)} components, {len(self.nets)} nets", flush=True)

    def read(self, shaped):
        section = None
        statement = []
        rule = None
        with open(need(self.path)) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] == "TRACKS" and len(words) >= 9:
                        self.steps[words[8]][words[1]] = int(words[6])
                    elif words[0] in ("COMPONENTS", "NETS", "NONDEFAULTRULES"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "NONDEFAULTRULES":
                    if words[0] == "-":
                        rule = words[1]
                    elif words[0] == "+" and words[1] == "LAYER" and "WIDTH" in words:
                        self.rule_width[rule][words[2]] = int(words[words.index("WIDTH") + 1])
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.component(statement)
                else:
                    self.net(statement, shaped)
                statement = []
        if self.units is None or statement:
            raise Failure(f"{self.path} has no UNITS line or ends inside a statement")

    def component(self, words):
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[plain(words[1])] = (words[2], place)

    def net(self, words, shaped):
        name = plain(words[1])
        index = 2
        pins = []
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            pins.append(plain(words[index + 1]) + "/" + words[index + 2])
            index = end + 1
        rule = None
        wiring = []
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                wiring.extend(words[index + 2:end])
                index = end
                continue
            if keyword == "NONDEFAULTRULE":
                rule = words[index + 2]
            index += 2
        segments = []
        current = []
        for word in wiring:
            if word == "NEW":
                segments.append(current)
                current = []
            else:
                current.append(word)
        if current:
            segments.append(current)
        text = "\n".join(sorted(" ".join(segment) for segment in segments))
        self.nets[name] = {"pins": frozenset(pins),
                           "wires": hashlib.sha1(text.encode()).hexdigest() if segments else None}
        if name in shaped:
            self.shapes[name] = [rect for segment in segments for rect in self.segment_shapes(segment, rule, name)]

    def segment_shapes(self, words, rule, net):
        layer = words[0]
        taper = False
        previous = None
        shapes = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "(":
                end = words.index(")", index)
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                width = self.lef.width[layer] if taper or rule is None else self.rule_width[rule].get(layer, self.lef.width[layer])
                extension = int(words[index + 3]) if end - index == 4 else width // 2
                point = (x, y, extension)
                if previous is not None:
                    shapes.append(self.wire(layer, previous, point, width, net))
                previous = point
                index = end + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                shapes.append((layer, previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
                index += 7
            elif word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]), 0)
                index += 5
            elif word in self.lef.vias:
                metals = []
                for via_layer, x1, y1, x2, y2 in self.lef.vias[word]:
                    if via_layer in self.lef.layers:
                        shapes.append((via_layer, previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
                        metals.append(via_layer)
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTATIONS else 1
            else:
                raise Failure(f"{self.path}: unreadable wire of {net} at {word!r}")
        return shapes

    @staticmethod
    def wire(layer, start, end, width, net):
        half = width // 2
        (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
        if y1 == y2:
            return (layer, x1 - e1, y1 - half, x2 + e2, y1 + half)
        if x1 == x2:
            (x1, y1, e1), (x2, y2, e2) = sorted([start, end], key=lambda point: point[1])
            return (layer, x1 - half, y1 - e1, x1 + half, y2 + e2)
        raise Failure(f"net {net} has a diagonal wire on {layer}")


def union_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = [(rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right]
        area += (right - left) * union_length(spans)
    return area


# Geometry of one clock net against its neighbours: parallel run on the
# same layer, by tracks apart, and overlap on the layers one and two above
# and below. Keyed by neighbour and the neighbour's layer.
CATEGORIES = ("beside 1", "beside 2", "beside 3", "over 1", "over 2")


def neighbour_geometry(design, net, neighbours):
    lef = design.lef
    units = design.units
    bins = defaultdict(list)
    for neighbour in neighbours:
        for rect in design.shapes.get(neighbour, []):
            for bin_x in range(rect[1] // BIN, rect[3] // BIN + 1):
                for bin_y in range(rect[2] // BIN, rect[4] // BIN + 1):
                    bins[(rect[0], bin_x, bin_y)].append((neighbour, rect))
    reach = 4 * max(max(steps.values()) for steps in design.steps.values() if steps)
    runs = defaultdict(list)
    overlaps = defaultdict(list)
    for rect in design.shapes[net]:
        layer, x1, y1, x2, y2 = rect
        metal = lef.metal(layer)
        seen = set()
        for other_metal in range(max(0, metal - 2), min(len(lef.layers), metal + 3)):
            other_layer = lef.layers[other_metal]
            for bin_x in range((x1 - reach) // BIN, (x2 + reach) // BIN + 1):
                for bin_y in range((y1 - reach) // BIN, (y2 + reach) // BIN + 1):
                    for neighbour, other in bins.get((other_layer, bin_x, bin_y), []):
                        if (neighbour, other) in seen:
                            continue
                        seen.add((neighbour, other))
                        _, u1, v1, u2, v2 = other
                        gap_x = max(u1 - x2, x1 - u2)
                        gap_y = max(v1 - y2, y1 - v2)
                        if other_layer != layer:
                            if gap_x < 0 and gap_y < 0:
                                overlaps[(neighbour, other_layer, abs(other_metal - metal))].append(
                                    (max(x1, u1), max(y1, v1), min(x2, u2), min(y2, v2)))
                            continue
                        if gap_x < 0 <= gap_y:
                            axis, gap, run = "Y", gap_y, (max(x1, u1), min(x2, u2))
                            lines = ((y1 + y2) // 2, (v1 + v2) // 2)
                        elif gap_y < 0 <= gap_x:
                            axis, gap, run = "X", gap_x, (max(y1, v1), min(y2, v2))
                            lines = ((x1 + x2) // 2, (u1 + u2) // 2)
                        else:
                            continue
                        step = design.steps[layer].get(axis)
                        if not step:
                            raise Failure(f"{design.path} has no {axis} tracks on {layer}")
                        tracks = round((gap + lef.width[layer]) / step)
                        if 1 <= tracks <= 3:
                            runs[(neighbour, layer, tracks, axis) + lines].append(run)
    found = defaultdict(lambda: defaultdict(lambda: dict.fromkeys(CATEGORIES, 0.0)))
    for key, intervals in runs.items():
        neighbour, layer, tracks = key[:3]
        found[neighbour][layer][f"beside {tracks}"] += union_length(intervals) / units
    for (neighbour, other_layer, apart), rects in overlaps.items():
        found[neighbour][other_layer][f"over {apart}"] += union_area(rects) / units / units
    return found


# Coupling per um beside and per um2 over, fitted to the extracted pairs.
# With this few unknowns every subset is tried, and the best fit without a
# negative coefficient is kept.
def fit_coupling(samples):
    best = None
    count = len(CATEGORIES)
    for mask in range(1, 1 << count):
        chosen = [index for index in range(count) if mask >> index & 1]
        normal = [[sum(sample[0][i] * sample[0][j] for sample in samples) for j in chosen] for i in chosen]
        right = [sum(sample[0][i] * sample[1] for sample in samples) for i in chosen]
        solution = solve(normal, right)
        if solution is None or min(solution) < 0:
            continue
        coefficients = [0.0] * count
        for index, value in zip(chosen, solution):
            coefficients[index] = value
        residual = sum((sum(c * x for c, x in zip(coefficients, sample[0])) - sample[1]) ** 2 for sample in samples)
        if best is None or residual < best[0]:
            best = (residual, coefficients)
    if best is None:
        raise Failure("no coupling fits the geometry of the analysed nets")
    return dict(zip(CATEGORIES, best[1]))


def solve(matrix, right):
    size = len(right)
    rows = [list(row) + [value] for row, value in zip(matrix, right)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


# Report helpers

def table(headers, rows, aligns=None):
    text_rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[index])] + [len(row[index]) for row in text_rows]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in text_rows:
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return f"{1000.0 * value:+.1f}"


def ff(value):
    return f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="build folder of the start database (pd/final.*, chk/CORNER.spef)")
    parser.add_argument("--eco", required=True, help="build folder of the ECO database (pd/final.*, pd/1_patch.nets, chk/)")
    parser.add_argument("--out", required=True, help="folder for the report and the timing runs")
    parser.add_argument("--layout", required=True, help="the router's command")
    parser.add_argument("--settings", default="flow/settings.tcl flow/common.tcl flow/eco_settings.tcl flow/extraction.tcl")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--leaf-nets", type=int, default=20, help="distinct leaf nets of the worst sinks to analyse")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep-spef", action="store_true", help="keep the scaled SPEF copies")
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, 4))
    args.root = os.path.commonpath([os.path.abspath(args.base), os.path.abspath(args.eco)])
    os.makedirs(args.out, exist_ok=True)
    try:
        report = analyse(args)
    except Failure as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    print(report)
    return 0


def analyse(args):
    base_db = os.path.join(args.base, "pd", "final.odb")
    base_def = os.path.join(args.base, "pd", "final.def")
    base_spef = os.path.join(args.base, "chk", f"{args.corner}.spef")
    eco_db = os.path.join(args.eco, "pd", "final.odb")
    eco_def = os.path.join(args.eco, "pd", "final.def")
    eco_spef = os.path.join(args.eco, "chk", f"{args.corner}.spef")
    patch_list = os.path.join(args.eco, "pd", "1_patch.nets")
    base_table = os.path.join(args.eco, "chk", f"arrivals_start_{args.corner}.tsv")
    eco_table = os.path.join(args.eco, "chk", f"arrivals_{args.corner}.tsv")
    for path in (base_db, base_def, base_spef, eco_db, eco_def, eco_spef, patch_list, base_table, eco_table):
        need(path)

    # arrival tables and our own timing
    base_arrivals = read_arrivals(base_table)
    eco_arrivals = read_arrivals(eco_table)
    base_tree = run_timing(args, "base", base_db, base_spef)
    eco_tree = run_timing(args, "eco", eco_db, eco_spef)
    reproduced = {"base": worst_difference(base_tree.arrivals, base_arrivals, "start database"),
                  "eco": worst_difference(eco_tree.arrivals, eco_arrivals, "ECO database")}
    for label, difference in reproduced.items():
        if difference > REPRODUCE_LIMIT:
            raise Failure(f"the {label} SPEF gives arrivals up to {1000 * difference:.1f} ps off the check's table, "
                          "so it is not the check's extraction")
    setup = read_setup(os.path.join(args.out, "eco"))

    # worst sinks by late arrival change, one for each leaf net
    common = [pin for pin in base_arrivals if pin in eco_arrivals]
    if not common:
        raise Failure("no clock pin of the start database is on the ECO database")
    changes = {pin: eco_arrivals[pin][0] - base_arrivals[pin][0] for pin in common}
    moved = sorted((pin for pin in common if move(base_arrivals[pin], eco_arrivals[pin]) > MOVE_LIMIT),
                   key=lambda pin: -move(base_arrivals[pin], eco_arrivals[pin]))
    leaves = {}
    for pin in sorted(common, key=lambda pin: -changes[pin]):
        net = eco_tree.pins[pin]["net"]
        if net not in leaves:
            if len(leaves) == args.leaf_nets:
                break
            leaves[net] = pin
    if len(leaves) < args.leaf_nets:
        raise Failure(f"only {len(leaves)} leaf nets carry clock pins of the start database")
    upper = []
    for sink in leaves.values():
        for net in eco_tree.path_nets(sink)[:-1]:
            if net not in upper and net not in leaves:
                upper.append(net)
    analysed = list(leaves) + upper

    # capacitance of every clock net by neighbour
    clock_nets = set(eco_tree.nets) | set(base_tree.nets)
    base_caps = Spef(base_spef, clock_nets)
    eco_caps = Spef(eco_spef, clock_nets)
    neighbours = {net: set(eco_caps.neighbours(net)) | set(base_caps.neighbours(net)) for net in analysed}

    # nets that the patch made, changed or moved
    lef = Lef(need(setup["tech_lef"]), 1000)
    base_design = Def(base_def, lef)
    shaped = set(analysed) | {name for names in neighbours.values() for name in names}
    eco_design = Def(eco_def, lef, shaped)
    if eco_design.units != 1000 or base_design.units != 1000:
        raise Failure("the DEFs are not in units of 1 nm")
    for net in analysed:
        if net not in eco_design.nets:
            raise Failure(f"net {net} is not in {eco_def}")
    with open(patch_list) as listed:
        patch_names = {plain(line.strip()) for line in listed if line.strip()}
    if not patch_names:
        raise Failure(f"{patch_list} lists no net")

    def kind(net):
        if net not in base_design.nets:
            return "new"
        if net not in eco_design.nets:
            return "removed"
        if net in patch_names:
            return "patch"
        if eco_design.nets[net]["wires"] != base_design.nets[net]["wires"]:
            return "rerouted"
        return "1.1"

    # layer split of the coupling
    geometry = {net: neighbour_geometry(eco_design, net, neighbours[net]) for net in analysed}
    samples = []
    for net in analysed:
        for neighbour, value in eco_caps.neighbours(net).items():
            layers = geometry[net].get(neighbour, {})
            samples.append(([sum(layer[category] for layer in layers.values()) for category in CATEGORIES], value))
    coefficients = fit_coupling(samples)
    predicted = sum(sum(coefficients[c] * x for c, x in zip(CATEGORIES, sample[0])) for sample in samples)
    measured = sum(sample[1] for sample in samples)
    mean = measured / len(samples)
    residual = sum((sum(coefficients[c] * x for c, x in zip(CATEGORIES, sample[0])) - sample[1]) ** 2 for sample in samples)
    spread = sum((sample[1] - mean) ** 2 for sample in samples)
    fit = {"coefficients": coefficients, "pairs": len(samples), "share": predicted / measured,
           "determination": 1.0 - residual / spread}
    print(f"measured the wires beside {len(analysed)} clock nets", flush=True)

    def split(net):
        entry = {"base": base_caps.total[net], "eco": eco_caps.total[net],
                 "ground": eco_caps.ground[net] - base_caps.ground[net],
                 "patch": 0.0, "kept": 0.0, "layers": defaultdict(float), "away": 0.0, "rows": []}
        for neighbour in neighbours[net]:
            before = base_caps.neighbours(net).get(neighbour, 0.0)
            after = eco_caps.neighbours(net).get(neighbour, 0.0)
            change = after - before
            label = kind(neighbour)
            entry["patch" if label != "1.1" else "kept"] += change
            layers = geometry[net].get(neighbour, {})
            weights = {layer: sum(coefficients[c] * values[c] for c in CATEGORIES) for layer, values in layers.items()}
            weight = sum(weights.values())
            if weight <= 0:
                weights = {layer: sum(values.values()) for layer, values in layers.items()}
                weight = sum(weights.values())
            shares = {layer: change * value / weight for layer, value in weights.items() if value > 0} if weight > 0 else {}
            if label != "1.1":
                if shares:
                    for layer, value in shares.items():
                        entry["layers"][layer] += value
                else:
                    entry["away"] += change
            entry["rows"].append((neighbour, label, before, after, change, shares, layers))
        return entry

    splits = {net: split(net) for net in analysed}

    # other changes on each analysed net
    def status(net):
        if net not in base_design.nets:
            return ["new net"]
        notes = []
        before, after = base_design.nets[net], eco_design.nets[net]
        if before["wires"] != after["wires"]:
            notes.append("wires changed")
        added = sorted(after["pins"] - before["pins"])
        gone = sorted(before["pins"] - after["pins"])
        if added:
            notes.append(f"{len(added)} pins added ({', '.join(added[:3])})")
        if gone:
            notes.append(f"{len(gone)} pins removed ({', '.join(gone[:3])})")
        for pin in sorted(after["pins"] & before["pins"]):
            inst = pin.rsplit("/", 1)[0]
            if inst in base_design.components and base_design.components[inst] != eco_design.components.get(inst):
                (master, place), (new_master, new_place) = base_design.components[inst], eco_design.components[inst]
                notes.append(f"{inst} {master} at {place} now {new_master} at {new_place}")
        load_before = base_tree.pin_load(net) if net in base_tree.nets else 0.0
        load_after = eco_tree.pin_load(net)
        if abs(load_after - load_before) > 0.05:
            notes.append(f"pin load {load_before:.2f} > {load_after:.2f} fF")
        return notes

    statuses = {net: status(net) for net in analysed}

    # held clock nets set back to 1.1
    held = sorted(net for net in eco_tree.nets if net in base_design.nets and net in eco_design.nets
                  and eco_design.nets[net]["wires"] is not None
                  and eco_design.nets[net]["wires"] == base_design.nets[net]["wires"])
    changed_clock = sorted(net for net in eco_tree.nets if net in base_design.nets and net in eco_design.nets
                           and net not in held and eco_design.nets[net]["wires"] is not None)
    if not held:
        raise Failure("no clock net of the ECO database keeps its start database wires")
    for net in changed_clock:
        if net not in statuses:
            statuses[net] = status(net)
    above = {}
    for pin in common:
        leaf = eco_tree.pins[pin]["net"]
        if leaf not in above:
            above[leaf] = set(eco_tree.path_nets(pin))
    ratio = base_caps.scale / eco_caps.scale

    def base_entries(net, chosen):
        if net not in base_caps.caps:
            raise Failure(f"net {net} is not in {base_spef}")
        return [(eco_caps.same_node(base_caps, node), value * ratio) for node, other, value in base_caps.caps[net]
                if chosen(other)]

    def patch_side(caps, other):
        return other is not None and kind(caps.node_net(other)) != "1.1"

    replacements = {
        "same": {net: [(node, value) for node, other, value in eco_caps.caps[net]] for net in held},
        "patch": {net: [(node, value) for node, other, value in eco_caps.caps[net] if not patch_side(eco_caps, other)]
                  + base_entries(net, lambda other: patch_side(base_caps, other)) for net in held},
        "held": {net: base_entries(net, lambda other: True) for net in held},
    }
    experiments = {}
    for label, caps in replacements.items():
        spef = os.path.join(args.out, f"{label}.{args.corner}.spef")
        eco_caps.write_caps(spef, caps)
        tree = run_timing(args, label, eco_db, spef)
        if not args.keep_spef:
            os.remove(spef)
        removed = sum(eco_caps.total[net] - eco_caps.scale * sum(value for node, value in caps[net]) for net in held)
        experiments[label] = {"tree": tree, "removed": removed}
    # The copy that only grounds the coupling must give the ECO arrivals, or
    # the other copies measure the rewrite and not the capacitance.
    rewritten = worst_difference(experiments["same"]["tree"].arrivals, eco_tree.arrivals, "rewritten SPEF")
    if rewritten > 0.0001:
        raise Failure(f"the ECO SPEF with grounded coupling on the held clock nets moves arrivals by {1000 * rewritten:.2f} ps")

    return write_report(args, {
        "base_arrivals": base_arrivals, "eco_arrivals": eco_arrivals, "changes": changes, "common": common,
        "moved": moved, "leaves": leaves, "upper": upper, "splits": splits, "statuses": statuses,
        "experiments": experiments, "base_tree": base_tree, "eco_tree": eco_tree, "reproduced": reproduced,
        "rewritten": rewritten, "held": held, "changed_clock": changed_clock, "fit": fit, "above": above,
        "caps": (base_caps, eco_caps),
        "widths": {layer: width / 1000.0 for layer, width in lef.width.items()}})


def write_report(args, data):
    base_arrivals = data["base_arrivals"]
    eco_arrivals = data["eco_arrivals"]
    changes = data["changes"]
    common = data["common"]
    moved = data["moved"]
    leaves = data["leaves"]
    upper = data["upper"]
    splits = data["splits"]
    statuses = data["statuses"]
    experiments = data["experiments"]
    base_tree = data["base_tree"]
    eco_tree = data["eco_tree"]
    fit = data["fit"]
    widths = data["widths"]
    lines = []
    add = lines.append

    def explained(label, pin):
        return eco_arrivals[pin][0] - experiments[label]["tree"].arrivals[pin][0]

    def share(label, pin):
        return f"{100 * explained(label, pin) / changes[pin]:.0f}%" if changes[pin] > 0 else "-"

    def still_moved(label):
        arrivals = experiments[label]["tree"].arrivals
        return sorted((pin for pin in common if move(base_arrivals[pin], arrivals[pin]) > MOVE_LIMIT),
                      key=lambda pin: -move(base_arrivals[pin], arrivals[pin]))

    title = f"Clock arrival changes and added capacitance, {args.corner} corner"
    add(title)
    add("=" * len(title))
    add("")
    add(f"The start database is ``{os.path.abspath(args.base)}/pd/final.odb`` and the ECO database "
        f"``{os.path.abspath(args.eco)}/pd/final.odb``, each timed with the SPEF of its own check folder. These "
        f"timing runs give the arrival check's tables within {1000 * data['reproduced']['base']:.2f} ps (start) and "
        f"{1000 * data['reproduced']['eco']:.2f} ps (ECO). Capacitance is in fF as the timer reads it at this "
        "corner, coupling included.")
    add("")
    worst = moved[0] if moved else max(common, key=lambda pin: move(base_arrivals[pin], eco_arrivals[pin]))
    add(f"Of {len(common)} clock pins of the start database, {len(moved)} move by more than {1000 * MOVE_LIMIT:.0f} ps. "
        f"The worst is {worst} at {1000 * move(base_arrivals[worst], eco_arrivals[worst]):.1f} ps.")
    add("")

    # summary
    leaf_splits = [splits[net] for net in leaves]
    add("Summary")
    add("-------")
    add("")
    add(f"Capacitance added on the {len(leaves)} leaf nets of the worst sinks, summed:")
    add("")
    add(table(["part", "fF"], [
        ["added in total", ff(sum(entry["eco"] - entry["base"] for entry in leaf_splits))],
        ["own ground capacitance", ff(sum(entry["ground"] for entry in leaf_splits))],
        ["coupling to patch nets (new, patched, rerouted or removed)", ff(sum(entry["patch"] for entry in leaf_splits))],
        ["coupling to unchanged 1.1 nets", ff(sum(entry["kept"] for entry in leaf_splits))],
    ]))
    add("")
    add("The coupling to patch nets by the layer of the patch net's wire, beside the clock wire on the same layer "
        "or over or under it on another:")
    add("")
    layers = defaultdict(float)
    for entry in leaf_splits:
        for layer, value in entry["layers"].items():
            layers[layer] += value
    rows = [[layer, ff(value)] for layer, value in sorted(layers.items(), key=lambda item: -abs(item[1]))]
    rows.append(["patch nets with no ECO wire within three tracks or two layers",
                 ff(sum(entry["away"] for entry in leaf_splits))])
    add(table(["layer", "fF"], rows))
    add("")
    coefficients = fit["coefficients"]
    add(f"Each pair's extracted coupling is shared out over the layers by the coupling per um that fits all "
        f"{fit['pairs']} pairs of the analysed nets: {coefficients['beside 1']:.3f}, {coefficients['beside 2']:.3f} "
        f"and {coefficients['beside 3']:.3f} fF/um beside at one, two and three tracks, and "
        f"{coefficients['over 1']:.3f} and {coefficients['over 2']:.3f} fF/um2 of overlap one and two layers apart. "
        f"The fit gives {100 * fit['share']:.0f}% of the extracted coupling (R2 {fit['determination']:.2f}).")
    add("")
    tests = (("patch", "the held clock nets' coupling to patch nets is set back to its 1.1 value"),
             ("held", "the held clock nets get their 1.1 parasitics whole"))
    rows = []
    for label, text in tests:
        experiment = experiments[label]
        worst_sinks = [pin for pin in leaves.values() if changes[pin] > 0]
        shares = [explained(label, pin) / changes[pin] for pin in worst_sinks]
        remaining = still_moved(label)
        rows.append([text, f"{experiment['removed']:.1f}", f"{100 * sum(shares) / len(shares):.0f}%",
                     f"{100 * min(shares):.0f}% to {100 * max(shares):.0f}%", len(remaining),
                     f"{remaining[0]} {1000 * move(base_arrivals[remaining[0]], experiment['tree'].arrivals[remaining[0]]):.1f} ps"
                     if remaining else "-"])
    add(f"The ECO database timed again with a copy of its SPEF in which the {len(data['held'])} clock nets that "
        f"keep their 1.1 wires are changed (a copy with their coupling grounded and nothing else changed gives the "
        f"same arrivals within {1000 * data['rewritten']:.3f} ps):")
    add("")
    add(table(["SPEF copy in which", "fF off", "worst sinks' change explained", "range",
               f"pins over {1000 * MOVE_LIMIT:.0f} ps", "worst"], rows, ["<", ">", ">", ">", ">", "<"]))
    add("")

    # leaf nets
    add("Leaf nets")
    add("---------")
    add("")
    add("The worst sink of each leaf net, with its late arrival change split at the leaf buffer's input into the "
        "part from the nets above and the part across the leaf buffer and its net. The explained columns give the "
        "part that goes away in the two SPEF copies above.")
    add("")
    rows = []
    for rank, (net, sink) in enumerate(leaves.items(), 1):
        path = eco_tree.path(sink)
        leaf_input, edge = path[-3]
        above = eco_tree.value(leaf_input, edge) - base_tree.value(leaf_input, edge) if leaf_input in base_tree.pins else float("nan")
        entry = splits[net]
        rows.append([rank, net, sink, ps(changes[sink]), ps(above), ps(changes[sink] - above),
                     f"{entry['base']:.2f}", ff(entry["eco"] - entry["base"]), ff(entry["ground"]),
                     ff(entry["patch"]), ff(entry["kept"]), ps(explained("patch", sink)), share("patch", sink),
                     ps(explained("held", sink)), share("held", sink)])
    add(table(["#", "leaf net", "worst sink", "change ps", "above", "leaf", "C 1.1 fF", "added", "ground",
               "patch nets", "1.1 nets", "patch coupling ps", "share", "held nets ps", "share"], rows,
              ["<", "<", "<"] + [">"] * 12))
    add("")

    # nets above
    add("Clock nets above the leaves")
    add("---------------------------")
    add("")
    add("Every net from the clock port down to the leaf nets on the paths of those sinks, in order of arrival.")
    add("")
    rows = []
    for net in sorted(upper, key=lambda name: eco_tree.value(eco_tree.nets[name]["loads"][0], "rise")):
        entry = splits[net]
        rows.append([net, f"{entry['base']:.2f}", ff(entry["eco"] - entry["base"]), ff(entry["ground"]),
                     ff(entry["patch"]), ff(entry["kept"]), "; ".join(statuses[net]) or "as in 1.1"])
    add(table(["net", "C 1.1 fF", "added", "ground", "patch nets", "1.1 nets", "wires and pins"], rows,
              ["<", ">", ">", ">", ">", ">", "<"]))
    add("")

    # neighbours
    add("Largest neighbours")
    add("------------------")
    add("")
    add("For each analysed net, the neighbours whose coupling changed most, with their wires by layer: the run "
        "beside the clock wire at one, two or three tracks, and the overlap one or two layers away.")
    add("")
    rows = []
    for net in list(leaves) + upper:
        for neighbour, label, before, after, change, shares, layers in sorted(splits[net]["rows"], key=lambda row: -abs(row[4]))[:5]:
            if abs(change) < 0.05:
                continue
            parts = []
            for layer, values in sorted(layers.items(), key=lambda item: -abs(shares.get(item[0], 0.0))):
                text = [f"{values[f'beside {tracks}']:.1f} um at {tracks} track{'s' if tracks > 1 else ''}"
                        for tracks in (1, 2, 3) if values[f"beside {tracks}"] > 0]
                for apart in (1, 2):
                    if values[f"over {apart}"] > 0:
                        text.append(f"{values[f'over {apart}'] / widths[layer]:.1f} um over, {apart} layer{'s' if apart > 1 else ''} off")
                amount = f" {shares[layer]:+.2f} fF" if layer in shares else ""
                parts.append(f"{layer}{amount} ({', '.join(text)})")
            rows.append([net, neighbour, label, f"{before:.2f}", f"{after:.2f}", ff(change), "; ".join(parts) or "no ECO wire near"])
    add(table(["clock net", "neighbour", "kind", "1.1 fF", "ECO fF", "change", "layers"], rows,
              ["<", "<", "<", ">", ">", ">", "<"]))
    add("")

    # worst sink stage by stage
    base_caps, eco_caps = data["caps"]
    trees = (base_tree, eco_tree, experiments["patch"]["tree"], experiments["held"]["tree"])

    def path_table(sink):
        rows = []
        previous = None
        for pin, edge in eco_tree.path(sink):
            values = [tree.value(pin, edge) if pin in tree.pins else float("nan") for tree in trees]
            net = eco_tree.pins[pin]["net"]
            cap = ""
            if pin in eco_tree.cells:
                stage = eco_tree.cells[pin]["master"]
            elif eco_tree.pins[pin]["direction"] == "input":
                stage = f"net {net}"
                before = base_caps.total.get(net)
                cap = f"{before:.1f} > {eco_caps.total[net]:.1f}" if before is not None else f"new, {eco_caps.total[net]:.1f}"
            else:
                stage = "driver"
            timing = ["", "", ""]
            if previous:
                delays = [value - before for value, before in zip(values, previous)]
                timing = [f"{1000 * delays[0]:.1f}", f"{1000 * delays[1]:.1f}", ps(delays[1] - delays[0])]
            slews = [1000 * tree.value(pin, f"slew {edge}") if pin in tree.pins else float("nan") for tree in trees[:2]]
            rows.append([pin, edge, stage, f"{values[0]:.4f}", f"{values[1]:.4f}", ps(values[1] - values[0])] + timing
                        + [f"{slews[0]:.0f} > {slews[1]:.0f}", ps(values[2] - values[0]), ps(values[3] - values[0]), cap])
            previous = values
        return table(["pin", "edge", "stage before it", "1.1 ns", "ECO ns", "change ps", "delay 1.1 ps", "delay ECO ps",
                      "delay change", "slew ps", "patch coupling reset", "held nets reset", "net C fF"], rows,
                     ["<", "<", "<"] + [">"] * 10)

    sink = next(iter(leaves.values()))
    heading = f"Path of {sink}"
    add(heading)
    add("-" * len(heading))
    add("")
    add("Late arrival at every pin from the clock port, and the delay of the cell or net before it, on the start "
        "and the ECO database, with the change against the start database in the two SPEF copies above.")
    add("")
    add(path_table(sink))
    add("")

    # other changes
    add("Other changes on these nets")
    add("---------------------------")
    add("")
    found = [(net, notes) for net, notes in statuses.items() if notes and net not in data["changed_clock"]]
    if found:
        add(table(["net", "change"], [[net, "; ".join(notes)] for net, notes in found], ["<", "<"]))
    else:
        add("None of the analysed nets changed its wires, pins, cells or pin load against the start database, "
            "apart from the changed clock nets below.")
    add("")
    changed_clock = data["changed_clock"]
    add(f"Of the {len(eco_tree.nets)} clock nets of the ECO database, {len(data['held'])} keep their 1.1 wires and "
        f"{len(changed_clock)} nets of release 1.1 have new wires. The two SPEF copies leave these as they are, so "
        "what they add stays in the arrivals of both. Each with the clock pins of the start database below it, "
        f"those that move by more than {1000 * MOVE_LIMIT:.0f} ps on the ECO database, and those that still do when "
        "the held nets get their 1.1 parasitics:")
    add("")
    held_arrivals = experiments["held"]["tree"].arrivals
    rows = []
    for net in changed_clock:
        below = [pin for pin in common if net in data["above"][eco_tree.pins[pin]["net"]]]
        over = [pin for pin in below if move(base_arrivals[pin], eco_arrivals[pin]) > MOVE_LIMIT]
        still = [pin for pin in below if move(base_arrivals[pin], held_arrivals[pin]) > MOVE_LIMIT]
        worst = max(below, key=lambda pin: move(base_arrivals[pin], held_arrivals[pin])) if below else None
        rows.append([net, f"{base_caps.total.get(net, 0.0):.2f}", ff(eco_caps.total[net] - base_caps.total.get(net, 0.0)),
                     len(below), len(over), len(still),
                     f"{1000 * move(base_arrivals[worst], held_arrivals[worst]):.1f}" if worst else "-",
                     "; ".join(statuses[net]) or "-"])
    add(table(["net", "C 1.1 fF", "added", "1.1 pins below", "over", "still over", "worst then ps", "wires and pins"],
              rows, ["<", ">", ">", ">", ">", ">", ">", "<"]))
    add("")
    remaining = still_moved("held")
    if remaining:
        add(f"The path of {remaining[0]}, the worst clock pin that still moves by more than {1000 * MOVE_LIMIT:.0f} ps "
            "when the held nets get their 1.1 parasitics:")
        add("")
        add(path_table(remaining[0]))
        add("")

    with open(os.path.join(args.out, "clock_coupling.rst"), "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "clock_coupling_neighbours.tsv"), "w") as output:
        output.write("\t".join(["clock net", "neighbour", "kind", "1.1 fF", "ECO fF", "change fF", "layer"]
                               + [f"{category} um" if category.startswith("beside") else f"{category} um2" for category in CATEGORIES]
                               + ["share fF"]) + "\n")
        for net in list(leaves) + upper:
            for neighbour, label, before, after, change, shares, layers in splits[net]["rows"]:
                for layer, values in sorted(layers.items()) or [("-", dict.fromkeys(CATEGORIES, 0.0))]:
                    output.write("\t".join([net, neighbour, label, f"{before:.4f}", f"{after:.4f}", f"{change:.4f}", layer]
                                           + [f"{values[category]:.3f}" for category in CATEGORIES]
                                           + [f"{shares.get(layer, 0.0):.4f}"]) + "\n")
    with open(os.path.join(args.out, "clock_coupling_sinks.tsv"), "w") as output:
        output.write("pin\tleaf net\t1.1 late\tECO late\tpatch coupling reset late\theld nets reset late\tchange ps\n")
        for pin in sorted(common, key=lambda name: -changes[name]):
            output.write(f"{pin}\t{eco_tree.pins[pin]['net']}\t{base_arrivals[pin][0]:.4f}\t{eco_arrivals[pin][0]:.4f}\t"
                         f"{experiments['patch']['tree'].arrivals[pin][0]:.4f}\t{experiments['held']['tree'].arrivals[pin][0]:.4f}\t"
                         f"{1000 * changes[pin]:.1f}\n")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
