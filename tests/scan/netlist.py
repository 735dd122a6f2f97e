import re
from dataclasses import dataclass, field


# LIBERTY

@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)        # pin or bus name -> direction
    functions: dict = field(default_factory=dict)   # output pin -> function
    clock_pins: set = field(default_factory=set)
    scan_in: str = ""
    scan_enable: str = ""
    scan_out: str = ""
    scan_out_inverted: str = ""
    clocked_on: str = ""
    clock_gate: bool = False
    gate_clock: str = ""
    gate_enable: str = ""
    gate_test: str = ""
    gate_out: str = ""

    def direction(self, pin):
        return self.pins.get(pin.split("[")[0], "")

    def follower(self):
        """(input, inverted) for a buffer, inverter or delay cell, else None."""
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'"):
            return inputs[0], True
        return None

    def output(self):
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else ""


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_liberty(paths, cells=None):
    """Cells of the given Liberty files, by name."""
    cells = {} if cells is None else cells
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        for line in text.splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and len(stack) >= 3:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kinds = [kind for kind, _ in stack[2:]]
                    owner = stack[-1][1].split("[")[0]
                    if kinds in (["pin"], ["bus"], ["bus", "pin"]):
                        if key == "direction":
                            cell.pins.setdefault(owner, value)
                        elif key == "function":
                            cell.functions[owner] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(owner)
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock = owner
                        elif key == "clock_gate_enable_pin" and value == "true":
                            cell.gate_enable = owner
                        elif key == "clock_gate_test_pin" and value == "true":
                            cell.gate_test = owner
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_out = owner
                    elif kinds == ["test_cell", "pin"] and key == "signal_type":
                        if value == "test_scan_in":
                            cell.scan_in = owner
                        elif value == "test_scan_enable":
                            cell.scan_enable = owner
                        elif value == "test_scan_out":
                            cell.scan_out = owner
                        elif value == "test_scan_out_inverted":
                            cell.scan_out_inverted = owner
                    elif kinds == ["ff"] and key == "clocked_on":
                        cell.clocked_on = value
                elif attribute and cell is not None and len(stack) == 2:
                    if attribute.group(1) == "clock_gating_integrated_cell":
                        cell.clock_gate = True
            depth = line.count("{") - line.count("}") - (1 if group else 0)
            for _ in range(-depth):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
    return cells


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)   # pin (bit) -> net


@dataclass
class Netlist:
    top: str
    ports: dict = field(default_factory=dict)      # port bit -> direction
    instances: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)      # net -> [(instance, pin)]
    drivers: dict = field(default_factory=dict)    # net -> [(instance, pin)]
    aliases: dict = field(default_factory=dict)    # net -> net, from assign

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def driver(self, net):
        """(instance, pin) of the net's one driver, ("", port) for an input port,
        or None when it has none or several."""
        net = self.resolve(net)
        sources = list(self.drivers.get(net, []))
        if self.ports.get(net) == "input":
            sources.append(("", net))
        if net.startswith("1'b"):
            return ("", net)
        return sources[0] if len(sources) == 1 else None


def _name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, cells, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected '{expected}' but found '{token}' (token {position})")
        position += 1
        return token

    widths = {}

    def constant_bits(token):
        size, value = token.split("'", 1)
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base == "b":
            bits = digits
        elif base == "h":
            bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        else:
            bits = format(int(digits), "b")
        bits = bits.rjust(int(size), "0")[-int(size):]
        return [f"1'b{bit.lower()}" for bit in bits]

    def expression():
        """Bits of an expression, most significant first."""
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if "'" in token:
            take()
            return constant_bits(token)
        if token == ")":
            return []
        name = _name(take())
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    netlist = None
    while position < len(tokens):
        token = take()
        if token == "module":
            name = _name(take())
            if top is not None and name != top:
                while take() != "endmodule":
                    pass
                continue
            netlist = Netlist(name)
            while take() != ";":
                pass
            while peek() != "endmodule":
                statement = take()
                if statement in KEYWORDS - {"assign"}:
                    span = None
                    if peek() == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        span = (high, low)
                    while True:
                        item = _name(take())
                        if span:
                            widths[item] = span
                        if statement in ("input", "output", "inout"):
                            bits = [item] if not span else [
                                f"{item}[{index}]" for index in range(min(span), max(span) + 1)]
                            for bit in bits:
                                netlist.ports[bit] = statement
                        if peek() == ",":
                            take(",")
                            continue
                        take(";")
                        break
                elif statement == "assign":
                    left = expression()
                    take("=")
                    right = expression()
                    take(";")
                    for target, source in zip(left, right):
                        netlist.aliases[target] = source
                else:
                    cell_name = _name(statement)
                    if peek() == "#":
                        depth = 0
                        while True:
                            item = take()
                            depth += item == "("
                            depth -= item == ")"
                            if depth == 0 and item == ")":
                                break
                    instance = Instance(_name(take()), cell_name)
                    take("(")
                    while peek() != ")":
                        take(".")
                        pin = _name(take())
                        take("(")
                        bits = expression()
                        take(")")
                        if len(bits) == 1:
                            instance.pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    netlist.instances[instance.name] = instance
            take("endmodule")
    if netlist is None:
        raise ValueError(f"{path}: no module {top or ''}")

    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        for pin, net in instance.pins.items():
            net = netlist.resolve(net)
            direction = cell.direction(pin) if cell else ""
            if direction == "output":
                netlist.drivers.setdefault(net, []).append((instance, pin))
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))
    return netlist
