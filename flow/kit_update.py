#!/usr/bin/env python3

import argparse
import csv
import os
import re
import shutil
import sys

# LATE RELEASE
BANNED = ["sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_nor4_2", "sg13g2_mux4_1", "sg13g2_dlygate4sd1_1"]
CAP_SCALE = 1.15
RAISED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CELL_LIBS = "sg13g2_stdcell_"


class ReleaseError(Exception):
    pass


def scaled(text):
    value = float(text)
    if value == 0.0:
        return text
    return f"{value * CAP_SCALE:.6g}"


# LIBERTY
# A banned cell gets 'dont_use : true' as the first attribute of its group,
# or has an existing dont_use set to true.
def ban_cells(path, changes):
    with open(path) as source:
        text = source.read()
    for cell in BANNED:
        opening = re.search(r'(?m)^(\s*)cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{[ \t]*\n', text)
        if not opening:
            raise ReleaseError(f"{path}: cell {cell} not found")
        body_start = opening.end()
        next_cell = re.search(r"(?m)^\s*cell\s*\(", text[body_start:])
        body_end = body_start + next_cell.start() if next_cell else len(text)
        existing = re.search(r"(?m)^(\s*)dont_use\s*:\s*(\w+)\s*;", text[body_start:body_end])
        if existing:
            before = existing.group(2)
            start = body_start + existing.start(2)
            text = text[:start] + "true" + text[body_start + existing.end(2):]
        else:
            before = "(absent)"
            indent = opening.group(1) + "  "
            text = text[:body_start] + f"{indent}dont_use : true;\n" + text[body_start:]
        changes.append((os.path.basename(path), cell, "dont_use", before, "true"))
    with open(path, "w") as target:
        target.write(text)


def cell_groups(text):
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'(?m)^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for (begin, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        yield name, text[begin:end]


def signature(body):
    """Input pin names and output functions, which define what a cell does."""
    inputs, outputs = [], []
    for match in re.finditer(r'(?m)^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        rest = body[match.end():]
        direction = re.search(r'direction\s*:\s*"?(\w+)', rest)
        following = re.search(r'(?m)^\s*pin\s*\(', rest)
        scope = rest[:following.start()] if following else rest
        function = re.search(r'function\s*:\s*"([^"]*)"', scope)
        if direction and direction.group(1) == "input":
            inputs.append(match.group(1))
        elif direction and direction.group(1) == "output":
            outputs.append((match.group(1), function.group(1).replace(" ", "") if function else None))
    return tuple(sorted(inputs)), tuple(sorted(outputs))


def same_functions(path):
    """Other cells of the library with a banned cell's footprint or function."""
    with open(path) as source:
        text = source.read()
    cells = {}
    for name, body in cell_groups(text):
        footprint = re.search(r'cell_footprint\s*:\s*"([^"]+)"', body)
        cells[name] = (footprint.group(1) if footprint else None, signature(body))
    found = {}
    for cell in BANNED:
        if cell not in cells or cells[cell][0] is None:
            raise ReleaseError(f"{path}: no footprint for {cell}")
        footprint, function = cells[cell]
        found[cell] = sorted(name for name, (other_footprint, other_function) in cells.items()
                             if name != cell and (other_footprint == footprint or other_function == function))
    return found


# FLOW DON'T-USE LIST
def extend_dont_use(path, changes):
    with open(path) as source:
        lines = source.read().split("\n")
    heads = [number for number, line in enumerate(lines) if re.match(r"export DONT_USE_CELLS \+= \\$", line)]
    if len(heads) != 1:
        raise ReleaseError(f"{path}: expected one 'export DONT_USE_CELLS += \\' line, found {len(heads)}")
    lines[heads[0] + 1:heads[0] + 1] = [f"{cell} \\" for cell in BANNED]
    with open(path, "w") as target:
        target.write("\n".join(lines))
    changes.append((os.path.basename(path), "DONT_USE_CELLS", "added", "", " ".join(BANNED)))


# ROUTER LAYER RC
# The per-layer values and the signal and clock averages, which stand for
# wires on Metal2 to Metal5, rise together. Vias have no capacitance here.
def raise_layer_rc(path, changes):
    with open(path) as source:
        lines = source.read().split("\n")
    wanted = {f"layer {layer}" for layer in RAISED_LAYERS} | {"wire -signal", "wire -clock"}
    for number, line in enumerate(lines):
        match = re.match(r"(set_(layer|wire)_rc\s+(-layer\s+(\S+)|-signal|-clock)\s.*-capacitance\s+)(\S+)(.*)$", line)
        if not match:
            continue
        key = f"layer {match.group(4)}" if match.group(4) else f"wire {match.group(3)}"
        if key not in wanted:
            continue
        after = f"{float(match.group(5)) * CAP_SCALE:.6g}"
        lines[number] = match.group(1) + after + match.group(6)
        changes.append((os.path.basename(path), key, "capacitance pF/um", match.group(5), after))
        wanted.discard(key)
    if wanted:
        raise ReleaseError(f"{path}: no capacitance found for {', '.join(sorted(wanted))}")
    with open(path, "w") as target:
        target.write("\n".join(lines))


# EXTRACTION RULES
# Tables are named by the wire's own layer (1 to 5 are Metal1 to Metal5). In
# every table of such a wire the coupling and fringe columns rise, and the
# distance and resistance columns stay. The RESOVER tables give resistance
# against the spacings on both sides and hold no capacitance. Tables of a
# TopMetal1 or TopMetal2 wire stay as they are, including those over Metal1 to
# Metal5.
def raise_rules(path, rows):
    with open(path) as source:
        lines = source.read().split("\n")
    count = [line for line in lines if line.startswith("LayerCount")]
    if count != [f"LayerCount {len(ROUTING_LAYERS)}"]:
        raise ReleaseError(f"{path}: expected 'LayerCount {len(ROUTING_LAYERS)}', found {count}")
    raised_layers = {ROUTING_LAYERS.index(layer) + 1 for layer in RAISED_LAYERS}
    section = None
    in_table = False
    kinds = {layer: set() for layer in raised_layers}
    for number, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)( \d+.*)?$", line)
        if line.startswith("Metal") and not header:
            raise ReleaseError(f"{path}:{number + 1}: unparsed heading '{line}'")
        if header and header.group(3):
            section = (int(header.group(1)), header.group(2), line)
            continue
        if line.startswith("DIST count"):
            if section is None:
                raise ReleaseError(f"{path}:{number + 1}: table without a heading")
            in_table = True
            continue
        if line == "END DIST":
            in_table = False
            continue
        if not in_table:
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ReleaseError(f"{path}:{number + 1}: unparsed table row '{line}'")
        layer, kind, name = section
        if layer not in raised_layers:
            continue
        if kind == "RESOVER":
            continue
        coupling, fringe = scaled(fields[1]), scaled(fields[2])
        rows.append((name, fields[0], fields[1], coupling, fields[2], fringe))
        if float(fields[1]) or float(fields[2]):
            kinds[layer].add(kind)
        lines[number] = " ".join([fields[0], coupling, fringe, fields[3]])
    for layer, seen in kinds.items():
        if not {"OVER", "UNDER"} <= seen:
            raise ReleaseError(f"{path}: {ROUTING_LAYERS[layer - 1]} lacks capacitance tables over and under other layers")
    with open(path, "w") as target:
        target.write("\n".join(lines))


