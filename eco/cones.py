import argparse
import collections
import itertools
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from registers import Netlist, direction, read_liberty, register_name  # noqa: E402


# CELL FUNCTIONS
def read_functions(path):
    """Output pin functions of the kit's combinational cells, by cell and pin."""
    functions = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = functions.setdefault(match.group(1), {})
            continue
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'^\s*function\s*:\s*"([^"]+)"', line)
        if match and cell is not None:
            cell[pin] = match.group(1)
    return functions


def evaluate(text, values):
    """A Liberty function of the pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        word = take()
        if word == "!":
            return 1 - atom()
        if word == "(":
            value = either()
            take()
        elif word in ("0", "1"):
            value = int(word)
        else:
            value = values[word]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = atom()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= atom()
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value ^= both()
            else:
                value |= both()
        return value

    return either()


def truth_tables(functions, cells):
    """Each combinational cell as its input pins and a table per output pin."""
    tables = {}
    for master, outputs in functions.items():
        info = cells.get(master)
        if info is None or info["sequential"] or not outputs:
            continue
        inputs = sorted(pin for pin, way in info["pins"].items() if way == "input")
        if len(inputs) > 6 or any(re.search(r"\bIQN?\b", text) for text in outputs.values()):
            continue
        table = {}
        for pin, text in outputs.items():
            bits = 0
            for index in range(1 << len(inputs)):
                values = {name: (index >> bit) & 1 for bit, name in enumerate(inputs)}
                bits |= evaluate(text, values) << index
            table[pin] = bits
        tables[master] = (inputs, table)
    return tables


# STRUCTURAL HASH
# A signal is 2 * node + inversion, and node 0 is the constant 0. A gate's node
# holds its table with the inversions of its inputs folded in, its inputs merged
# and sorted, and an output inversion taken out, so buffers, inverter pairs,
# drive strengths and swapped pins leave a net's signal as it was.
class Nodes:
    def __init__(self):
        self.keys = {("constant",): 0}
        self.list = [("constant",)]
        self.aliases = {}      # node -> signal of a proven equal release node

    def alias(self, signal):
        node = signal >> 1
        if node in self.aliases:
            return self.aliases[node] ^ (signal & 1)
        return signal

    def intern(self, key):
        node = self.keys.get(key)
        if node is None:
            node = len(self.list)
            self.keys[key] = node
            self.list.append(key)
        return node

    def leaf(self, *key):
        return 2 * self.intern(("leaf",) + key)

    def gate(self, table, signals):
        """The signal of a table over input signals, input 0 at bit 0."""
        signals = [self.alias(signal) for signal in signals]
        # Constants and inversions of inputs go into the table.
        ids = []
        for signal in signals:
            if signal >> 1 not in ids and signal >> 1 != 0:
                ids.append(signal >> 1)
        ids.sort()
        bits = 0
        for index in range(1 << len(ids)):
            values = {node: (index >> bit) & 1 for bit, node in enumerate(ids)}
            row = 0
            for bit, signal in enumerate(signals):
                value = 0 if signal >> 1 == 0 else values[signal >> 1]
                row |= (value ^ (signal & 1)) << bit
            bits |= ((table >> row) & 1) << index
        # Inputs that the table does not read are dropped.
        for bit in reversed(range(len(ids))):
            if all(((bits >> index) & 1) == ((bits >> (index ^ (1 << bit))) & 1) for index in range(1 << len(ids))):
                kept = 0
                position = 0
                for index in range(1 << len(ids)):
                    if not (index >> bit) & 1:
                        kept |= ((bits >> index) & 1) << position
                        position += 1
                bits = kept
                del ids[bit]
        if not ids:
            return bits & 1
        if len(ids) == 1 and bits in (1, 2):
            return 2 * ids[0] + (1 if bits == 1 else 0)
        inverted = bits & 1
        if inverted:
            bits ^= (1 << (1 << len(ids))) - 1
        return self.alias(2 * self.intern(("gate", bits, tuple(ids))) + inverted)


class Side:
    """A netlist as seen by the hash: its cells by kind and the driver of each net."""

    def __init__(self, netlist, cells, tables, name):
        self.netlist = netlist
        self.name = name
        self.drivers = {}
        self.readers = collections.defaultdict(list)
        self.kind = {}
        self.registers = {}
        for inst, (master, pins) in netlist.cells.items():
            info = cells.get(master)
            if info is None:
                if not pins:
                    continue
                raise SystemExit(f"no Liberty cell {master} for {inst}")
            if master in tables:
                kind = "logic"
            elif master.startswith("sg13g2_") and info["sequential"]:
                kind = "register"
                self.registers[register_name(inst)] = inst
            elif master.startswith("sg13g2_"):
                kind = "other"
            else:
                kind = "macro"
            self.kind[inst] = kind
            for pin, net in pins.items():
                way = direction(info, pin)
                if way == "output":
                    self.drivers[net] = (inst, pin)
                elif way == "input":
                    self.readers[net].append((inst, pin))
        self.ports = set(netlist.inputs)
        self.outputs = list(netlist.outputs)

    def leaf_key(self, net):
        """The leaf that drives a net, or None where a logic cell does."""
        if net in self.ports:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", self.name, net)
        inst, pin = driver
        kind = self.kind[inst]
        if kind == "register":
            return ("register", register_name(inst), pin)
        if kind == "macro":
            return ("macro", inst, pin)
        if kind == "other":
            return ("other", self.name, inst, pin)
        return None


def hash_side(side, nodes, tables, override=None):
    """The signal of every net that a cell drives or reads."""
    override = override or {}
    signals = {}
    open_nets = set()
    nets = set(side.drivers) | set(side.readers) | set(side.outputs)
    for start in nets:
        if start in signals:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in signals:
                continue
            key = side.leaf_key(net)
            if key is not None:
                if key[0] == "constant":
                    signals[net] = key[1]
                elif key in override:
                    signals[net] = override[key]
                else:
                    signals[net] = nodes.leaf(*key)
                continue
            inst, pin = side.drivers[net]
            master, pins = side.netlist.cells[inst]
            inputs, table = tables[master]
            if expanded:
                open_nets.discard(net)
                signals[net] = nodes.gate(table[pin], [signals[pins[name]] for name in inputs])
                continue
            if net in open_nets:
                raise SystemExit(f"{side.name}: a loop through {inst}")
            open_nets.add(net)
            stack.append((net, True))
            for name in inputs:
                other = pins.get(name)
                if other is None:
                    raise SystemExit(f"{side.name}: {inst} has an open input {name}")
                if other not in signals:
                    stack.append((other, False))
    return signals


# FUNCTIONAL MATCH
# Patched nets that no release net equals in structure are simulated with
# the release on the same random leaf values. A pair with equal values is
# proved by SAT on the two netlists cut at their leaves, and a proved pair
# counts as one signal from then on.
WIDTH = 2048
MASK = (1 << WIDTH) - 1


def compile_functions(functions, tables):
    code = {}
    for master, (inputs, table) in tables.items():
        for pin, text in functions[master].items():
            if pin not in table:
                continue
            words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]", text)
            expression = []
            for word in words:
                if word in inputs:
                    expression.append(f"v[{inputs.index(word)}]")
                elif word == "!":
                    expression.append("~")
                elif word in ("*", "&"):
                    expression.append("&")
                elif word in ("+", "|"):
                    expression.append("|")
                elif word == "1":
                    expression.append("MASK")
                else:
                    expression.append(word)
            code[(master, pin)] = eval("lambda v: (" + " ".join(expression) + ") & MASK")
    return code


def leaf_value(key):
    import hashlib
    import random
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def simulate(side, tables, code):
    values = {}
    open_nets = set()
    nets = set(side.drivers) | set(side.readers) | set(side.outputs)
    for start in nets:
        if start in values:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            key = side.leaf_key(net)
            if key is not None:
                values[net] = (MASK if key[1] else 0) if key[0] == "constant" else leaf_value(key)
                continue
            inst, pin = side.drivers[net]
            master, pins = side.netlist.cells[inst]
            inputs = tables[master][0]
            if expanded:
                values[net] = code[(master, pin)]([values[pins[name]] for name in inputs])
                continue
            open_nets.add(net)
            stack.append((net, True))
            stack.extend((pins[name], False) for name in inputs if pins[name] not in values)
    return values


def cut_name(side, net, prefix):
    key = side.leaf_key(net)
    if key is None:
        return f"\\{prefix}:{net} "
    if key[0] == "constant":
        return f"1'b{key[1]}"
    return "\\l:" + "/".join(str(part) for part in key) + " "


def cut_leaves(side):
    leaves = set()
    for inst, kind in side.kind.items():
        if kind == "logic":
            for net in side.netlist.cells[inst][1].values():
                if side.leaf_key(net) is not None and side.leaf_key(net)[0] != "constant":
                    leaves.add(cut_name(side, net, ""))
    return leaves


def write_cut(side, points, leaves, path, module, prefix):
    """The logic of a netlist as a module of its leaves, with named nets as outputs."""
    wires = set()
    lines = []
    for inst, kind in side.kind.items():
        if kind != "logic":
            continue
        master, pins = side.netlist.cells[inst]
        for net in pins.values():
            if side.leaf_key(net) is None:
                wires.add(cut_name(side, net, prefix))
        connections = ", ".join(f".{pin}({cut_name(side, net, prefix)})" for pin, net in pins.items())
        lines.append(f"  {master} \\{prefix}c:{inst} ({connections});")
    outputs = []
    for label, net, inverted in points:
        outputs.append(f"\\{label} ")
        lines.append(f"  assign \\{label}  = {'~' if inverted else ''}{cut_name(side, net, prefix)};")
    head = [f"module {module} ({', '.join(sorted(leaves) + outputs)});"]
    head += [f"  input {leaf};" for leaf in sorted(leaves)]
    head += [f"  output {output};" for output in outputs]
    head += [f"  wire {wire};" for wire in sorted(wires)]
    Path(path).write_text("\n".join(head + lines + ["endmodule"]) + "\n")


def prove(release, patched, pairs, liberty, yosys, jobs, work):
    """The pairs (patched net, release net, inverted) that SAT proves equal."""
    import os
    import subprocess
    work.mkdir(parents=True, exist_ok=True)
    leaves = cut_leaves(release) | cut_leaves(patched)
    runs = []
    for index in range(jobs):
        chunk = list(enumerate(pairs))[index::jobs]
        if not chunk:
            continue
        write_cut(release, [(f"p:{number}", pair[1], False) for number, pair in chunk], leaves,
                  work / f"release{index}.v", "gold", "r")
        write_cut(patched, [(f"p:{number}", pair[0], pair[2]) for number, pair in chunk], leaves,
                  work / f"patched{index}.v", "gate", "p")
        script = work / f"prove{index}.ys"
        script.write_text("\n".join([
            f"read_liberty -ignore_miss_func {liberty}",
            f"read_verilog {work / f'release{index}.v'}",
            f"read_verilog {work / f'patched{index}.v'}",
            "flatten gold gate",
            "equiv_make gold gate equiv",
            "hierarchy -top equiv",
            "equiv_simple",
            "equiv_status",
        ]) + "\n")
        log = work / f"prove{index}.log"
        runs.append((log, [number for number, pair in chunk], subprocess.Popen(
            [yosys, "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
            stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))))
    proven = []
    for log, numbers, run in runs:
        run.wait()
        text = log.read_text()
        if run.returncode != 0 or "Found" not in text:
            raise SystemExit(f"the proof did not finish, see {log}")
        unproven = {int(found) for found in re.findall(r"Unproven \$equiv \S+: \\p:(\d+)_gold ", text)}
        proven += [number for number in numbers if number not in unproven]
    return [pairs[number] for number in sorted(proven)]


def functional_matches(release, patched, tables, functions, nodes, signals_r, signals_p, liberty, yosys, jobs, work):
    code = compile_functions(functions, tables)
    values_r = simulate(release, tables, code)
    values_p = simulate(patched, tables, code)
    by_value = {}
    for net, value in values_r.items():
        if net not in release.drivers or release.kind.get(release.drivers[net][0]) != "logic":
            continue
        if value in (0, MASK):
            continue
        by_value.setdefault(value, net)
        by_value.setdefault(value ^ MASK | (1 << WIDTH), net)
    known = set(signals_r.values())
    known |= {signal ^ 1 for signal in known}
    pairs = []
    seen = set()
    for net, value in values_p.items():
        signal = signals_p[net]
        if signal in known or signal >> 1 in seen or patched.leaf_key(net) is not None:
            continue
        if value in by_value:
            pairs.append((net, by_value[value], False))
        elif (value | (1 << WIDTH)) in by_value:
            pairs.append((net, by_value[value | (1 << WIDTH)], True))
        else:
            continue
        seen.add(signal >> 1)
    proven = prove(release, patched, pairs, liberty, yosys, jobs, work) if pairs else []
    for net_p, net_r, inverted in proven:
        signal = signals_p[net_p]
        nodes.aliases[signal >> 1] = signals_r[net_r] ^ (signal & 1) ^ (1 if inverted else 0)
    return len(pairs), len(proven)


# PLAN
class Plan:
    """The edits on the release: new cells, moved pins and new registers."""

    def __init__(self, release, patched, nodes, tables, cells, available):
        self.release = release
        self.patched = patched
        self.nodes = nodes
        self.tables = tables
        self.cells = cells
        self.available = available     # signal -> release nets that carry it
        self.made = {}                 # signal -> source of a new cell
        self.new_cells = []            # [master, {pin: source}, patched name]
        self.by_signal = {}            # patched signal -> a patched net that carries it
        self.inverter = "sg13g2_inv_1"
        self.ties = {0: "sg13g2_tielo", 1: "sg13g2_tiehi"}
        self.new_register_nets = {}    # register leaf signal -> source

    def source(self, signal, signals_p):
        """A source that carries a patched signal, made from release nets and new cells."""
        if signal in self.made:
            return self.made[signal]
        if signal in self.available:
            return ["signal", signal]
        if signal in self.new_register_nets:
            return self.new_register_nets[signal]
        if signal in (0, 1):
            index = len(self.new_cells)
            self.new_cells.append([self.ties[signal], {}, "tie"])
            made = ["cell", index, "L_HI" if signal else "L_LO"]
            self.made[signal] = made
            return made
        if signal ^ 1 in self.available or signal ^ 1 in self.new_register_nets or signal ^ 1 in self.made:
            inner = self.source(signal ^ 1, signals_p)
            index = len(self.new_cells)
            self.new_cells.append([self.inverter, {"A": inner}, "inverter"])
            made = ["cell", index, "Y"]
            self.made[signal] = made
            return made
        net = self.by_signal.get(signal)
        inverted = False
        if net is None:
            net = self.by_signal.get(signal ^ 1)
            inverted = True
        if net is None:
            raise SystemExit(f"no patched net carries signal {signal}")
        inst, pin = self.patched.drivers[net]
        master, pins = self.patched.netlist.cells[inst]
        kind = self.patched.kind[inst]
        # A register or macro pin that the release leaves open gets a net.
        if kind == "register" and register_name(inst) in self.release.registers and not inverted:
            made = ["pin", self.release.registers[register_name(inst)], pin]
            self.made[signal] = made
            return made
        if kind == "macro" and inst in self.release.kind and not inverted:
            made = ["pin", inst, pin]
            self.made[signal] = made
            return made
        if kind != "logic" and not inverted:
            raise SystemExit(f"the patched signal of {net} comes from {inst}, which the release lacks")
        inputs, table = self.tables[master]
        if inverted:
            inner = self.source(signal ^ 1, signals_p)
            index = len(self.new_cells)
            self.new_cells.append([self.inverter, {"A": inner}, "inverter"])
            made = ["cell", index, "Y"]
            self.made[signal] = made
            return made
        index = len(self.new_cells)
        entry = [master, {}, inst]
        self.new_cells.append(entry)
        made = ["cell", index, pin]
        self.made[signal] = made
        for name in inputs:
            entry[1][name] = self.source(signals_p[pins[name]], signals_p)
        return made


def nets_of(side, signals):
    table = collections.defaultdict(list)
    for net, signal in signals.items():
        table[signal].append(net)
    return table


def release_source(side, net, tables=None):
    """How the layout finds a release net: by its driver or its port, with the
    number of buffers between it and the cell that makes its signal."""
    if net in side.ports:
        return ["port", net, 0]
    inst, pin = side.drivers[net]
    depth = 0
    while tables is not None and side.kind.get(inst) == "logic" and is_buffer(side, tables, inst) and depth < 64:
        master, pins = side.netlist.cells[inst]
        source = pins[tables[master][0][0]]
        if source not in side.drivers:
            break
        inst = side.drivers[source][0]
        depth += 1
    return ["pin", side.drivers[net][0], pin, depth]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's final netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesis")
    parser.add_argument("--registers", required=True, help="changes found by eco/registers.py")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty first, then macros and blocks")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=4, help="proofs that run at once")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    tables = truth_tables(read_functions(options.liberty[0]), cells)
    release = Side(Netlist(options.release), cells, tables, "release")
    patched = Side(Netlist(options.patched), cells, tables, "patched")
    nodes = Nodes()
    signals_r = hash_side(release, nodes, tables)
    signals_p = hash_side(patched, nodes, tables)
    functions = read_functions(options.liberty[0])
    candidates_count, proven_count = functional_matches(
        release, patched, tables, functions, nodes, signals_r, signals_p, options.liberty[0],
        options.yosys, options.jobs, Path(options.out) / "proof")
    signals_r = hash_side(release, nodes, tables)
    signals_p = hash_side(patched, nodes, tables)
    changes = json.loads(Path(options.registers).read_text())
    new_keys = set(changes["new"])
    removed_keys = set(changes["removed"])

    # ENDPOINTS
    # Every input pin of a register, clock gate and macro, and every output
    # port, by the register's name without its kind suffix.
    def endpoints(side):
        points = {}
        for inst, kind in side.kind.items():
            if kind not in ("register", "macro"):
                continue
            master, pins = side.netlist.cells[inst]
            key = register_name(inst) if kind == "register" else inst
            for pin, net in pins.items():
                if direction(cells[master], pin) == "input":
                    points[(kind, key, pin)] = net
        for port in side.outputs:
            points[("port", port, "")] = port
        return points

    ends_r = endpoints(release)
    ends_p = endpoints(patched)
    clock_pins = {(kind, key, pin) for (kind, key, pin) in ends_p
                  if kind == "register" and pin in cells[patched.netlist.cells[patched.registers[key]][0]]["clocks"]}
    changed = {tuple(point) for point in changes["changed"]}
    same = 0
    for point, net in ends_p.items():
        if point in clock_pins or point[1] in new_keys:
            continue
        if point not in ends_r:
            raise SystemExit(f"the release has no pin {point}")
        if signals_p[net] == signals_r[ends_r[point]]:
            same += 1
            changed.discard(point)
    targets = sorted(point for point in changed if point not in clock_pins)

    # INSERTED REGISTERS
    # A new register whose input is a release net stands in for that net in the
    # release gates that the patched netlist keeps with the register in its place.
    available = nets_of(release, signals_r)
    standins = {}
    for key in sorted(new_keys):
        inst = patched.registers[key]
        master, pins = patched.netlist.cells[inst]
        data = pins.get("D")
        if data is not None and signals_p[data] in available and signals_p[data] > 1:
            standins[("register", key, "Q")] = signals_p[data]
    signals_s = hash_side(patched, nodes, tables, override=standins) if standins else dict(signals_p)

    # A release signal that the stand-ins give is taken over when the patched
    # netlist no longer needs it itself and every patched net with it agrees on
    # its new signal.
    needed = set(signals_p.values())
    needed |= {signal ^ 1 for signal in needed}
    takeover = {}
    clashes = set()
    for net, signal in signals_s.items():
        plain = signals_p[net]
        if plain == signal:
            continue
        for old, new in ((signal, plain), (signal ^ 1, plain ^ 1)):
            if takeover.get(old, new) != new:
                clashes.add(old)
            takeover[old] = new
    takeover = {old: new for old, new in takeover.items()
                if old not in clashes and old not in needed and old in available}

    changed_domain = set()
    for net, signal in signals_s.items():
        if signals_p[net] != signal:
            changed_domain |= {signal, signal ^ 1}
    standin_of = {}
    for key, signal in standins.items():
        standin_of[signal] = nodes.leaf(*key)
        standin_of[signal ^ 1] = nodes.leaf(*key) ^ 1

    # TAKEN-OVER GATES
    # Each release gate whose signal is taken over keeps its place and has the
    # inputs that read a stand-in's net moved to the stand-in register. A gate
    # stays taken only while each other input is unchanged or comes from a
    # taken gate, and a check of the whole edit drops the gates of any pin
    # that comes out wrong.
    candidates = {}
    for net, signal in signals_r.items():
        if signal in takeover and net in release.drivers:
            inst, pin = release.drivers[net]
            if release.kind[inst] == "logic" and not is_buffer(release, tables, inst):
                candidates[inst] = signal
    refused = set()
    for attempt in range(8):
        taken = {inst: signal for inst, signal in candidates.items() if inst not in refused}
        while True:
            dropped = [inst for inst in taken if not takeable(release, tables, taken, inst, signals_r,
                                                              standin_of, takeover, changed_domain)]
            if not dropped:
                break
            for inst in dropped:
                del taken[inst]
        result = build(release, patched, cells, tables, nodes, signals_r, signals_p, taken, takeover,
                       standin_of, targets, new_keys, ends_p)
        wrong, suspects = check(release, patched, cells, tables, result, removed_keys, ends_r, ends_p,
                                signals_r, signals_p, set(targets), clock_pins, new_keys, set(taken))
        if not wrong:
            break
        for point, why in wrong[:5]:
            print(f"round {attempt}: wrong {why}: {point}")
        if not suspects:
            raise SystemExit(f"{len(wrong)} pins of the edited release are wrong")
        refused |= suspects
    else:
        raise SystemExit("the taken-over gates did not settle")
    plan, rewires, new_registers, moved_pins = result
    edited = sum(1 for point in ends_p if point not in clock_pins)

    clock_rewires = []
    for point in sorted(clock_pins):
        kind, key, pin = point
        if key in new_keys:
            continue
        if signals_p[ends_p[point]] != signals_r[ends_r[point]]:
            clock_rewires.append([release.registers[key], pin, clock_of(release, patched, tables, ends_p[point])])

    plan_file = {
        "new_cells": plan.new_cells,
        "rewires": rewires,
        "new_registers": new_registers,
        "clock_rewires": clock_rewires,
        "removed_registers": [release.registers[key] for key in sorted(removed_keys)],
    }
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(plan_file, plan.available, out / "edits.tcl")
    summary = collections.Counter(entry[2] if entry[2] in ("tie", "inverter") else "copied" for entry in plan.new_cells)
    lines = [
        "# Generated by eco/cones.py",
        f"pins compared {len(ends_p)}, same structure {same}, changed {len(targets)}",
        f"clock pins changed {len(clock_rewires)}",
        f"new registers {len(new_registers)}",
        f"removed registers {len(removed_keys)}",
        f"patched nets equal to a release net in simulation {candidates_count}, proved {proven_count}",
        f"stand-in registers {len(standins)}",
        f"release gates taken over {len(taken)}, their inputs moved {len(moved_pins)}, refused {len(refused)}",
        f"new cells {len(plan.new_cells)} (copied {summary['copied']}, inverters {summary['inverter']}, ties {summary['tie']})",
        f"patched cells {sum(1 for kind in patched.kind.values() if kind == 'logic')}",
        f"pins checked {edited}",
    ]
    (out / "cones.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


def clock_of(release, patched, tables, net):
    """The clock source of a patched clock pin, a gate by its name in the layout."""
    kind, key = clock_source(patched, tables, net)
    if kind == "gate":
        return ["gate", release.registers.get(key, patched.registers[key])]
    return [kind, key]


def clock_source(side, tables, net):
    """The port or clock gate that drives a clock pin, through buffers."""
    for depth in range(32):
        key = side.leaf_key(net)
        if key is not None:
            if key[0] == "port":
                return ["port", key[1]]
            if key[0] == "register" and key[2] == "GCLK":
                return ["gate", key[1]]
            raise SystemExit(f"a clock pin is reached from {key}")
        inst, pin = side.drivers[net]
        master, pins = side.netlist.cells[inst]
        inputs, table = tables[master]
        if len(inputs) != 1 or table[pin] != 2:
            raise SystemExit(f"a clock passes {master} {inst}")
        net = pins[inputs[0]]
    raise SystemExit("a clock path is too deep")


def is_buffer(side, tables, inst):
    master, pins = side.netlist.cells[inst]
    inputs, table = tables[master]
    return len(inputs) == 1 and len(table) == 1 and list(table.values())[0] == 2


def root_driver(side, tables, net):
    """The cell that drives a net, through buffers, or None for a port or leaf."""
    for depth in range(64):
        driver = side.drivers.get(net)
        if driver is None or side.kind[driver[0]] != "logic":
            return None
        if not is_buffer(side, tables, driver[0]):
            return driver[0]
        master, pins = side.netlist.cells[driver[0]]
        net = pins[tables[master][0][0]]
    return None


def takeable(release, tables, taken, inst, signals_r, standin_of, takeover, changed_domain):
    master, pins = release.netlist.cells[inst]
    inputs, table = tables[master]
    for name in inputs:
        old = signals_r[pins[name]]
        if old in standin_of:
            continue
        if old in takeover:
            if root_driver(release, tables, pins[name]) not in taken:
                return False
            continue
        if old in changed_domain:
            return False
    return True


def build(release, patched, cells, tables, nodes, signals_r, signals_p, taken, takeover,
          standin_of, targets, new_keys, ends_p):
    """The sources of every changed pin, with the taken-over gates in place."""
    moved_pins = []
    for inst in sorted(taken):
        master, pins = release.netlist.cells[inst]
        for name in tables[master][0]:
            old = signals_r[pins[name]]
            if old in standin_of and old not in takeover:
                moved_pins.append([inst, name, standin_of[old]])

    # AVAILABLE SIGNALS
    # Nets downstream of a taken-over gate carry other signals, and only those
    # of the taken-over gates themselves and their buffers are offered, with
    # the patched signal.
    tainted = set()
    frontier = [net for net, (inst, pin) in release.drivers.items() if inst in taken]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in release.readers.get(net, []):
            if release.kind.get(inst) != "logic":
                continue
            master, pins = release.netlist.cells[inst]
            for other, value in pins.items():
                if direction(cells[master], other) == "output":
                    frontier.append(value)
    offered = collections.defaultdict(list)
    for net, signal in signals_r.items():
        if net not in release.drivers and net not in release.ports:
            continue
        if net in tainted:
            root = root_driver(release, tables, net)
            if root in taken:
                offered[takeover[signal]].append(release_source(release, net, tables))
            continue
        key = release.leaf_key(net)
        if signal <= 1 or (key is not None and key[0] in ("undriven", "other")):
            continue
        offered[signal].append(release_source(release, net, tables))

    plan = Plan(release, patched, nodes, tables, cells, dict(offered))
    # A signal is copied from a cell whose inputs all come before it, so that
    # no copy can reach itself through a net of the same signal.
    for net, signal in signals_p.items():
        key = patched.leaf_key(net)
        if key is not None:
            if key[0] != "constant":
                plan.by_signal.setdefault(signal, net)
            continue
        inst, pin = patched.drivers[net]
        master, pins = patched.netlist.cells[inst]
        if all(signals_p[pins[name]] >> 1 < signal >> 1 for name in tables[master][0]):
            plan.by_signal.setdefault(signal, net)
    for key in sorted(new_keys):
        inst = patched.registers[key]
        master, pins = patched.netlist.cells[inst]
        for pin, net in pins.items():
            if direction(cells[master], pin) == "output":
                plan.new_register_nets[signals_p[net]] = ["register", key, pin]

    # NEW CONES
    # Changed pins, pins of new registers and the moved inputs of taken-over
    # gates get their patched signal from the release's nets where one carries
    # it, and from copies of the patched cells where none does.
    rewires = []
    for point in targets:
        kind, key, pin = point
        rewires.append([kind, release.registers[key] if kind == "register" else key, pin,
                        plan.source(signals_p[ends_p[point]], signals_p)])
    for inst, name, signal in moved_pins:
        rewires.append(["logic", inst, name, plan.source(signal, signals_p)])
    new_registers = []
    for key in sorted(new_keys):
        inst = patched.registers[key]
        master, pins = patched.netlist.cells[inst]
        connections = {}
        clocks = {}
        for pin, net in pins.items():
            if direction(cells[master], pin) != "input":
                continue
            if pin in cells[master]["clocks"]:
                clocks[pin] = clock_of(release, patched, tables, net)
            else:
                connections[pin] = plan.source(signals_p[net], signals_p)
        outputs = [pin for pin, net in pins.items() if direction(cells[master], pin) == "output"]
        new_registers.append({"key": key, "name": inst, "master": master, "inputs": connections,
                              "clocks": clocks, "outputs": outputs})
    return plan, rewires, new_registers, moved_pins


def check(release, patched, cells, tables, result, removed_keys, ends_r, ends_p,
          signals_r, signals_p, targets, clock_pins, new_keys, taken):
    """Hashes the release with the edits applied. Returns the pins that are
    wrong and the taken-over gates in their cones."""
    plan, rewires, new_registers, moved_pins = result
    netlist = Netlist.__new__(Netlist)
    netlist.inputs = list(release.netlist.inputs)
    netlist.outputs = list(release.netlist.outputs)
    netlist.vectors = {}
    netlist.cells = {name: (master, dict(pins)) for name, (master, pins) in release.netlist.cells.items()}

    def source_net(source):
        kind = source[0]
        if kind == "signal":
            return source_net(plan.available[source[1]][0])
        if kind == "port":
            return source[1]
        if kind == "pin":
            if source[1] in netlist.cells:
                pins = netlist.cells[source[1]][1]
                return pins.setdefault(source[2], f"eco_pin_{source[1]}_{source[2]}")
            return f"eco_register_{register_name(source[1])}_{source[2]}"
        if kind == "cell":
            return f"eco_net_{source[1]}_{source[2]}"
        if kind == "register":
            return f"eco_register_{source[1]}_{source[2]}"
        raise SystemExit(f"unknown source {source}")

    for index, (master, inputs, origin) in enumerate(plan.new_cells):
        pins = {pin: source_net(value) for pin, value in inputs.items()}
        for pin, way in cells[master]["pins"].items():
            if way == "output":
                pins[pin] = f"eco_net_{index}_{pin}"
        netlist.cells[f"eco_cell_{index}"] = (master, pins)
    for entry in new_registers:
        pins = {pin: source_net(value) for pin, value in entry["inputs"].items()}
        for pin in entry["outputs"]:
            pins[pin] = f"eco_register_{entry['key']}_{pin}"
        netlist.cells[entry["name"]] = (entry["master"], pins)
    # Output ports keep their buffers, whose input moves.
    for kind, name, pin, source in rewires:
        net = source_net(source)
        if kind == "port":
            inst = release.drivers[name][0]
            master, pins = netlist.cells[inst]
            pins[tables[master][0][0]] = net
        else:
            netlist.cells[name][1][pin] = net
    for key in removed_keys:
        del netlist.cells[release.registers[key]]
    edited = Side(netlist, cells, tables, "edited")
    signals = hash_side(edited, plan.nodes, tables)
    ends = {}
    for inst, kind in edited.kind.items():
        if kind not in ("register", "macro"):
            continue
        master, pins = netlist.cells[inst]
        key = register_name(inst) if kind == "register" else inst
        for pin, net in pins.items():
            if direction(cells[master], pin) == "input":
                ends[(kind, key, pin)] = net
    for port in edited.outputs:
        ends[("port", port, "")] = port
    wrong = []
    for point, net in ends_p.items():
        if point in clock_pins:
            continue
        if point not in ends:
            wrong.append((point, "missing"))
            continue
        want = signals_p[net] if point in targets or point[1] in new_keys else signals_r[ends_r[point]]
        if signals[ends[point]] != want:
            wrong.append((point, "new signal" if point in targets or point[1] in new_keys else "unchanged pin changed"))
    suspects = set()
    for point, why in wrong:
        stack = [ends.get(point)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = edited.drivers.get(net)
            if driver is None or edited.kind.get(driver[0]) != "logic":
                continue
            if driver[0] in taken:
                suspects.add(driver[0])
            master, pins = netlist.cells[driver[0]]
            stack.extend(pins[name] for name in tables[master][0])
    return wrong, suspects


# OUTPUT
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(word):
    return "{" + str(word) + "}"


def tcl_source(source):
    kind = source[0]
    if kind == "signal":
        return f"{{signal {source[1]}}}"
    if kind == "pin":
        return f"{{pin {tcl_word(db_name(source[1]))} {tcl_word(source[2])}}}"
    if kind == "port":
        return f"{{port {tcl_word(source[1])}}}"
    if kind == "cell":
        return f"{{cell {source[1]} {source[2]}}}"
    if kind == "register":
        return f"{{register {tcl_word(source[1])} {source[2]}}}"
    raise SystemExit(f"unknown source {source}")


def used_signals(plan):
    found = set()

    def visit(source):
        if source[0] == "signal":
            found.add(source[1])

    for master, inputs, origin in plan["new_cells"]:
        for value in inputs.values():
            visit(value)
    for entry in plan["rewires"]:
        visit(entry[3])
    for entry in plan["new_registers"]:
        for value in entry["inputs"].values():
            visit(value)
    return sorted(found)


def write_tcl(plan, available, path):
    lines = ["# Generated by eco/cones.py from the release's final netlist and the patched synthesis."]
    lines.append("# Release nets of each reused signal: driver cell, pin and buffers from the")
    lines.append("# signal's own driver, or the input port")
    lines.append("set eco_signals {")
    for signal in used_signals(plan):
        items = []
        for source in available[signal]:
            if source[0] == "port":
                items.append(f"{{port {tcl_word(source[1])} {{}} 0}}")
            else:
                items.append(f"{{pin {tcl_word(db_name(source[1]))} {tcl_word(source[2])} {source[3]}}}")
        lines.append(f"    {signal} {{{' '.join(items)}}}")
    lines.append("}")
    lines.append("# New cells: master, inputs and their sources")
    lines.append("set eco_cells {")
    for master, inputs, origin in plan["new_cells"]:
        pins = " ".join(f"{pin} {tcl_source(value)}" for pin, value in sorted(inputs.items()))
        lines.append(f"    {{{master} {{{pins}}}}}")
    lines.append("}")
    lines.append("# Release pins that move: kind, cell or port, pin and the new source")
    lines.append("set eco_rewires {")
    for kind, name, pin, source in plan["rewires"]:
        lines.append(f"    {{{kind} {tcl_word(db_name(name) if kind != 'port' else name)} {tcl_word(pin)} {tcl_source(source)}}}")
    lines.append("}")
    lines.append("# New registers: name, master, input sources, clock sources, outputs")
    lines.append("set eco_new_registers {")
    for entry in plan["new_registers"]:
        inputs = " ".join(f"{pin} {tcl_source(value)}" for pin, value in sorted(entry["inputs"].items()))
        clocks = " ".join(f"{pin} {{{value[0]} {tcl_word(db_name(value[1]) if value[0] == 'gate' else value[1])}}}"
                          for pin, value in sorted(entry["clocks"].items()))
        lines.append(f"    {{{tcl_word(entry['key'])} {tcl_word(db_name(entry['name']))} {entry['master']} "
                     f"{{{inputs}}} {{{clocks}}} {{{' '.join(entry['outputs'])}}}}}")
    lines.append("}")
    lines.append("# Release clock pins whose clock changed")
    lines.append("set eco_clock_rewires {")
    for name, pin, value in plan["clock_rewires"]:
        lines.append(f"    {{{tcl_word(db_name(name))} {pin} {{{value[0]} {tcl_word(db_name(value[1]) if value[0] == 'gate' else value[1])}}}}}")
    lines.append("}")
    lines.append("set eco_removed_registers {")
    for name in plan["removed_registers"]:
        lines.append(f"    {tcl_word(db_name(name))}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
