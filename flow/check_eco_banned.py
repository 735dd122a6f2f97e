#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import namedtuple

Component = namedtuple("Component", "master status x y orient")

PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
OTHER_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "FOREIGN",
                  "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri",
                    "wand", "wor", "supply0", "supply1", "assign", "parameter", "localparam",
                    "defparam", "specify", "endspecify", "function", "task", "always",
                    "initial", "generate", "endgenerate", "genvar", "integer"}
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class DefError(Exception):
    pass


# READERS
def read_banned(path):
    masters = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise DefError(f"{path} line {number} holds more than one master")
            if words[0] not in masters:
                masters.append(words[0])
    if not masters:
        raise DefError(f"{path} names no master")
    return masters


def parse_component(words, where):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{where}: unparsed component")
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    placed = False
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise DefError(f"{where}: unparsed component {name}")
        keyword = words[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            point = words[index:index + 5]
            if placed or len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                raise DefError(f"{where}: unparsed placement of {name}")
            try:
                x, y = int(point[1]), int(point[2])
            except ValueError:
                raise DefError(f"{where}: unparsed placement of {name}") from None
            status, orient = keyword, point[4]
            placed = True
            index += 5
        elif keyword == "UNPLACED":
            if placed:
                raise DefError(f"{where}: two placements of {name}")
            placed = True
        elif keyword in OTHER_KEYWORDS:
            while words[index] not in ("+", ";"):
                index += 1
        else:
            raise DefError(f"{where}: unknown keyword {keyword} in component {name}")
    return name, Component(master, status, x, y, orient)


def read_components(path):
    """Return the distance units and the COMPONENTS section of a DEF as name -> Component."""
    units = None
    components = {}
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                try:
                    units = int(words[3])
                except (IndexError, ValueError):
                    raise DefError(f"{path} line {number}: unparsed UNITS") from None
            if words[:1] == ["COMPONENTS"]:
                break
        else:
            raise DefError(f"{path} has no COMPONENTS section")
        try:
            declared = int(words[1])
        except (IndexError, ValueError):
            raise DefError(f"{path} line {number}: unparsed COMPONENTS header") from None

        # Entries may span lines, so words gather until the closing semicolon.
        entry, start, ended = [], None, False
        for number, line in enumerate(handle, number + 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not entry:
                if words[:2] == ["END", "COMPONENTS"]:
                    ended = True
                    break
                if words[0] != "-":
                    raise DefError(f"{path} line {number}: unparsed line in COMPONENTS")
                start = number
            elif words[0] == "-":
                raise DefError(f"{path} line {start}: component without a closing semicolon")
            entry.extend(words)
            if entry[-1] == ";":
                name, component = parse_component(entry, f"{path} line {start}")
                if name in components:
                    raise DefError(f"{path} line {start}: component {name} appears twice")
                components[name] = component
                entry = []
        if not ended:
            raise DefError(f"{path} ends inside COMPONENTS")
    if len(components) != declared:
        raise DefError(f"{path} declares {declared} components and lists {len(components)}")
    return units, components


def read_instances(path):
    """Return (master, instance) pairs of a flat Verilog netlist, names as written."""
    instances = []
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                instances.append((match.group(1), match.group(2)))
    return instances


# CHECK
def arguments():
    parser = argparse.ArgumentParser(description="Fail when the ECO netlist or DEF still places a banned master.")
    parser.add_argument("--banned", required=True, help="list of banned masters, one a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    errors = []

    def attempt(reader, path, what):
        if not os.path.isfile(path):
            errors.append(f"{what} {path} is missing")
            return None
        try:
            return reader(path)
        except (DefError, OSError) as error:
            errors.append(str(error))
            return None

    banned = attempt(read_banned, args.banned, "banned list") or []
    layout = attempt(read_components, args.def_file, "DEF")
    netlist = attempt(read_instances, args.netlist, "netlist")
    if netlist is not None and not netlist:
        errors.append(f"netlist {args.netlist} yields no cell instances")

    hits = {}
    if layout is not None:
        components = layout[1]
        print(f"DEF {args.def_file}: {len(components)} components")
        hits["DEF"] = [(name, component.master) for name, component in components.items() if component.master in banned]
    if netlist:
        print(f"netlist {args.netlist}: {len(netlist)} cell instances")
        hits["netlist"] = [(name, master) for master, name in netlist if master in banned]

    # COUNTS PER MASTER
    # A source that could not be read shows a dash rather than a clean zero.
    if banned:
        width = max(len(master) for master in banned)
        print(f"{'banned master':<{width}}  {'DEF':>7}  {'netlist':>7}")
        for master in banned:
            counts = [str(sum(1 for _, hit in hits[source] if hit == master)) if source in hits else "-"
                      for source in ("DEF", "netlist")]
            print(f"{master:<{width}}  {counts[0]:>7}  {counts[1]:>7}")

    for source, found in hits.items():
        for name, master in found[:20]:
            print(f"banned in {source}: {name} {master}")
        if len(found) > 20:
            print(f"banned in {source}: {len(found) - 20} more, {len(found)} in all")
        if found:
            errors.append(f"banned instances in the {source}: {len(found)}")

    for error in errors:
        print(f"eco-banned: {error}")
    print(f"eco-banned: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