def check_layers(path):
    with open(path) as source:
        text = source.read()
    routing = re.findall(r"(?ms)^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING", text)
    if routing != ROUTING_LAYERS:
        raise ReleaseError(f"{path}: routing layers {routing}, expected {ROUTING_LAYERS}")


# NOTE TABLES
def write_tables(folder, changes, rows, functions):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "kit_update_changes.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["file", "entry", "value", "before", "after"])
        writer.writerows(changes)
    with open(os.path.join(folder, "kit_update_rules.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["table", "distance", "coupling before", "coupling after", "fringe before", "fringe after"])
        writer.writerows(rows)
    with open(os.path.join(folder, "kit_update_cells.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["banned cell", "other cells of the same function or footprint"])
        for cell, others in functions.items():
            writer.writerow([cell, " ".join(others) or "none"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="copy to write, under the build folder")
    parser.add_argument("--tables", required=True, help="folder for the generated tables")
    args = parser.parse_args()

    kit = os.path.realpath(args.kit)
    out = os.path.realpath(args.out)
    if out == kit or out.startswith(kit + os.sep) or kit.startswith(out + os.sep):
        raise ReleaseError(f"{args.out} overlaps the installed kit")
    if not os.path.isdir(kit):
        raise ReleaseError(f"{args.kit} is not a folder")

    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(kit, out, symlinks=False)

    check_layers(os.path.join(out, "lef", "sg13g2_tech.lef"))
    changes, rows = [], []
    libraries = sorted(name for name in os.listdir(os.path.join(out, "lib")) if name.startswith(CELL_LIBS))
    if not libraries:
        raise ReleaseError(f"{args.kit}/lib holds no {CELL_LIBS}* Liberty")
    functions = same_functions(os.path.join(out, "lib", libraries[0]))
    for name in libraries:
        ban_cells(os.path.join(out, "lib", name), changes)
    extend_dont_use(os.path.join(out, "config.mk"), changes)
    raise_layer_rc(os.path.join(out, "setRC.tcl"), changes)
    # The stock flow's name for the same rules is changed alike, and the table
    # lists the rows of the one that the flow and sign-off read.
    for rules in ("IHP_rcx_patterns.rules", "rcx_patterns.rules"):
        file_rows = []
        raise_rules(os.path.join(out, rules), file_rows)
        if not rows:
            rows = file_rows
        changes.append((rules, "coupling and fringe of Metal1 to Metal5 wires", f"{len(file_rows)} rows",
                        "", f"x {CAP_SCALE}"))
    with open(os.path.join(out, "dont_use.txt"), "w") as target:
        target.write("\n".join(BANNED) + "\n")
    write_tables(args.tables, changes, rows, functions)

    for cell, others in functions.items():
        print(f"kit update: {cell} banned; same function or footprint: {' '.join(others) or 'none'}")
    print(f"kit update: {len(libraries)} Liberty files, {len(rows)} rule rows raised, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ReleaseError, OSError) as error:
        print(f"kit update: {error}", file=sys.stderr)
        sys.exit(1)
