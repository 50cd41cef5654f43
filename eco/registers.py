import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# LIBERTY
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")


def read_liberty(path, cells):
    """Pin directions of each cell, which pins are clocks, and whether it holds state."""
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"pins": {}, "clocks": set(), "sequential": False})
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(2)
            continue
        match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            cell["pins"][pin] = match.group(1)
        elif pin is not None and re.match(r"^\s*clock\s*:\s*true", line):
            cell["clocks"].add(pin)
        elif SEQUENTIAL.search(line):
            cell["sequential"] = True
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """A flat structural netlist: ports by bit, and cells with their pins by bit."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.vectors = {}
        tokens = TOKEN.findall(re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        while position < len(tokens):
            word = take()
            if word == "module":
                while take() != ";":
                    pass
            elif word in ("input", "output", "wire", "inout"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                names = []
                while True:
                    names.append(name_of(take()))
                    if take() == ";":
                        break
                for name in names:
                    bits = [f"{name}[{bit}]" for bit in bit_range(width)] if width else [name]
                    if width:
                        self.vectors[name] = bits
                    if word == "input":
                        self.inputs += bits
                    elif word == "output":
                        self.outputs += bits
            elif word in ("endmodule", "assign"):
                if word == "assign":
                    raise SystemExit(f"{path}: assign statements are not read")
            else:
                master = word
                name = name_of(take())
                if take() != "(":
                    raise SystemExit(f"{path}: cannot read the cell {name}")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        take()
                        continue
                    take()  # the dot
                    pin = name_of(take())
                    take()  # (
                    nets = []
                    depth = 0
                    while True:
                        word = take()
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        elif word in "{},":
                            continue
                        elif tokens[position] == "[" and not word.startswith("\\"):
                            take()
                            bit = take()
                            take()
                            nets.append(f"{word}[{bit}]")
                        else:
                            nets.append(word)
                    nets = [self.expand(net) for net in nets]
                    nets = [bit for group in nets for bit in group]
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                            pins[f"{pin}[{bit}]"] = net
                take()
                take()  # ;
                self.cells[name] = (master, pins)

    def expand(self, word):
        if re.match(r"^\d+'[bB][01]$", word):
            return ["1'b" + word[-1]]
        name = name_of(word)
        return self.vectors.get(name, [name])


def name_of(word):
    return word[1:] if word.startswith("\\") else word


def bit_range(width):
    high, low = width
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# REGISTERS
def register_name(name):
    """The name of a register without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


