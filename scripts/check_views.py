#!/usr/bin/env python3
"""Pins of a block's abstract LEF against its Liberty views and its netlist's top module."""

import argparse
import gzip
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")


class ViewError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# LEF

def read_lef(path, macro):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if macro is None:
        if len(macros) != 1:
            raise ViewError(f"{path} has macros {macros}; name one with --top")
        macro = macros[0]
    body = re.search(r"^\s*MACRO[ \t]+%s[ \t]*$(.*?)^\s*END[ \t]+%s[ \t]*$" % (re.escape(macro), re.escape(macro)),
                     text, re.M | re.S)
    if not body:
        raise ViewError(f"{path} has no macro {macro}")
    pins = {}
    supplies = set()
    for match in re.finditer(r"^\s*PIN[ \t]+(\S+)[ \t]*$(.*?)^\s*END[ \t]+(\S+)[ \t]*$", body.group(1), re.M | re.S):
        name, block, end = match.groups()
        if end != name:
            raise ViewError(f"{path}: PIN {name} closed by END {end}")
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        use = re.search(r"\bUSE\s+(\w+)", block)
        # Supplies are matched by name only, in views that carry them at all, because OpenSTA's
        # write_timing_model gives them as plain inputs.
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if not direction:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise ViewError(f"{path}: macro {macro} has no signal pins")
    return macro, pins, supplies


# Liberty

def liberty_groups(text, path):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\([^;{}]*\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}: unparsed Liberty near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(6):
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces in Liberty")
            stack.pop()
    if len(stack) != 1:
        raise ViewError(f"{path}: Liberty ends inside a group")
    return root


def read_liberty(path, cell_name, supplies):
    root = liberty_groups(read_text(path), path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            try:
                types[group[1]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError(f"{path}: bus type {group[1]} has no bit range")
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells named {cell_name}")
    pins = {}
    buses = {}
    supply_pins = set()
    for group in cells[0][3]:
        kind, name, attributes, children = group
        if kind == "pg_pin":
            supply_pins.add(name)
        elif kind == "pin":
            if name in supplies:
                supply_pins.add(name)
                continue
            if "direction" not in attributes:
                raise ViewError(f"{path}: pin {name} has no direction")
            pins[name] = attributes["direction"]
        elif kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {name} has an undefined bus_type {bus_type}")
            buses[name] = types[bus_type]
            for child in children:
                if child[0] != "pin":
                    continue
                direction = child[2].get("direction", attributes.get("direction"))
                if direction is None:
                    raise ViewError(f"{path}: pin {child[1]} has no direction")
                bits = expand_bus_pin(child[1], name, path)
                for bit in bits:
                    pins[bit] = direction
    return pins, buses, supply_pins


def expand_bus_pin(pin, bus, path):
    whole = re.match(r"^(\w+)\[(\d+)(?::(\d+))?\]$", pin)
    if whole and whole.group(1) == bus:
        first = int(whole.group(2))
        last = int(whole.group(3)) if whole.group(3) else first
        step = 1 if last >= first else -1
        return [f"{bus}[{index}]" for index in range(first, last + step, step)]
    if pin == bus:
        return []
    raise ViewError(f"{path}: pin {pin} inside bus {bus}")


# Verilog

def read_netlist(path, module):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not body:
        raise ViewError(f"{path} has no module {module}")
    pins = {}
    buses = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:(?:wire|reg|logic|tri)\s+)?(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
        r"((?:\\\S+|[A-Za-z_][\w$]*)(?:\s*,\s*(?!input|output|inout)(?:\\\S+|[A-Za-z_][\w$]*))*)")
    for match in declaration.finditer(body.group(1)):
        direction, msb, lsb, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name.lstrip("\\")
            if msb is None:
                pins[name] = direction
                continue
            msb_value, lsb_value = int(msb), int(lsb)
            buses[name] = (msb_value, lsb_value)
            step = 1 if lsb_value >= msb_value else -1
            for index in range(msb_value, lsb_value + step, step):
                pins[f"{name}[{index}]"] = direction
    if not pins:
        raise ViewError(f"{path}: module {module} declares no ports")
    return pins, buses


# Comparison

def lef_buses(pins, path):
    indices = {}
    for name in pins:
        bit = BIT.match(name)
        if bit:
            indices.setdefault(bit.group(1), []).append(int(bit.group(2)))
    buses = {}
    for name, bits in indices.items():
        bits.sort()
        if bits != list(range(bits[0], bits[-1] + 1)):
            raise ViewError(f"{path}: bus {name} has gaps in its bits")
        buses[name] = (bits[-1], bits[0])
    return buses


def width(bit_range):
    return abs(bit_range[0] - bit_range[1]) + 1


def compare(label, lef_pins, lef_bus, pins, buses, problems):
    for name, direction in sorted(lef_pins.items()):
        if name not in pins:
            problems.append(f"{label}: no pin {name} (LEF {direction})")
        elif pins[name] != direction:
            problems.append(f"{label}: pin {name} is {pins[name]}, LEF {direction}")
    for name in sorted(set(pins) - set(lef_pins)):
        problems.append(f"{label}: pin {name} ({pins[name]}) is not in the LEF")
    for name, bit_range in sorted(lef_bus.items()):
        if name not in buses:
            if any(BIT.match(pin) and BIT.match(pin).group(1) == name for pin in pins):
                problems.append(f"{label}: {name} is not declared as a bus")
            continue
        if width(buses[name]) != width(bit_range):
            problems.append(f"{label}: bus {name} is {width(buses[name])} bits wide, LEF {width(bit_range)}")
        elif sorted(buses[name]) != sorted(bit_range):
            problems.append(f"{label}: bus {name} is [{buses[name][0]}:{buses[name][1]}], LEF [{bit_range[0]}:{bit_range[1]}]")
    for name in sorted(set(buses) - set(lef_bus)):
        problems.append(f"{label}: bus {name} is not in the LEF")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 when the views agree, 1 on a mismatch, 2 when a view can't be read.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", help="macro, cell and module name (default: the LEF's one macro)")
    arguments = parser.parse_args()

    problems = []
    try:
        top, lef_pins, supplies = read_lef(arguments.lef, arguments.top)
        lef_bus = lef_buses(lef_pins, arguments.lef)
        for path in arguments.liberty:
            pins, buses, supply_pins = read_liberty(path, top, supplies)
            compare(path, lef_pins, lef_bus, pins, buses, problems)
            if supply_pins and supply_pins != supplies:
                problems.append(f"{path}: supplies {sorted(supply_pins)}, LEF {sorted(supplies)}")
        for path in arguments.netlist:
            pins, buses = read_netlist(path, top)
            supply_pins = {name for name in pins if name in supplies}
            for name in supply_pins:
                del pins[name]
            compare(path, lef_pins, lef_bus, pins, buses, problems)
            if supply_pins and supply_pins != supplies:
                problems.append(f"{path}: supplies {sorted(supply_pins)}, LEF {sorted(supplies)}")
    except ViewError as error:
        print(f"check_views: {error}", file=sys.stderr)
        print("VIEW CHECK ERROR")
        return 2

    for problem in problems:
        print(f"mismatch: {problem}")
    views = len(arguments.liberty) + len(arguments.netlist)
    print(f"check_views: {top}, {len(lef_pins)} signal pins in {len(lef_bus)} buses and "
          f"{len(lef_pins) - sum(width(r) for r in lef_bus.values())} single pins, supplies "
          f"{', '.join(sorted(supplies)) or 'none'}, against {views} views: {len(problems)} mismatches")
    if problems:
        print("VIEW CHECK FAIL")
        return 1
    print("VIEW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
