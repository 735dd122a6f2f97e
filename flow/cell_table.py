#!/usr/bin/env python3
"""Logic cells, registers and cell area by hierarchy level of a path-named flat netlist."""
import argparse
import collections
import re
import sys

CELL_LINE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_AREA = re.compile(r"^\s*area\s*:\s*([0-9.]+)")
LIB_FF = re.compile(r"^\s*(ff|latch)\s*\(")


def read_liberty(path):
    areas = {}
    sequential = set()
    name = None
    with open(path) as lib:
        for line in lib:
            match = LIB_CELL.match(line)
            if match:
                name = match.group(1)
                continue
            match = LIB_AREA.match(line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
                continue
            if name and LIB_FF.match(line):
                sequential.add(name)
    return areas, sequential


def group_of(instance, depth):
    # a group is a module instance: generate scopes count only on the way to one
    parts = re.split(r"\.(?![^\[]*\])", instance)[:-1]
    group = []
    modules = 0
    pending = []
    for part in parts:
        if modules == depth:
            break
        if part.startswith("u_"):
            group += pending + [part]
            pending = []
            modules += 1
        else:
            pending.append(part)
    return ".".join(group) if group else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--under", default="", help="only instances below this path")
    parser.add_argument("--merge-index", action="store_true", help="count g_x[3] as g_x[*]")
    args = parser.parse_args()

    areas, sequential = read_liberty(args.liberty)
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    unknown = set()
    seen = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL_LINE.match(line)
            if not match:
                continue
            master, instance = match.group(1), match.group(2).lstrip("\\")
            if master.startswith("RM_"):
                continue
            if master not in areas:
                unknown.add(master)
                continue
            seen += 1
            if args.under and not instance.startswith(args.under + "."):
                continue
            rest = instance[len(args.under) + 1:] if args.under else instance
            group = group_of(rest, args.depth)
            if args.merge_index:
                group = re.sub(r"\[\d+\]", "[*]", group)
            # logic cells leave out buffers and ties, as the limits count them
            if re.match(r"sg13g2_(buf|tie)", master):
                continue
            cells[group] += 1
            area[group] += areas[master]
            if master in sequential:
                registers[group] += 1
    if unknown:
        sys.exit(f"cells missing from {args.liberty}: {' '.join(sorted(unknown))}")
    if seen == 0:
        sys.exit(f"no cell instances read from {args.netlist}")
    total_cells = sum(cells.values())
    print(f"{'group':44s} {'cells':>8s} {'regs':>7s} {'area_um2':>10s} {'share':>6s}")
    for group, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{group:44s} {count:8d} {registers[group]:7d} {area[group]:10.0f} {100.0 * count / total_cells:5.1f}%")
    print(f"{'total':44s} {total_cells:8d} {sum(registers.values()):7d} {sum(area.values()):10.0f}")


if __name__ == "__main__":
    main()
