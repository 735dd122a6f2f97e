import argparse
import sys

from netlist import read_liberty, read_netlist


def strip_edge(expression):
    """Pin name and falling-edge flag of a Liberty clocked_on expression."""
    expression = expression.replace(" ", "").strip("()")
    falling = expression.startswith("!") or expression.endswith("'")
    return expression.strip("!'()"), falling


class Tracer:
    def __init__(self, netlist, cells, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.scan_enable = scan_enable
        self.roots = {}
        self.problems = []

    def follow(self, net):
        """Source of a net through buffers and inverters: (instance or "", pin, inverted)."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.netlist.driver(net)
            if source is None:
                return None, net, inverted
            instance, pin = source
            if instance == "":
                return "", pin, inverted
            cell = self.cells.get(instance.cell)
            follower = cell.follower() if cell else None
            if follower is None or pin != cell.output():
                return instance, pin, inverted
            inverted ^= follower[1]
            net = instance.pins.get(follower[0], "")
        return None, net, inverted

    def enable_ok(self, net):
        instance, pin, inverted = self.follow(net)
        return instance == "" and pin == self.scan_enable and not inverted

    def clock_root(self, net):
        """(port, falling, gates) at the root of a clock net, or (None, reason, gates)."""
        if net in self.roots:
            return self.roots[net]
        gates = []
        falling = False
        start = net
        result = None
        for _ in range(64):
            instance, pin, inverted = self.follow(net)
            falling ^= inverted
            if instance == "":
                result = (pin, falling, gates)
                break
            if instance is None:
                result = (None, f"clock net {pin} has no single driver", gates)
                break
            cell = self.cells.get(instance.cell)
            if cell is not None and cell.clock_gate and pin == cell.gate_out:
                gates.append(instance)
                if cell.gate_test and not self.enable_ok(instance.pins.get(cell.gate_test, "")):
                    self.problems.append(f"clock gate {instance.name}: test enable {cell.gate_test} is not driven by {self.scan_enable}")
                net = instance.pins.get(cell.gate_clock, "")
                continue
            result = (None, f"clock comes from {instance.name} ({instance.cell}) pin {pin}", gates)
            break
        if result is None:
            result = (None, "clock path does not end", gates)
        self.roots[start] = result
        return result

    def chain(self, scan_in, scan_out):
        """Flops of one chain in shift order, the chain's inversion and any break."""
        flops = []
        inverted = False
        on_chain = set()
        net = scan_out
        problem = ""
        while True:
            instance, pin, flipped = self.follow(net)
            inverted ^= flipped
            if instance is None:
                problem = f"net {pin} has no single driver"
                break
            if instance == "":
                if pin != scan_in:
                    problem = f"chain reaches {pin} instead of {scan_in}"
                break
            cell = self.cells.get(instance.cell)
            if cell is None or not cell.scan_in or pin not in (cell.scan_out, cell.scan_out_inverted):
                problem = f"net {net} comes from {instance.name} ({instance.cell}) pin {pin}, not from a scan flop output"
                break
            if instance.name in on_chain:
                problem = f"chain passes {instance.name} twice"
                break
            on_chain.add(instance.name)
            inverted ^= pin == cell.scan_out_inverted
            flops.append(instance)
            net = instance.pins.get(cell.scan_in)
            if net is None:
                problem = f"scan input {cell.scan_in} of {instance.name} is open"
                break
        flops.reverse()
        return flops, inverted, problem


def main():
    parser = argparse.ArgumentParser(
        description="Trace each scan chain from its scan output back to its scan input and write the "
                    "lengths, clocks and polarities that the shift simulation checks against.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clocks", default="", help="expected chains per clock port, as clk=8,clk_reg=1")
    parser.add_argument("--args", required=True, help="plusargs file for the shift simulation")
    parser.add_argument("--report", required=True)
    parser.add_argument("--order", help="file for the flops of every chain in shift order")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    netlist = read_netlist(options.netlist, cells, options.top)
    tracer = Tracer(netlist, cells, options.scan_enable)
    count = sum(1 for port in netlist.ports if port.startswith(options.scan_out + "["))
    if count == 0 or count != sum(1 for port in netlist.ports if port.startswith(options.scan_in + "[")):
        print(f"scan ports {options.scan_in} and {options.scan_out} missing or of different widths")
        print("scan chains: FAIL")
        return 1

    # CHAINS
    rows = []
    orders = []
    owner = {}
    plusargs = [f"+scan_chains={count}"]
    for index in range(count):
        flops, inverted, problem = tracer.chain(f"{options.scan_in}[{index}]", f"{options.scan_out}[{index}]")
        problems = [problem] if problem else []
        orders += [f"{index} {position} {flop.name}" for position, flop in enumerate(flops)]
        clocks = set()
        for flop in flops:
            if flop.name in owner:
                problems.append(f"{flop.name} is also on chain {owner[flop.name]}")
            owner[flop.name] = index
            cell = cells[flop.cell]
            clock_pin, falling = strip_edge(cell.clocked_on or "CLK")
            root, edge, _ = tracer.clock_root(flop.pins.get(clock_pin, ""))
            if root is None:
                problems.append(f"{flop.name}: {edge}")
                continue
            clocks.add((root, edge ^ falling))
            if not tracer.enable_ok(flop.pins.get(cell.scan_enable, "")):
                problems.append(f"{flop.name}: scan enable {cell.scan_enable} is not driven by {options.scan_enable}")
        if len(clocks) > 1:
            problems.append("chain mixes clocks or edges: " + ", ".join(
                f"{root} {'falling' if edge else 'rising'}" for root, edge in sorted(clocks)))
        clock = sorted(clocks)[0][0] if clocks else "none"
        if any(edge for _, edge in clocks):
            problems.append("chain holds falling-edge flops")
        rows.append((index, clock, len(flops), int(inverted),
                     flops[0].name if flops else "-", flops[-1].name if flops else "-", problems))
        plusargs += [f"+scan_length_{index}={len(flops)}", f"+scan_clock_{index}={clock}",
                     f"+scan_invert_{index}={int(inverted)}"]

    # COVERAGE
    scan_flops = [instance.name for instance in netlist.instances.values()
                  if instance.cell in cells and cells[instance.cell].scan_in]
    missing = [name for name in scan_flops if name not in owner]

    failures = [f"chain {row[0]}: {problem}" for row in rows for problem in row[6]]
    failures += tracer.problems
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    if options.clocks:
        expected = dict(item.split("=") for item in options.clocks.split(","))
        for clock, chains in expected.items():
            found = sum(1 for row in rows if row[1] == clock)
            if found != int(chains):
                failures.append(f"{found} chains on {clock}, {chains} expected")
        for row in rows:
            if row[1] not in expected:
                failures.append(f"chain {row[0]} is clocked by {row[1]}, which has no chains")

    # REPORT
    lines = [f"netlist {options.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops", "",
             f"{'chain':>5}  {'clock':<8} {'length':>6}  {'inv':>3}  first and last flop"]
    for index, clock, length, inverted, first, last, _ in rows:
        lines.append(f"{index:>5}  {clock:<8} {length:>6}  {inverted:>3}  {first}  ..  {last}")
    lines.append("")
    lines += [f"FAULT {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAULT and {len(failures) - 50} more")
    lines.append("scan chains: " + ("FAIL" if failures else "PASS"))
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if options.order:
        with open(options.order, "w") as handle:
            handle.write("\n".join(orders) + "\n")
    with open(options.args, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
