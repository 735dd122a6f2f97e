#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Clock pin of each domain, and the reset pin of that domain
DOMAIN_RESETS = {"clk": "rst_n", "clk_reg": "rst_reg_n"}
OTHER_RESETS = {domain: reset for domain in DOMAIN_RESETS
                for other, reset in DOMAIN_RESETS.items() if other != domain}
MODE_PINS = ("test_mode", "scan_en")

# FLOP PORTS
# Async inputs clear the flop; data inputs are everything read at the clock edge.
FLOPS = {
    "$dff": ((), ("D",)),
    "$dffe": ((), ("D", "EN")),
    "$adff": (("ARST",), ("D",)),
    "$adffe": (("ARST",), ("D", "EN")),
    "$aldff": (("ALOAD",), ("D", "AD")),
    "$aldffe": (("ALOAD",), ("D", "AD", "EN")),
    "$dffsr": (("SET", "CLR"), ("D",)),
    "$dffsre": (("SET", "CLR"), ("D", "EN")),
    "$sdff": ((), ("D", "SRST")),
    "$sdffe": ((), ("D", "EN", "SRST")),
    "$sdffce": ((), ("D", "EN", "SRST")),
}
BIT_PORTS = {"D", "Q", "AD", "SET", "CLR"}

# COMBINATIONAL CELLS
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
WHOLE = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$lcu", "$macc",
    "$macc_v2", "$fa", "$bmux", "$demux", "$bweqx", "$lut", "$sop", "$tribuf",
}

