#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import hashlib
import re
import sys

CELL_PREFIX = "sg13g2_"
ASIDE = re.compile(r"^sg13g2_(buf|tie)")
ANONYMOUS = re.compile(r"^_\d+_$")
INDEX = re.compile(r"\[\d+\]")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "reg")


# LIBERTY
def output_pins(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


# NETLIST
def net_names(expression):
    # Concatenations, escaped names and bit selects alike come out as one
    # name per bit; constants connect nothing.
    names = []
    for part in re.split(r"[{},]", expression):
        part = part.strip()
        if not part or re.match(r"^\d+'[bhd]", part):
            continue
        names.append(part.lstrip("\\").strip())
    return names


def read_modules(path):
    modules = {}
    current = None
    statement = []
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "endmodule" and not statement:
            current = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text, statement = " ".join(statement), []
        first = text.split()[0]
        if first == "module":
            current = modules.setdefault(re.match(r"\s*module\s+(\S+?)\s*\(", text).group(1), [])
        elif current is not None and first not in DECLARATIONS:
            current.append(parse_instance(text))
    return modules


def parse_instance(text):
    found = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", text, flags=re.S)
    if not found:
        sys.exit(f"unit_cells: cannot read the instance '{text.strip()[:80]}'")
    cell, name, body = found.groups()
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
        pins[pin] = net_names(expression)
    return {"cell": cell, "name": name.lstrip("\\"), "pins": pins}


# UNITS
def unit_of(path, level, expand):
    # A unit is the instance path through its first module instance (u_*),
    # generate scopes included, or through the second for a unit in expand.
    # What lies in no instance belongs to the level.
    parts = path.split(".")[:-1]
    ends = [index for index, part in enumerate(parts) if part.startswith("u_")]
    if not ends:
        return level
    end = ends[0]
    if INDEX.sub("", ".".join(parts[:end + 1])) in expand and len(ends) > 1:
        end = ends[1]
    return ".".join(parts[:end + 1])


def named_unit(name, level, expand):
    return None if ANONYMOUS.match(name) else unit_of(name, level, expand)


def flat_units(instances, outputs, level, expand):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for number, instance in enumerate(instances):
        for pin, nets in instance["pins"].items():
            for net in nets:
                if pin in outputs.get(instance["cell"], ()):
                    drivers[net].append(number)
                else:
                    loads[net].append(number)

    units = [named_unit(instance["name"], level, expand) for instance in instances]
    how = ["by name" if unit else None for unit in units]

    # Cells that the netlist names by number go with the units of their loads,
    # nearest first, and then with those of their drivers. The largest share
    # wins, and a tie goes to the unit that sorts first.
    def spread(neighbours, label):
        while True:
            chosen = {}
            for number, instance in enumerate(instances):
                if units[number] or instance["cell"] not in outputs:
                    continue
                votes = collections.Counter()
                for other in neighbours(number):
                    if units[other] and instances[other]["cell"] in outputs:
                        votes[units[other]] += 1
                if votes:
                    top = max(votes.values())
                    chosen[number] = (min(unit for unit, count in votes.items() if count == top), len(votes) > 1)
            if not chosen:
                return
            for number, (unit, shared) in chosen.items():
                units[number] = unit
                how[number] = label + (" of several units" if shared else "")

    def fanout(number):
        instance = instances[number]
        for pin, nets in instance["pins"].items():
            if pin in outputs.get(instance["cell"], ()):
                for net in nets:
                    yield from loads[net]

    def fanin(number):
        instance = instances[number]
        for pin, nets in instance["pins"].items():
            if pin not in outputs.get(instance["cell"], ()):
                for net in nets:
                    yield from drivers[net]

    spread(fanout, "by loads")
    spread(fanin, "by drivers")
    for number in range(len(instances)):
        if not units[number]:
            units[number], how[number] = level, "left to the level"
    return units, how


def hierarchical_units(modules, level, expand):
    units, how, cells = [], [], []

    def walk(module, prefix):
        for instance in modules[module]:
            path = prefix + instance["name"]
            if instance["cell"] in modules:
                walk(instance["cell"], path + ".")
            else:
                cells.append(instance)
                units.append(named_unit(path, level, expand) or level)
                how.append("by module")

    walk(level, "")
    return cells, units, how


# TABLE
def count(instances, units, how, level, fold):
    rows = collections.OrderedDict()
    methods = collections.Counter()
    for instance, unit, method in zip(instances, units, how):
        if not instance["cell"].startswith(CELL_PREFIX):
            continue
        key = INDEX.sub("[*]", unit)
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in fold):
            key = unit = level
        row = rows.setdefault(key, {"paths": set(), "cells": 0, "logic": 0})
        row["paths"].add(unit)
        row["cells"] += 1
        row["logic"] += 0 if ASIDE.match(instance["cell"]) else 1
        methods[method] += 1
    order = sorted(rows, key=lambda key: (key == level, key))
    return [(key, rows[key]) for key in order], methods


