"""Scan chains and scan-path rules of a placed or routed netlist."""
import argparse
import itertools
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
# The rules are checked in shift, with test_mode at 1. In function the reset synchronizers' own flops drive
# the resets by design.
SHIFT_CONSTANTS = {"scan_en": 1, "test_mode": 1}
BLOCK_SINK_PINS = ("scan_en", "test_mode", "rst_n")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.sequential = False

    def bits(self, pin):
        width = self.widths.get(pin)
        if width is None:
            return [pin]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]

    @property
    def scan_flop(self):
        return self.sequential and "SCD" in self.directions


class Module(Cell):
    def __init__(self, name):
        super().__init__(name)
        self.ports = []
        self.instances = []
        self.sequential = True


# Liberty: pin directions and functions
def read_liberty(path, cells):
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match[1], Cell(match[1]))
            continue
        if cell is None:
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match[1]
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            cell.directions[pin] = match[1]
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin:
            cell.functions[pin] = match[1]
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            cell.sequential = True
    for cell in cells.values():
        if any(function.startswith("IQ") for function in cell.functions.values()):
            cell.sequential = True


# Boolean functions of Liberty, on 0, 1 and None for unknown
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: 1 - inner(values)
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token in ("0", "1"):
            return lambda values: int(token)
        return lambda values: values[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return lambda values: int(all(term(values) for term in terms))

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return lambda values: sum(term(values) for term in terms) % 2

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return lambda values: int(any(term(values) for term in terms))

    function = disjunction()
    inputs = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return function, inputs


# Structural Verilog
def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_verilog(path, cells, with_bodies):
    tokens = tokenize(open(path).read())
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index += 2
        statement = []
        while index < len(tokens) and tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token != ";":
                statement.append(token)
                continue
            read_statement(module, statement, with_bodies)
            statement = []
        cells[module.name] = module


def read_range(statement, position):
    if position < len(statement) and statement[position] == "[":
        msb = int(statement[position + 1])
        lsb = int(statement[position + 3])
        return (msb, lsb), position + 5
    return None, position


def read_statement(module, statement, with_bodies):
    if not statement:
        return
    keyword = statement[0]
    if keyword in ("input", "output", "inout") or (keyword == "wire" and with_bodies):
        position = 1
        if statement[position] in ("wire", "logic", "reg"):
            position += 1
        width, position = read_range(statement, position)
        for name in statement[position:]:
            if name == ",":
                continue
            if keyword != "wire":
                module.directions[name] = keyword
                module.ports.append(name)
            if width:
                module.widths[name] = width
        return
    if not with_bodies or keyword in ("module", "assign", "supply0", "supply1", "parameter", "localparam"):
        if keyword == "assign" and with_bodies:
            sys.exit(f"{module.name}: assign statements are not read")
        return
    if len(statement) < 3 or statement[2] != "(":
        return
    connections = {}
    position = 3
    while position < len(statement) and statement[position] == ".":
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        position = start
        while True:
            token = statement[position]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        connections[pin] = statement[start:position]
        position += 1
        if position < len(statement) and statement[position] == ",":
            position += 1
    module.instances.append((statement[0], statement[1], connections))


def expand(module, expression):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in expression[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += (token == "{") - (token == "}")
            part.append(token)
        return bits + expand(module, part)
    first = expression[0]
    if "'" in first:
        width, value = first.split("'")
        radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), radix)
        return [f"'{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
    if len(expression) >= 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{first}[{expression[2]}]"]
    if len(expression) >= 6 and expression[1] == "[" and expression[3] == ":":
        msb, lsb = int(expression[2]), int(expression[4])
        step = -1 if msb >= lsb else 1
        return [f"{first}[{bit}]" for bit in range(msb, lsb + step, step)]
    return module.bits(first)


# Connectivity of one module
class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions[port] == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for cell_name, name, connections in module.instances:
            if not connections:
                continue
            cell = cells.get(cell_name)
            if cell is None:
                sys.exit(f"{module.name}: no view of {cell_name} ({name})")
            pins = {}
            for pin, expression in connections.items():
                if pin not in cell.directions:
                    sys.exit(f"{module.name}: {cell_name} has no pin {pin} ({name})")
                nets = expand(module, expression)
                pin_bits = cell.bits(pin)
                if nets and len(nets) != len(pin_bits):
                    sys.exit(f"{module.name}: {name}.{pin} takes {len(pin_bits)} bits, given {len(nets)}")
                for pin_bit, net in zip(pin_bits, nets):
                    pins[pin_bit] = net
                    if cell.directions[pin] == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.instances[name] = (cell, pins)

    def cell_of(self, name):
        return self.instances[name][0]

    def net_at(self, name, pin):
        return self.instances[name][1].get(pin)

    def single_stage(self, name):
        cell, pins = self.instances[name]
        if cell.sequential or len(cell.functions) != 1:
            return None
        output, function = next(iter(cell.functions.items()))
        inputs = [pin for pin in pins if cell.directions.get(pin) == "input"]
        if len(inputs) != 1 or function.replace(" ", "") not in (inputs[0], f"!({inputs[0]})", f"!{inputs[0]}"):
            return None
        return output, function.startswith("!")


# Chains: from each scan_in bit through scan flops, buffers, inverters and blocks to a scan_out bit
def next_stages(netlist, net):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name == "port":
                if pin.startswith("scan_out"):
                    found.append(("out", pin, inverted))
                continue
            cell = netlist.cell_of(name)
            if cell.scan_flop and pin == "SCD":
                found.append(("flop", name, inverted))
            elif isinstance(cell, Module) and pin.startswith("scan_in"):
                found.append(("block", (name, pin), inverted))
            else:
                stage = netlist.single_stage(name)
                if stage:
                    output, inverting = stage
                    next_net = netlist.net_at(name, output)
                    if next_net:
                        pending.append((next_net, inverted ^ inverting))
    return found


def trace(netlists, module_name, start):
    netlist = netlists[module_name]
    flops = []
    inverted = False
    net = start
    while True:
        found = next_stages(netlist, net)
        if len(found) != 1:
            where = ", ".join(str(item[1]) for item in found) or "nothing"
            raise ValueError(f"{module_name}: after {flops[-1] if flops else start} the chain reaches {where}")
        kind, item, inverting = found[0]
        inverted ^= inverting
        if kind == "out":
            return flops, inverted, item
        if kind == "flop":
            if item in flops:
                raise ValueError(f"{module_name}: chain from {start} loops at {item}")
            flops.append(item)
            net = netlist.net_at(item, "Q")
            if net is None:
                raise ValueError(f"{module_name}: {item} drives nothing from Q")
            continue
        name, pin = item
        inner, inner_inverted, inner_out = trace(netlists, netlist.cell_of(name).name, pin)
        flops += [f"{name}/{flop}" for flop in inner]
        inverted ^= inner_inverted
        net = netlist.net_at(name, inner_out)
        if net is None:
            raise ValueError(f"{module_name}: {name}.{inner_out} drives nothing")


# Values of nets in scan shift: ports held by the test mode, tie cells and constants
def shift_values(netlist):
    values = {name: value for name, value in SHIFT_CONSTANTS.items() if name in netlist.drivers}
    values.update({net: int(net[1]) for net in netlist.loads if net.startswith("'")})
    pending = [name for name, (cell, pins) in netlist.instances.items()
               if not cell.sequential and not any(cell.directions.get(pin) == "input" for pin in pins)]
    for net in values:
        pending += [name for name, _ in netlist.loads.get(net, []) if name != "port"]
    while pending:
        name = pending.pop()
        cell, pins = netlist.instances[name]
        if cell.sequential:
            continue
        for output, function in cell.functions.items():
            net = pins.get(output)
            if net is None or net in values:
                continue
            value = evaluate(cell, function, pins, values)
            if value is not None:
                values[net] = value
                pending += [load for load, _ in netlist.loads.get(net, []) if load != "port"]
    return values


def evaluate(cell, function, pins, values, flipped=None):
    evaluator, inputs = cell.compiled.setdefault(function, parse_function(function))
    known = {pin: values.get(pins.get(pin)) for pin in inputs}
    free = [pin for pin in inputs if known[pin] is None and pin != flipped]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(known)
        assignment.update(zip(free, choice))
        if flipped:
            outcome = (evaluator({**assignment, flipped: 0}), evaluator({**assignment, flipped: 1}))
            if outcome[0] != outcome[1]:
                return True
            continue
        results.add(evaluator(assignment))
        if len(results) > 1:
            return None
    if flipped:
        return False
    return results.pop()


# Sequential sources behind a pin, through every cell input that the shift values leave open
def sources(netlist, net, values):
    found = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or current in values:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "port":
            continue
        name, pin = driver
        cell, pins = netlist.instances[name]
        if cell.sequential:
            if cell.scan_flop or getattr(cell, "instances", None):
                found.add(f"{name}.{pin}")
            continue
        function = cell.functions.get(pin)
        for input_pin, input_net in pins.items():
            if cell.directions.get(input_pin) != "input":
                continue
            if function is None or evaluate(cell, function, pins, values, flipped=input_pin):
                pending.append(input_net)
    return found


def check_paths(netlist):
    values = shift_values(netlist)
    faults = []
    sinks = 0
    for name, (cell, pins) in netlist.instances.items():
        if isinstance(cell, Module):
            pin_names = [pin for pin in pins if pin in BLOCK_SINK_PINS]
        elif cell.sequential:
            pin_names = [pin for pin in pins if pin in ("SCE", "RESET_B", "SET_B")]
        else:
            continue
        for pin in pin_names:
            sinks += 1
            net = pins[pin]
            if pin == "SCE" and values.get(net) != 1:
                faults.append(f"{name}.{pin} is not held at 1 in shift")
            for source in sorted(sources(netlist, net, values)):
                faults.append(f"{name}.{pin} is reached from {source}")
    return sinks, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--views", action="append", default=[], help="Verilog whose modules give port directions only")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the top instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.views:
        read_verilog(path, cells, with_bodies=False)
    for path in arguments.block + [arguments.netlist]:
        read_verilog(path, cells, with_bodies=True)
    for cell in cells.values():
        cell.compiled = {}
    netlists = {name: Netlist(cell, cells) for name, cell in cells.items() if isinstance(cell, Module) and cell.instances}
    if arguments.top not in netlists:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    top = netlists[arguments.top]
    failed = False

    # Chains
    chain_inputs = top.module.bits("scan_in")
    members = {}
    lines = []
    for start in reversed(chain_inputs):
        index = int(re.search(r"\[(\d+)\]", start)[1])
        try:
            flops, inverted, end = trace(netlists, arguments.top, start)
        except ValueError as error:
            print(f"FAIL chain {index}: {error}")
            failed = True
            continue
        if end != f"scan_out[{index}]":
            print(f"FAIL chain {index}: ends at {end}")
            failed = True
        for flop in flops:
            if flop in members:
                print(f"FAIL {flop} is on chains {members[flop]} and {index}")
                failed = True
            members[flop] = index
        print(f"chain {index}: {len(flops)} flops{', inverting' if inverted else ''}, {flops[0]} to {flops[-1]}")
        lines.append(f"+chain_length_{index}={len(flops)}")
        lines.append(f"+chain_inverted_{index}={int(inverted)}")

    scan_flops = []
    for module_name, netlist in netlists.items():
        scan_flops += [name for name, (cell, _) in netlist.instances.items() if cell.scan_flop]
    unstitched = [name for name, (cell, _) in top.instances.items() if cell.scan_flop and name not in members]
    for name, (cell, _) in top.instances.items():
        if isinstance(cell, Module) and cell.name in netlists:
            inner = netlists[cell.name]
            unstitched += [f"{name}/{flop}" for flop, (flop_cell, _) in inner.instances.items()
                           if flop_cell.scan_flop and f"{name}/{flop}" not in members]
    print(f"{len(members)} flops on {len(lines) // 2} chains, {len(unstitched)} scan flops on none")
    for name in unstitched[:20]:
        print(f"FAIL {name} is on no chain")
    failed |= bool(unstitched)

    # Scan flop outputs into scan enables, resets and clock-gate test pins
    for module_name in [arguments.top] + [name for name in netlists if name != arguments.top]:
        sinks, faults = check_paths(netlists[module_name])
        print(f"{module_name}: {sinks} scan enable, reset and block control pins, {len(faults)} reached from scan flops"
              " or not held in shift")
        for fault in faults[:20]:
            print(f"FAIL {module_name}: {fault}")
        failed |= bool(faults)

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(lines) + "\n")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