# The kit's clock gate as a latch and an AND, so clock traces pass through it
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
"""

SRAM_STUB = """\
(* blackbox *)
module {name} (
  input  logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [{address}:0] A_ADDR,
  input  logic [{data}:0] A_DIN, A_BM,
  output logic [{data}:0] A_DOUT,
  input  logic A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [{address}:0] A_BIST_ADDR,
  input  logic [{data}:0] A_BIST_DIN, A_BIST_BM
);
endmodule
"""


class CheckError(Exception):
    pass


# ELABORATION

def write_models(design, build):
    text = [CLOCK_GATE_MODEL]
    for name in design.get("macros", []):
        shape = re.search(r"_(\d+)x(\d+)_", name)
        if not shape:
            raise CheckError(f"macro {name}: no words x bits in its name")
        words, bits = int(shape.group(1)), int(shape.group(2))
        text.append(SRAM_STUB.format(name=name, address=(words - 1).bit_length() - 1, data=bits - 1))
    path = build / "models.sv"
    path.write_text("\n".join(text))
    return path


def elaborate(root, build):
    design_path = root / "design.json"
    try:
        design = json.loads(design_path.read_text())
        top = design["top"]
        files = [root / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{design_path}: {error}")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")

    models = write_models(design, build)
    netlist = build / "netlist.json"
    log = build / "yosys.log"
    netlist.unlink(missing_ok=True)
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        f"read_slang -j 2 --top {top} {models} " + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
        "",
    ]))
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        text = log.read_text() if log.is_file() else result.stderr + result.stdout
        lines = [line.strip() for line in text.splitlines() if "error" in line.lower()]
        raise CheckError(f"yosys failed (exit {result.returncode}), see {log}: " + " | ".join(lines[:5]))
    try:
        return top, json.loads(netlist.read_text())
    except ValueError as error:
        raise CheckError(f"{netlist}: {error}")


# NETLIST

class Netlist:

    def __init__(self, data, top):
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        module = modules[top]
        self.cells = module.get("cells", {})
        self.blackboxes = {name for name, body in modules.items()
                           if name != top and body.get("attributes", {}).get("blackbox", "0").strip("0")}
        self.driver = {}
        self.sinks = {}
        self.pins = {}

        # Top-level inputs
        for name, port in module.get("ports", {}).items():
            if port["direction"] == "input":
                self.pins[name] = port["bits"]
                for index, bit in enumerate(port["bits"]):
                    self.drive(bit, ("pin", name, index))
        for name in list(DOMAIN_RESETS) + list(DOMAIN_RESETS.values()) + list(MODE_PINS):
            if len(self.pins.get(name, [])) != 1:
                raise CheckError(f"top-level input {name} is missing or not one bit")
        self.mode_bits = {self.pins[name][0] for name in MODE_PINS}

        # Cell outputs and inputs
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$memwr_v2" or kind == "$mem_v2":
                raise CheckError(f"{name}: writable memory {kind} is not modelled")
            if not kind.startswith("$") and kind not in self.blackboxes:
                raise CheckError(f"{name}: cell type {kind} is neither built in nor a black box")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction == "output":
                    for index, bit in enumerate(bits):
                        self.drive(bit, ("cell", name, port, index))
                elif direction == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.sinks.setdefault(bit, []).append((name, port, index))
                else:
                    raise CheckError(f"{name}: port {port} of {kind} has direction {direction}")

        self.flops = {name: cell for name, cell in self.cells.items() if cell["type"] in FLOPS}
        if not self.flops:
            raise CheckError("the netlist has no flops")
        self.names = self.public_names(module.get("netnames", {}))
        self.clock_memo = {}
        self.reset_memo = {}
        self.source_memo = {pin: {} for pin in DOMAIN_RESETS.values()}

    def drive(self, bit, origin):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CheckError(f"net bit {bit} has two drivers: {self.driver[bit]} and {origin}")
        self.driver[bit] = origin

    def public_names(self, netnames):
        names = {}
        for name, net in netnames.items():
            if not net.get("hide_name"):
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        names.setdefault(bit, []).append(name)
        return names

    def bits(self, name, port):
        return self.cells[name]["connections"][port]

    def port_bit(self, name, port, index):
        bits = self.bits(name, port)
        return bits[index] if port in BIT_PORTS else bits[0]

    def is_mode_mux(self, name):
        cell = self.cells[name]
        return cell["type"] == "$mux" and cell["connections"]["S"][0] in self.mode_bits

    # Where a net bit comes from: a pin, a flop, a black box, a constant, or
    # the input bits of the combinational cell that drives it
    def origin(self, bit):
        if not isinstance(bit, int) or bit not in self.driver:
            return "const", None
        origin = self.driver[bit]
        if origin[0] == "pin":
            return "pin", origin[1]
        _, name, port, index = origin
        cell = self.cells[name]
        kind = cell["type"]
        if kind in FLOPS:
            return "flop", bit
        if kind in self.blackboxes:
            return "blackbox", name
        return "comb", self.inputs(name, cell, port, index)

    def inputs(self, name, cell, port, index):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})

        def extended(input_port):
            bits = connections[input_port]
            if index < len(bits):
                return [bits[index]]
            signed = int(parameters.get(f"{input_port}_SIGNED", "0"), 2)
            return [bits[-1]] if signed and bits else []

        if kind in BITWISE:
            return [bit for input_port in ("A", "B") if input_port in connections for bit in extended(input_port)]
        if kind == "$mux":
            if connections["S"][0] in self.mode_bits:
                return [connections["A"][index]]
            return [connections["A"][index], connections["B"][index], connections["S"][0]]
        if kind == "$bwmux":
            return [connections[input_port][index] for input_port in ("A", "B", "S")]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        if kind in LATCHES:
            bits = []
            for input_port, input_bits in connections.items():
                if cell["port_directions"][input_port] == "input":
                    bits += [input_bits[index]] if input_port in BIT_PORTS else input_bits
            return bits
        if kind == "$memrd_v2" and not int(parameters["CLK_ENABLE"], 2):
            return connections["ADDR"] + connections["EN"]
        if kind in WHOLE:
            return [bit for input_port, input_bits in connections.items()
                    if cell["port_directions"][input_port] == "input" for bit in input_bits]
        raise CheckError(f"unknown cell type {kind} ({name}) in a trace")

    # FLOP NAMES

    def register(self, bit):
        _, name, _, _ = self.driver[bit]
        stem = re.sub(r"^\$(driver|procdff)\$", "", name)
        candidates = self.names.get(bit, [])
        if not candidates:
            return name
        if stem in candidates:
            return stem

        def shared(wire):
            common = 0
            for left, right in zip(wire.split("."), stem.split(".")):
                if left != right:
                    break
                common += 1
            return -common, wire.count("."), len(wire), wire

        return min(candidates, key=shared)

    # TRACES

    def clock_pins(self, name):
        start = self.bits(name, "CLK")[0]
        if start in self.clock_memo:
            return self.clock_memo[start]
        found = set()
        seen = {start}
        pending = [start]
        while pending:
            kind, payload = self.origin(pending.pop())
            if kind == "pin" and payload in DOMAIN_RESETS:
                found.add(payload)
            elif kind == "comb":
                for bit in payload:
                    if bit not in seen:
                        seen.add(bit)
                        pending.append(bit)
        self.clock_memo[start] = frozenset(found)
        return self.clock_memo[start]

    def async_bits(self, name, index):
        return [self.port_bit(name, port, index) for port in FLOPS[self.cells[name]["type"]][0]]

    def cleared_by(self, q_bit):
        if q_bit in self.reset_memo:
            return self.reset_memo[q_bit]
        _, name, _, index = self.driver[q_bit]
        found = set()
        pending = self.async_bits(name, index)
        seen = set(pending)
        while pending:
            kind, payload = self.origin(pending.pop())
            if kind == "pin" and payload in DOMAIN_RESETS.values():
                found.add(payload)
                continue
            if kind == "flop":
                _, source, _, source_index = self.driver[payload]
                payload = self.async_bits(source, source_index)
            elif kind != "comb":
                continue
            for bit in payload:
                if bit not in seen:
                    seen.add(bit)
                    pending.append(bit)
        self.reset_memo[q_bit] = frozenset(found)
        return self.reset_memo[q_bit]

    # Flops that the bit reads through logic and that the reset pin clears
    def sources(self, start, reset):
        memo = self.source_memo[reset]
        active = set()
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            kind, payload = self.origin(bit)
            if kind != "comb":
                hit = kind == "flop" and reset in self.cleared_by(payload)
                memo[bit] = frozenset([payload]) if hit else frozenset()
                continue
            if expanded:
                active.discard(bit)
                found = set()
                for input_bit in payload:
                    found |= memo[input_bit]
                memo[bit] = frozenset(found)
                continue
            if bit in active:
                names = " ".join(self.names.get(bit, [])[:3])
                raise CheckError(f"combinational loop through net bit {bit} ({names})")
            active.add(bit)
            stack.append((bit, True))
            stack.extend((input_bit, False) for input_bit in payload if input_bit not in memo)
        return memo[start]

    # SYNCHRONIZER FIRST STAGE

    def direct_flop(self, bit):
        while True:
            origin = self.driver.get(bit) if isinstance(bit, int) else None
            if origin is None or origin[0] != "cell":
                return None
            _, name, port, index = origin
            if self.cells[name]["type"] in FLOPS:
                return bit
            if not self.is_mode_mux(name):
                return None
            bit = self.bits(name, "A")[index]

    def feeds_flop(self, bit, domain, domains):
        pending = [bit]
        seen = {bit}
        while pending:
            for name, port, index in self.sinks.get(pending.pop(), []):
                kind = self.cells[name]["type"]
                if kind in FLOPS and port == "D" and domains.get(name) == domain:
                    return True
                if port == "A" and self.is_mode_mux(name):
                    output = self.bits(name, "Y")[index]
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
        return False


# CHECK

def describe(pins):
    return ", ".join(sorted(pins)) if pins else "none"


def check(netlist):
    errors = []
    violations = set()
    domains = {}
    registers = {domain: set() for domain in DOMAIN_RESETS}
    checked = {domain: set() for domain in DOMAIN_RESETS}
    bits = {domain: 0 for domain in DOMAIN_RESETS}

    # Clock domains
    for name in netlist.flops:
        pins = netlist.clock_pins(name)
        if len(pins) == 1:
            domains[name] = next(iter(pins))
        else:
            register = netlist.register(netlist.bits(name, "Q")[0])
            errors.append(f"ERROR {register}: clock reaches {describe(pins)}, not one clock pin")

    # Crossings
    for name, domain in domains.items():
        cell = netlist.flops[name]
        reset = OTHER_RESETS[domain]
        data_ports = [port for port in FLOPS[cell["type"]][1] if port != "D"]
        for index, q_bit in enumerate(cell["connections"]["Q"]):
            register = netlist.register(q_bit)
            registers[domain].add(register)
            bits[domain] += 1
            cleared = netlist.cleared_by(q_bit)
            if reset in cleared:
                continue
            checked[domain].add(register)

            d_bit = netlist.port_bit(name, "D", index)
            found = set(netlist.sources(d_bit, reset))
            first = netlist.direct_flop(d_bit)
            if first in found and netlist.feeds_flop(q_bit, domain, domains):
                found.discard(first)
            for port in data_ports:
                found |= netlist.sources(netlist.port_bit(name, port, index), reset)

            for source in found:
                violations.add((register, domain, describe(cleared),
                                netlist.register(source), describe(netlist.cleared_by(source))))
    return errors, violations, registers, checked, bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(ROOT), help="folder holding design.json and rtl/")
    parser.add_argument("--build", default="build/reset_crossings")
    args = parser.parse_args()

    start = time.monotonic()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        top, data = elaborate(Path(args.root).resolve(), build)
        errors, violations, registers, checked, bits = check(Netlist(data, top))
    except CheckError as error:
        print(f"reset_crossings: error: {error}")
        sys.exit(1)
    except (KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"reset_crossings: error: netlist not as expected: {type(error).__name__} {error}")
        sys.exit(1)

    for line in errors:
        print(line)
    for register, domain, cleared, source, source_cleared in sorted(violations):
        print(f"VIOLATION {register} ({domain}, cleared by {cleared}) reads {source} (cleared by {source_cleared})")

    counts = "; ".join(f"{domain}: {len(registers[domain])} registers ({bits[domain]} bits), "
                       f"{len(checked[domain])} not cleared by {reset} checked"
                       for domain, reset in OTHER_RESETS.items())
    seconds = time.monotonic() - start
    if errors or violations:
        print(f"reset_crossings: FAIL, violations {len(violations)}, errors {len(errors)}; {counts} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"reset_crossings: PASS; {counts} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
