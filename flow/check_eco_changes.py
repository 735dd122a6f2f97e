#!/usr/bin/env python3
import argparse
import os
import sys

from check_eco_banned import DefError, read_banned, read_components

REPLACEMENT_CELLS = (("sg13g2_nand4_", 2), ("sg13g2_nor4_", 2), ("sg13g2_mux4_", 3), ("sg13g2_dlygate4sd1_", 1))
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
MACRO_PREFIX = "RM_IHPSG13_"
RADIUS = 50.0  # um, Manhattan between lower-left placement points


def kind(master):
    if master.startswith(MACRO_PREFIX):
        return "macro"
    if master.startswith(FILL_PREFIXES):
        return "fill"
    return "standard"


def replacement_count(master):
    for prefix, count in REPLACEMENT_CELLS:
        if master.startswith(prefix):
            return count
    return None


# MAP
def read_map(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\r\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                entries.append((number, None, None, None))
                continue
            old, master, new = (field.strip() for field in fields)
            entries.append((number, old, master, [name.strip() for name in new.split(",")]))
    return entries


def check_map(entries, banned, frozen, eco, frozen_units, eco_units):
    errors = []
    seen_old, seen_new = set(), set()
    for number, old, master, new_names in entries:
        where = f"map line {number}"
        if old is None:
            errors.append(f"{where}: not three tab-separated fields")
            continue
        if old in seen_old:
            errors.append(f"{where}: {old} is listed twice")
        seen_old.add(old)
        if master not in banned:
            errors.append(f"{where}: {master} is not a banned master")
        before = frozen.get(old)
        if before is None:
            errors.append(f"{where}: {old} is not in the frozen DEF")
        elif before.master != master:
            errors.append(f"{where}: {old} is {before.master} in the frozen DEF, not {master}")
        if old in eco:
            errors.append(f"{where}: {old} is still in the ECO DEF")

        expected = replacement_count(master)
        if expected is None:
            errors.append(f"{where}: no replacement rule for {master}")
        elif len(new_names) != expected:
            errors.append(f"{where}: {len(new_names)} new cells for {master}, expected {expected}")

        for name in new_names:
            if not name:
                errors.append(f"{where}: empty new instance name")
                continue
            if name in seen_new:
                errors.append(f"{where}: new cell {name} is listed twice")
            seen_new.add(name)
            if name in frozen:
                errors.append(f"{where}: new cell {name} is already in the frozen DEF")
            after = eco.get(name)
            if after is None:
                errors.append(f"{where}: new cell {name} is not in the ECO DEF")
                continue
            if after.master in banned or kind(after.master) != "standard":
                errors.append(f"{where}: new cell {name} has master {after.master}")
            if before is None or before.x is None or after.x is None:
                errors.append(f"{where}: {old} or {name} is not placed")
                continue
            distance = (abs(after.x / eco_units - before.x / frozen_units)
                        + abs(after.y / eco_units - before.y / frozen_units))
            if distance > RADIUS:
                errors.append(f"{where}: new cell {name} lies {distance:.2f} um from {old}")
    return errors, seen_old, seen_new


# COMPARISON
def compare(frozen, eco, old_names, new_names):
    counts = dict.fromkeys(("resized", "buffers_added", "other_added", "removed", "moved"), 0)
    frozen_cells = {name: cell for name, cell in frozen.items() if kind(cell.master) == "standard"}
    eco_cells = {name: cell for name, cell in eco.items() if kind(cell.master) == "standard"}

    for name, before in frozen_cells.items():
        if name in old_names:
            continue
        after = eco_cells.get(name)
        if after is None:
            counts["removed"] += 1
        elif after.master != before.master:
            counts["resized"] += 1
        elif (after.status, after.x, after.y, after.orient) != (before.status, before.x, before.y, before.orient):
            counts["moved"] += 1

    for name, after in eco_cells.items():
        if name in frozen_cells or name in new_names:
            continue
        if after.master.startswith(BUFFER_PREFIXES):
            counts["buffers_added"] += 1
        else:
            counts["other_added"] += 1
    return counts, len(frozen_cells), len(eco_cells)


def macro_changes(frozen, eco):
    frozen_macros = {name: cell for name, cell in frozen.items() if kind(cell.master) == "macro"}
    eco_macros = {name: cell for name, cell in eco.items() if kind(cell.master) == "macro"}
    changes = []
    for name in sorted(frozen_macros.keys() | eco_macros.keys()):
        before, after = frozen_macros.get(name), eco_macros.get(name)
        if after is None:
            changes.append(f"macro {name} is removed")
        elif before is None:
            changes.append(f"macro {name} is added")
        elif before != after:
            changes.append(f"macro {name} moves from {before.status} {before.x} {before.y} {before.orient} "
                           f"to {after.status} {after.x} {after.y} {after.orient}")
    return changes, len(frozen_macros)


# CHECK
def arguments():
    parser = argparse.ArgumentParser(description="Count the standard-cell instances that the ECO changes or adds.")
    parser.add_argument("--banned", required=True, help="list of banned masters, one a line")
    parser.add_argument("--frozen", required=True, help="frozen routed DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--map", required=True, help="replaced.tsv of the ECO")
    parser.add_argument("--limit", type=float, default=10.0, help="percent of frozen standard cells")
    parser.add_argument("--report", help="file for the figures as key value lines")
    return parser.parse_args()


def main():
    args = arguments()
    errors = []
    figures = {}

    def attempt(reader, path, what):
        if not os.path.isfile(path):
            errors.append(f"{what} {path} is missing")
            return None
        try:
            return reader(path)
        except (DefError, OSError, UnicodeDecodeError) as error:
            errors.append(str(error))
            return None

    banned = attempt(read_banned, args.banned, "banned list")
    frozen_def = attempt(read_components, args.frozen, "frozen DEF")
    eco_def = attempt(read_components, args.eco, "ECO DEF")
    entries = attempt(read_map, args.map, "map")
    for label, layout in (("frozen", frozen_def), ("ECO", eco_def)):
        if layout is not None and not layout[0]:
            errors.append(f"the {label} DEF gives no UNITS DISTANCE MICRONS")

    if not errors:
        (frozen_units, frozen), (eco_units, eco) = frozen_def, eco_def
        for label, path, components in (("frozen", args.frozen, frozen), ("eco", args.eco, eco)):
            kinds = [kind(cell.master) for cell in components.values()]
            print(f"{label} {path}: {len(components)} components, {kinds.count('standard')} standard cells, "
                  f"{kinds.count('macro')} macros, {kinds.count('fill')} fill and decap")
        print("Fill and decap cells are left out of the count, because the ECO removes them and places them again.")

        map_errors, old_names, new_names = check_map(entries, banned, frozen, eco, frozen_units, eco_units)
        for error in map_errors[:20]:
            print(f"eco-changes: {error}")
        if len(map_errors) > 20:
            print(f"eco-changes: {len(map_errors) - 20} more map errors")
        if map_errors:
            errors.append(f"map errors: {len(map_errors)}")

        frozen_banned = sum(1 for cell in frozen.values() if cell.master in banned)
        print(f"banned instances: {frozen_banned} in the frozen DEF, {len(old_names)} in the map")

        counts, frozen_cells, eco_cells = compare(frozen, eco, old_names, new_names)
        changes, macros = macro_changes(frozen, eco)
        for change in changes:
            print(f"eco-changes: {change}")
        if changes:
            errors.append(f"macros moved, added or removed: {len(changes)}")

        changed = sum(counts.values())
        share = 100.0 * changed / frozen_cells if frozen_cells else 100.0
        if not frozen_cells:
            errors.append("the frozen DEF has no standard cells")
        elif share > args.limit:
            errors.append(f"share {share:.2f}% is above the limit of {args.limit:.2f}%")

        # TABLE
        rows = (("replaced banned instances", len(old_names)),
                ("replacement cells", len(new_names)),
                ("resized", counts["resized"]),
                ("buffers added", counts["buffers_added"]),
                ("other cells added", counts["other_added"]),
                ("removed", counts["removed"]),
                ("moved", counts["moved"]),
                ("changed or added", changed),
                ("frozen standard cells", frozen_cells),
                ("ECO standard cells", eco_cells),
                ("macros changed", len(changes)))
        for label, value in rows:
            print(f"{label:<26} {value:>8}")
        print(f"{'share':<26} {share:>7.2f}%  (limit {args.limit:.2f}%)")

        figures.update(frozen_standard_cells=frozen_cells, eco_standard_cells=eco_cells,
                       frozen_banned=frozen_banned, replaced_banned=len(old_names),
                       replacement_cells=len(new_names), **counts, changed=changed,
                       share_percent=f"{share:.2f}", limit_percent=f"{args.limit:.2f}",
                       macros=macros, macros_changed=len(changes), map_errors=len(map_errors))

    for error in errors:
        print(f"eco-changes: {error}")
    result = "FAIL" if errors else "PASS"
    if args.report:
        figures["result"] = result
        with open(args.report, "w") as handle:
            handle.writelines(f"{key} {value}\n" for key, value in figures.items())
    print(f"eco-changes: {result}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
