#!/usr/bin/env python3
"""Synthesized cell area of the flat netlist by unit, from the Liberty cell areas."""

import argparse
import collections
import re
import sys


class NetlistError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        depth = 0
        cell = None
        cell_depth = 0
        port = None
        port_depth = 0
        for line in text.splitlines():
            line = line.strip()
            opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if opened:
                group, name = opened.groups()
                if group == "cell":
                    cell = cells.setdefault(name, {"area": None, "outputs": set(), "inputs": set(), "sequential": False, "memory": False})
                    cell_depth = depth
                elif cell is not None and group in ("pin", "bus") and depth == cell_depth + 1:
                    port = name
                    port_depth = depth
                elif cell is not None and group in ("ff", "latch"):
                    cell["sequential"] = True
                elif cell is not None and group == "memory":
                    cell["memory"] = True
            elif cell is not None and depth == cell_depth + 1:
                area = re.match(r"area\s*:\s*([0-9.eE+-]+)", line)
                if area:
                    cell["area"] = float(area.group(1))
            if port is not None and depth == port_depth + 1:
                direction = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if direction:
                    kind = "outputs" if direction.group(1) == "output" else "inputs"
                    cell[kind].add(port)
            depth += line.count("{") - line.count("}")
            if port is not None and depth <= port_depth:
                port = None
            if cell is not None and depth <= cell_depth:
                cell = None
    missing = [name for name, cell in cells.items() if cell["area"] is None]
    if missing:
        raise NetlistError(f"no area in the Liberty for {', '.join(sorted(missing)[:5])}")
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, cells):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = []
    outputs = set()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError("netlist ends early")
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' near token {position}")
        return token

    def expression():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(expression())
                separator = take()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise NetlistError(f"unexpected '{separator}' in a concatenation")
        if "'" in token:
            return []
        if position < len(stream) and stream[position] == "[":
            take("[")
            index = take()
            take("]")
            return [f"{token}[{index}]"]
        return [token]

    take("module")
    module = take()
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = ""
            if stream[position] == "[":
                width = "".join(take() for _ in range(5))
            names = [take()]
            while take() == ",":
                names.append(take())
            if keyword == "output":
                for name in names:
                    if width:
                        high, low = (int(value) for value in re.findall(r"\d+", width))
                        outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        outputs.add(name)
            continue
        if keyword == "assign":
            raise NetlistError("assign statements are not expected in the synthesized netlist")
        if keyword not in cells:
            raise NetlistError(f"cell '{keyword}' is not in the Liberty")
        name = take()
        take("(")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"unexpected '{token}' in the pins of {name}")
            pin = take()
            take("(")
            pins[pin] = expression() if stream[position] != ")" else []
            take(")")
        take(";")
        instances.append((name, keyword, pins))
    return module, instances, outputs


ANONYMOUS = re.compile(r"_\d+_$")


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[.*$", "", base)
    unit, _, rest = base.partition(".")
    return unit, rest or unit


def attribute(instances, cells, outputs):
    driver = {}
    for index, (name, cell, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in cells[cell]["outputs"]:
                for net in nets:
                    driver[net] = index

    # A logic cell that synthesis named after no register goes to the register, macro or port
    # nearest downstream of it, counted in cells, so logic shared by units goes to the closest.
    label = [None] * len(instances)
    queue = collections.deque()
    for index, (name, cell, pins) in enumerate(instances):
        if not ANONYMOUS.match(name):
            label[index] = register_group(name)
            queue.append(index)
    for net in sorted(outputs):
        if net in driver and label[driver[net]] is None:
            label[driver[net]] = ("ports", "ports")
            queue.append(driver[net])
    while queue:
        index = queue.popleft()
        name, cell, pins = instances[index]
        for pin, nets in pins.items():
            if pin in cells[cell]["inputs"]:
                for net in nets:
                    source = driver.get(net)
                    if source is not None and label[source] is None:
                        label[source] = label[index]
                        queue.append(source)
    return [group or ("unattributed", "unattributed") for group in label]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--groups", action="append", default=[], metavar="UNIT",
                        help="also list the unit's area by register group")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        module, instances, outputs = read_netlist(arguments.netlist, cells)
    except (NetlistError, OSError) as error:
        print(f"area_by_unit: {error}", file=sys.stderr)
        return 1
    if not instances:
        print("area_by_unit: the netlist holds no cells", file=sys.stderr)
        return 1
    labels = attribute(instances, cells, outputs)

    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    macros = collections.defaultdict(float)
    for (name, cell, pins), (unit, group) in zip(instances, labels):
        area = cells[cell]["area"]
        if not cells[cell]["outputs"] and not cells[cell]["inputs"]:
            raise SystemExit(f"area_by_unit: cell '{cell}' has no pins in the Liberty")
        if cells[cell]["memory"]:
            macros[unit] += area
            continue
        for row in (units[unit], groups[(unit, group)]):
            row[0] += 1
            if cells[cell]["sequential"]:
                row[1] += 1
                row[2] += area
            else:
                row[3] += area

    total = [sum(row[i] for row in units.values()) for i in range(4)]
    print(f"# area of {module} by unit, from {arguments.netlist}")
    print(f"{'unit':<24} {'cells':>7} {'registers':>9} {'register_um2':>13} {'logic_um2':>11} {'total_um2':>11} {'share':>6}")
    for unit, row in sorted(units.items(), key=lambda item: -(item[1][2] + item[1][3])):
        area = row[2] + row[3]
        print(f"{unit:<24} {row[0]:>7} {row[1]:>9} {row[2]:>13.1f} {row[3]:>11.1f} {area:>11.1f} {100 * area / (total[2] + total[3]):>5.1f}%")
    print(f"{'total':<24} {total[0]:>7} {total[1]:>9} {total[2]:>13.1f} {total[3]:>11.1f} {total[2] + total[3]:>11.1f}")
    print(f"macros {sum(1 for name, cell, pins in instances if cells[cell]['memory'])}, {sum(macros.values()):.1f} um2")

    for wanted in arguments.groups:
        rows = [(group, row) for (unit, group), row in groups.items() if unit == wanted]
        if not rows:
            print(f"area_by_unit: no unit {wanted}", file=sys.stderr)
            return 1
        print()
        print(f"# {wanted} by register group")
        print(f"{'group':<32} {'cells':>7} {'registers':>9} {'register_um2':>13} {'logic_um2':>11} {'total_um2':>11}")
        for group, row in sorted(rows, key=lambda item: -(item[1][2] + item[1][3])):
            print(f"{group:<32} {row[0]:>7} {row[1]:>9} {row[2]:>13.1f} {row[3]:>11.1f} {row[2] + row[3]:>11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
