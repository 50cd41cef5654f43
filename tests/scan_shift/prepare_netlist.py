#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*sg13g2_(fill|decap)_\d+\s+\S+\s*\(\);\s*$")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\b(\s*\[[^\]]*\])?\s*(.*?);\s*$")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")


# Fill and decap cells have no pins and are left out. An instance that shares
# its name with a net of its module is renamed, because Verilog keeps both in
# one name space and Verilator refuses the netlist otherwise.
def copy_module(lines, out):
    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            for name in match.group(3).split(","):
                nets.add(name.strip())
    renamed = 0
    for line in lines:
        if PHYSICAL.match(line):
            continue
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "wire", "input", "output", "inout", "assign"):
            name = match.group(3).strip()
            if name in nets:
                new_name = name + "_cell" if not name.startswith("\\") else name + "_cell "
                line = line[:match.start(3)] + new_name + " " + line[match.end(3):].lstrip()
                renamed += 1
        out.write(line)
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    renamed = 0
    with open(args.netlist) as source, open(args.copy, "w") as out:
        module = []
        for line in source:
            if module or line.startswith("module "):
                module.append(line)
                if line.strip() == "endmodule":
                    renamed += copy_module(module, out)
                    module = []
            else:
                out.write(line)
        if module:
            sys.exit(f"{args.netlist}: a module has no endmodule")
    print(f"{args.netlist}: {renamed} instances renamed apart from their nets")


if __name__ == "__main__":
    main()