class Design:
    """A netlist cut at its registers, macros and ports."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.drivers = {}
        self.registers = {}
        self.macros = {}
        self.logic = {}
        for name, (master, pins) in netlist.cells.items():
            info = cells.get(master)
            if info is None:
                raise SystemExit(f"no Liberty cell {master} for {name}")
            if master.startswith("sg13g2_") and not info["sequential"]:
                self.logic[name] = (master, pins)
                kind = "logic"
            elif master.startswith("sg13g2_"):
                self.registers[register_name(name)] = name
                kind = "register"
            else:
                self.macros[name] = name
                kind = "macro"
            for pin, net in pins.items():
                if direction(info, pin) == "output":
                    self.drivers[net] = (kind, name, pin)
        self.ports = set(netlist.inputs)

    def leaf(self, net):
        """The cut point that drives a net, or None where logic drives it."""
        if net in self.ports:
            return ("port", net)
        if net.startswith("1'b"):
            return ("constant", net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        kind, name, pin = driver
        if kind == "register":
            return ("register", register_name(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def endpoints(self, cells):
        """Every input pin of a register or macro, and every output port, with its net."""
        points = {}
        for key, name in self.registers.items():
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if direction(cells[master], pin) == "input":
                    points[("register", key, pin)] = net
        for name in self.macros:
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if direction(cells[master], pin) == "input":
                    points[("macro", name, pin)] = net
        for port in self.netlist.outputs:
            points[("port", port)] = port
        return points


def direction(info, pin):
    return info["pins"].get(pin, info["pins"].get(pin.split("[")[0]))


def signal(leaf):
    return "q:" + "/".join(leaf[1:])


def point_name(point):
    return "d:" + "/".join(point[1:])


# COMPARISON
def write_cut(design, side, points, inputs, path):
    """The design as one combinational module: cut points as inputs, compared pins as outputs."""

    def mapped(net):
        leaf = design.leaf(net)
        if leaf is None or leaf[0] == "undriven":
            return f"\\n{side}:{net} "
        if leaf[0] == "constant":
            return f"1'b{leaf[1]}"
        return f"\\{signal(leaf)} "

    lines = []
    ports = [f"\\{name} " for name in inputs] + [f"\\{point_name(point)} " for point in points]
    lines.append(f"module side{side} ({', '.join(ports)});")
    lines += [f"  input \\{name} ;" for name in inputs]
    lines += [f"  output \\{point_name(point)} ;" for point in points]
    wires = set()
    for name, (master, pins) in design.logic.items():
        for net in pins.values():
            text = mapped(net)
            if text.startswith("\\n"):
                wires.add(text)
    lines += [f"  wire {wire};" for wire in sorted(wires)]
    for name, (master, pins) in design.logic.items():
        connections = ", ".join(f".{pin}({mapped(net)})" for pin, net in pins.items())
        lines.append(f"  {master} \\c{side}:{name} ({connections});")
    for point in points:
        lines.append(f"  assign \\{point_name(point)} = {mapped(points[point])};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


class Shapes:
    """Structural numbers of nets: two nets with the same number compute the same function."""

    def __init__(self):
        self.numbers = {}

    def number(self, design, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                key = leaf
            else:
                kind, name, pin = design.drivers[current]
                master, pins = design.logic[name]
                inputs = [(pin, other) for pin, other in sorted(pins.items()) if other != current]
                waiting = [other for pin, other in inputs if other not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if master.startswith("sg13g2_buf"):
                    memo[current] = memo[pins["A"]]
                    stack.pop()
                    continue
                function = re.sub(r"_\d+$", "", master)
                key = (function, pin, tuple((pin, memo[other]) for pin, other in inputs))
            memo[current] = self.numbers.setdefault(key, len(self.numbers))
            stack.pop()
        return memo[net]


def compare(released, patched, cells, liberty, yosys, jobs, work):
    before = released.endpoints(cells)
    after = patched.endpoints(cells)
    common = [point for point in after if point in before]

    # Pins whose cones have the same structure need no proof.
    shapes = Shapes()
    memo_before, memo_after = {}, {}
    same = {point for point in common if shapes.number(released, before[point], memo_before) ==
            shapes.number(patched, after[point], memo_after)}
    common = [point for point in common if point not in same]
    if not common:
        return [], before, after, len(same)
    leaves = set()
    for design in (released, patched):
        for net in design.drivers:
            leaf = design.leaf(net)
            if leaf and leaf[0] in ("register", "macro"):
                leaves.add(signal(leaf))
    inputs = sorted(leaves) + [f"q:{port}" for port in sorted(released.ports | patched.ports)]

    # The pins left are proved in slices, one process each, all at once.
    slices = [common[index::jobs] for index in range(jobs)]
    runs = []
    for index, points in enumerate(slices):
        if not points:
            continue
        write_cut(released, 0, {point: before[point] for point in points}, inputs, work / f"released_cut{index}.v")
        write_cut(patched, 1, {point: after[point] for point in points}, inputs, work / f"patched_cut{index}.v")
        script = work / f"compare{index}.ys"
        script.write_text("\n".join([
            f"read_liberty -ignore_miss_func {liberty}",
            f"read_verilog {work / f'released_cut{index}.v'}",
            f"read_verilog {work / f'patched_cut{index}.v'}",
            "flatten side0 side1",
            "equiv_make side0 side1 equiv",
            "hierarchy -top equiv",
            "equiv_simple",
            "equiv_status",
        ]) + "\n")
        log = work / f"compare{index}.log"
        runs.append((log, subprocess.Popen([yosys, "-q", "-l", str(log), "-s", str(script)],
                                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                           stdin=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))))
    unproven = set()
    compared = len(same)
    for log, run in runs:
        run.wait()
        text = log.read_text()
        found = re.search(r"Found (\d+) \$equiv cells", text)
        if run.returncode != 0 or not found:
            raise SystemExit(f"the comparison did not finish, see {log}")
        compared += int(found.group(1))
        unproven |= set(re.findall(r"Unproven \$equiv \S+: \\(d:\S+?)_gold ", text))
    names = {point_name(point): point for point in common}
    changed = sorted(names[name] for name in unproven)
    return changed, before, after, compared


# REPORT
def cell_counts(netlist):
    return collections.Counter(master for master, pins in netlist.cells.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty first, then macros and blocks")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=4, help="proofs that run at once")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    work = Path(options.out)
    work.mkdir(parents=True, exist_ok=True)
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    released = Design(Netlist(options.released), cells)
    patched = Design(Netlist(options.patched), cells)

    changed, before, after, compared = compare(released, patched, cells, options.liberty[0],
                                               options.yosys, options.jobs, work)
    new_registers = sorted(set(patched.registers) - set(released.registers))
    removed = sorted(set(released.registers) - set(patched.registers))
    new_points = [point for point in after if point not in before]
    unmatched = [point for point in new_points if point[0] != "register" or point[1] not in new_registers]
    if unmatched:
        raise SystemExit(f"{len(unmatched)} pins of the patched netlist have no match, such as {unmatched[0]}")
    changed_registers = sorted({point[1] for point in changed if point[0] == "register"})
    points = [list(point) + [""] * (3 - len(point)) for point in changed]
    (work / "registers.json").write_text(json.dumps({"changed": points, "new": new_registers,
                                                      "removed": removed}, indent=1) + "\n")
    with open(work / "registers.txt", "w") as out:
        out.write("# Generated by eco/registers.py\n")
        out.write(f"compared {compared} pins, {len(changed)} differ\n")
        for point in changed:
            out.write(f"changed {' '.join(point)}\n")
        for key in new_registers:
            out.write(f"new register {key} {patched.netlist.cells[patched.registers[key]][0]}\n")
        for key in removed:
            out.write(f"removed register {key}\n")
    with open(work / "cells.txt", "w") as out:
        out.write("# Generated by eco/registers.py: cells of the patched synthesis less the released one\n")
        first, second = cell_counts(released.netlist), cell_counts(patched.netlist)
        for master in sorted(set(first) | set(second)):
            if second[master] != first[master]:
                out.write(f"{master} {first[master]} {second[master]} {second[master] - first[master]:+d}\n")
        out.write(f"total {sum(first.values())} {sum(second.values())} {sum(second.values()) - sum(first.values()):+d}\n")
    print(f"{len(changed_registers)} changed registers ({len(changed)} pins), {len(new_registers)} new, "
          f"{len(removed)} removed")


if __name__ == "__main__":
    main()
