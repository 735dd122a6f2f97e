#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def fail(message):
    sys.exit(f"timing summary: {message}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule, ""])


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"no item {check}:{name} in the report")


def leading_ns(entry):
    match = re.match(r"(-?[\d.]+) ns", entry["text"])
    if not match:
        fail(f"unparsed slack '{entry['text']}'")
    return float(match.group(1))


# WORST PATHS
# The first path of each group in the setup report, with its logic levels
# and what bounds it.
def worst_paths(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    paths = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        if not (group and slack and end):
            fail(f"unparsed path in {path}")
        if group.group(1) in paths:
            continue
        start = block.split()[0]
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"[\^v] (\S+)/(\w+) \((\w+)\)$", arrival, re.M)
        launched = [index for index, cell in enumerate(cells) if cell[0] == start]
        logic = [cell for cell in cells[launched[-1] + 1 if launched else 0:]
                 if not cell[2].startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and cell[1] in ("Y", "X", "Q")]
        if "RM_IHPSG13" in arrival.split(start)[-1][:400] or "/A_DOUT" in arrival:
            bound = "SRAM read data"
        elif start.startswith(("wb_", "srch_", "sym_", "reg_", "scan_", "rst", "test_")):
            bound = "input port budget"
        elif re.match(r"^\w+(\[\d+\])?$", end.group(1)):
            bound = "output port budget"
        else:
            bound = "logic depth"
        paths[group.group(1)] = (start, end.group(1), float(slack.group(1)), len(logic), bound)
    if not paths:
        fail(f"{path} holds no paths")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--label", required=True, help="run and commit, as the text names them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    report = json.load(open(report_path))
    if report.get("verdict") is None:
        fail(f"{report_path} has no verdict")
    figures = report["figures"]
    out = [f"From {args.label}, verdict {report['verdict']}.", ""]

    # SLACK BY MODE AND CORNER
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = leading_ns(item(report, "slack", f"setup/{mode}/{corner}"))
            hold = leading_ns(item(report, "slack", f"hold/{mode}/{corner}"))
            output_setup = leading_ns(item(report, "slack", f"output_setup/{mode}/{corner}"))
            output_hold = leading_ns(item(report, "slack", f"output_hold/{mode}/{corner}"))
            worst_setup = min(setup, output_setup)
            tns = "0" if worst_setup >= 0 else "see run"
            rows.append((mode, corner, f"{worst_setup:+.3f}", tns, f"{min(hold, output_hold):+.3f}"))
    out += ["Setup and hold slack (ns), register and output checks together:", "",
            table(("mode", "corner", "setup WNS", "setup TNS", "hold WNS"), rows)]

    # WORST PATH OF EACH GROUP
    rows = []
    for group, (start, end, slack, logic, bound) in sorted(
            worst_paths(os.path.join(args.run, "timing", "func", CORNERS[0], "setup.rpt")).items()):
        rows.append((group, f"``{start}``", f"``{end}``", f"{slack:+.3f}", logic, bound))
    out += ["Worst setup path of each group, functional mode, slow corner:", "",
            table(("group", "start", "end", "slack", "logic levels", "bound by"), rows)]

    # ELECTRICAL LIMITS
    rows = []
    for kind in ("slew", "capacitance", "fanout"):
        for corner in CORNERS:
            entry = item(report, "electrical", f"{kind}/func/{corner}")
            match = re.match(r"(\d+) pins over; worst (\S+) (.+)$", entry["text"])
            if not match:
                fail(f"unparsed limit '{entry['text']}'")
            rows.append((kind, corner, match.group(1), f"``{match.group(2)}``", match.group(3)))
    out += ["Slew, capacitance and fanout, functional mode (shift reads the same):", "",
            table(("limit", "corner", "pins over", "worst pin", "worst value"), rows)]

    # CLOCKS AND PORT REGISTERS
    rows = []
    for corner in CORNERS:
        for clock in ("clk", "clk_reg"):
            entry = item(report, "clocks", f"port_skew/func/{corner}/{clock}")
            skew = re.match(r"([\d.]+) ns \(at most ([\d.]+)\).*mean ([\d.]+);", entry["text"])
            if not skew:
                fail(f"unparsed skew '{entry['text']}'")
            rows.append((corner, clock, skew.group(3), f"{float(skew.group(1)):.3f}", skew.group(2)))
    out += ["Clock latency at the port registers (mean, ns) and their skew:", "",
            table(("corner", "clock", "mean latency", "port skew", "limit"), rows),
            f"Over all registers: latency {figures['clock_latency_ns']:.3f} ns and skew "
            f"{figures['clock_skew_ns']:.3f} ns at the slow corner, clock slew "
            f"{figures['clock_slew_ps']:.1f} ps at the typical corner.", ""]

    # DROP AND POWER
    rows = []
    for net in ("VDD", "VSS"):
        entry = item(report, "ir", f"drop/{net}")
        rows.append((net, entry["text"]))
    # The feed is the sign-off's own note on the drop check.
    feeds = [note for note in report["checks"]["ir"].get("notes", []) if note.startswith("static")]
    if len(feeds) != 1:
        fail("no note on the supplies' feed in the ir check")
    out += [f"Static IR drop ({feeds[0]}):", "",
            table(("net", "drop"), rows),
            f"Power on the workload run (functional mode, typical corner): {figures['power_mw']:.1f} mW, "
            f"of which clock {figures['clock_power_mw']:.1f} mW, SRAMs {figures['macro_power_mw']:.1f} mW "
            f"and leakage {figures['leakage_power_mw']:.3f} mW.", ""]

    with open(args.out, "w") as target:
        target.write("\n".join(out))
    print(f"timing summary: {args.out}")


if __name__ == "__main__":
    main()