def main():
    parser = argparse.ArgumentParser(description="Synthesized cells of each unit of a level.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="LEVEL=NETLIST, once for each level")
    parser.add_argument("--liberty", nargs="+", action="extend", default=[],
                        help="Liberty files for the pin directions")
    parser.add_argument("--expand", action="append", default=[], help="unit split into its own instances")
    parser.add_argument("--fold", action="append", default=[], help="units counted with their level")
    parser.add_argument("--repeat", action="append", default=[], help="LEVEL=N, placements of a level")
    parser.add_argument("--planned", action="append", default=[], help="LEVEL=CELLS from the requirement")
    parser.add_argument("--hierarchical", action="store_true", help="netlists keep their modules")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    if not args.hierarchical and not outputs:
        sys.exit("unit_cells: a flat netlist needs Liberty for its pin directions")
    repeat = {key: int(value) for key, value in (item.split("=") for item in args.repeat)}
    planned = {key: int(value) for key, value in (item.split("=") for item in args.planned)}

    tables = []
    for item in args.netlist:
        level, path = item.split("=", 1)
        modules = read_modules(path)
        if level not in modules:
            sys.exit(f"unit_cells: {path} has no module {level}")
        if args.hierarchical:
            instances, units, how = hierarchical_units(modules, level, args.expand)
        else:
            if any(modules[name] for name in modules if name != level):
                sys.exit(f"unit_cells: {path} keeps modules, so it needs --hierarchical")
            instances = modules[level]
            units, how = flat_units(instances, outputs, level, args.expand)
        rows, methods = count(instances, units, how, level, args.fold)
        tables.append((level, path, rows, methods))

    print_tables(tables, repeat, planned, args.rst)
    print_notes(tables)


def print_tables(tables, repeat, planned, rst):
    rows = []
    block_cells = block_logic = block_planned = 0
    for level, path, units, methods in tables:
        cells = sum(row["cells"] for _, row in units)
        logic = sum(row["logic"] for _, row in units)
        times = repeat.get(level, 1)
        block_cells += times * cells
        block_logic += times * logic
        block_planned += times * planned.get(level, 0)
        for unit, row in units:
            parent = unit == level or any(other.startswith(unit + ".") for other, _ in units)
            name = f"{unit} (own)" if parent else unit
            rows.append((level, name, str(len(row["paths"])), f"{row['cells']:,}", f"{row['logic']:,}", ""))
        rows.append((level, "in all", "", f"{cells:,}", f"{logic:,}",
                     f"about {planned[level]:,}" if level in planned else ""))
    parts = [f"{repeat[level]} x {level}" if repeat.get(level, 1) > 1 else level for level, *_ in tables]
    rows.append(("block", " + ".join(parts), "", f"{block_cells:,}", f"{block_logic:,}",
                 f"about {block_planned:,}" if block_planned else ""))

    header = ("level", "unit", "instances", "cells", "logic cells", "planned cells")
    if not rst:
        for row in [header] + rows:
            print(f"{row[0]:<10} {row[1]:<34} {row[2]:>9} {row[3]:>8} {row[4]:>11} {row[5]:>13}")
        return
    sources = " and ".join(f"``{path}`` (sha256 {digest(path)[:12]})" for _, path, _, _ in tables)
    print(f"Generated by ``flow/unit_cells.py`` from {sources}.\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - " + "\n     - ".join(header))
    for level, unit, *figures in rows:
        if level != "block":
            level = f"``{level}``"
            unit = unit if unit == "in all" else re.sub(r"^(\S+)", r"``\1``", unit)
        print(f"   * - {level}")
        for value in [unit] + figures:
            print(f"     - {value}" if value else "     -")


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def print_notes(tables):
    for level, path, units, methods in tables:
        shares = ", ".join(f"{number:,} {method}" for method, number in sorted(methods.items()))
        print(f"{level}: {path}, cells placed {shares}", file=sys.stderr)


if __name__ == "__main__":
    main()
