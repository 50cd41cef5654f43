#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SCAN_BUFFER = "sg13g2_buf_4"
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def cell_counts(netlist):
    counts = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|rrc_group)\s+\S+\s*\(")
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if found:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def areas(counts, sizes):
    cells = macros = 0.0
    flops = 0
    for master, count in counts.items():
        if master == "rrc_group":
            continue
        width, height = sizes[SCAN_TWINS.get(master, master)]
        if master.startswith("RM_"):
            macros += count * width * height
        else:
            cells += count * width * height
        if master in SCAN_TWINS:
            flops += count
    # One scan enable buffer for every seven loads
    width, height = sizes[SCAN_BUFFER]
    cells += math.ceil(flops / 7) * width * height
    return cells, macros, flops


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="strip, partition and band sizes from the synthesized netlists")
    parser.add_argument("--group", required=True, help="netlist of rrc_group")
    parser.add_argument("--top", required=True, help="netlist of rrc_top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--margin", type=float, default=7.5, help="core margin of both levels (um)")
    parser.add_argument("--channel", type=float, default=20.16, help="channel between partitions (um)")
    parser.add_argument("--aspect", type=float, default=5.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    group_cells, group_srams, group_flops = areas(cell_counts(args.group), sizes)
    top_cells, top_srams, top_flops = areas(cell_counts(args.top), sizes)
    group_core = (group_cells + group_srams) / 0.53
    top_core = (top_cells + top_srams) / 0.50
    margin_x = up(args.margin, SITE_WIDTH)
    margin_y = up(args.margin, ROW_HEIGHT)

    # The partition width is the one at which the strip comes out at the aspect.
    def strip(width):
        core_width = width - 2 * margin_x
        height = up(group_core / core_width, ROW_HEIGHT) + 2 * margin_y
        top_width = 4 * width + 3 * args.channel
        top_height = up((top_core + 4 * width * height) / top_width, ROW_HEIGHT)
        return height, top_width + 2 * margin_x, top_height + 2 * margin_y

    low, high = 1000.0, 3000.0
    for _ in range(60):
        width = (low + high) / 2
        _, die_width, die_height = strip(width)
        if die_width / die_height > args.aspect:
            high = width
        else:
            low = width
    width = round(width / SITE_WIDTH) * SITE_WIDTH
    height, die_width, die_height = strip(width)
    band = die_height - 2 * margin_y - height

    rows = [
        ("rrc_group cells with scan (um2)", f"{group_cells:,.0f}", f"{group_flops} flops"),
        ("rrc_group SRAMs (um2)", f"{group_srams:,.0f}", ""),
        ("rrc_group core at 53% (um2)", f"{group_core:,.0f}", ""),
        ("rrc_top cells with scan (um2)", f"{top_cells:,.0f}", f"{top_flops} flops"),
        ("rrc_top SRAMs (um2)", f"{top_srams:,.0f}", ""),
        ("rrc_top own core at 50% (um2)", f"{top_core:,.0f}", ""),
        ("partition die (um)", f"{width:.2f} x {height:.2f}", ""),
        ("top band (um)", f"{band:.1f}", ""),
        ("strip die (um)", f"{die_width:.1f} x {die_height:.1f}", f"aspect {die_width / die_height:.2f}"),
    ]
    for name, value, note in rows:
        print(f"{name:40s} {value:>20s}  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
