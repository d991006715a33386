#!/usr/bin/env python3
"""Functional ECO patch from a layout's netlist to a newly synthesized netlist of one level.

Each data input of a register, clock gate or macro, and each output port, is a sink. Every net of
both netlists is simulated over random values of the cut points (register, clock gate and macro
outputs, input ports), with the same values in both. Sinks whose values differ, and sinks of
registers that only the new netlist has, get the new netlist's fan-in cones, which stop at any net
whose values an existing net of the layout already carries. The result is a Tcl script for the
layout database: new cells and nets, the changed sinks moved onto them, and the new registers
created as their layout twins.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

# Liberty

def liberty_cells(paths):
    """Cell name -> {'pins': {pin: direction}, 'functions': {pin: expr}, 'sequential': bool}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {'pins': {}, 'functions': {}, 'sequential': False, 'buses': {}}
            if re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]', body):
                cell['sequential'] = True
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                cell['buses'][bus.group(1)] = bus.start()
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                if direction:
                    cell['pins'][pin_name] = direction.group(1)
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', segment)
                if function:
                    cell['functions'][pin_name] = function.group(1)
            # bus pins of macros: direction inside the bus group
            for bus_name, at in cell['buses'].items():
                segment = body[at:at + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                if direction:
                    cell['pins'][bus_name] = direction.group(1)
            cells[name] = cell
    return cells


def python_function(expr):
    """Liberty boolean expression -> Python expression over pin values v[] with the all-ones mask m."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()'&|]", expr)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(m ^ {primary()})'
        if token == '(':
            inner = disjunction()
            take()
            result = f'({inner})'
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'm'
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f'(m ^ {result})'
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return '(' + ' & '.join(terms) + ')' if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return '(' + ' ^ '.join(terms) + ')' if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return '(' + ' | '.join(terms) + ')' if len(terms) > 1 else terms[0]

    return disjunction()


# Netlist

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bhd][0-9a-fA-F_xz]+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|([{},])")


def net_list(text):
    """A connection as a list of net names, most significant first; constants as '0' or '1'."""
    nets = []
    for escaped, constant, plain, punct in TOKEN.findall(text + ' '):
        if escaped:
            nets.append(escaped)
        elif constant:
            width, value = constant.split("'")
            bits = bin(int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0]]))[2:]
            bits = bits.zfill(int(width))
            nets.extend(bits)
        elif plain:
            nets.append(plain)
    return nets


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        start = re.search(rf'module\s+{top}\s*\(', text).start()
        text = text[start:text.index('endmodule', start)]
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for name in [n.strip() for n in names.split(',')]:
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = [f'{name}[{i}]' for i in range(high, low - 1, -1)]
                else:
                    bits = [name]
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.instances = {}
        body = re.sub(r'^\s*(wire|input|output)\b[^;]*;', '', text, flags=re.M)
        for master, name, pins in re.findall(r'^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);', body, re.M | re.S):
            name = name.strip().lstrip('\\')
            if master == 'module' or not pins.strip():
                continue
            connections = {}
            for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', pins):
                nets = net_list(connection)
                if len(nets) == 1 and not connection.strip().startswith('{'):
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f'{pin}[{len(nets) - 1 - index}]'] = net
            self.instances[name] = (master, connections)
        self.assigns = dict((net_list(a)[0], net_list(b)[0])
                            for a, b in re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?);', text, re.M))


def pin_direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        return None
    base = pin.split('[')[0]
    return cell['pins'].get(pin) or cell['pins'].get(base)


CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK', 'clk', 'core_clk', 'sample_clk', 'hclk'}


class Model:
    """Drivers, cut points and sinks of one netlist."""

    def __init__(self, netlist, cells, inserted=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.cut = {}
        self.sinks = {}
        for port in netlist.inputs:
            self.cut[port] = f'port/{port}'
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f'no Liberty view of {master} ({name})')
            # cells without outputs, such as antenna diodes, carry no function
            if not any(direction == 'output' for direction in cell['pins'].values()):
                continue
            for pin, net in pins.items():
                direction = pin_direction(cells, master, pin)
                if direction is None:
                    sys.exit(f'no direction for {master}.{pin}')
                if direction == 'output':
                    if net in ('0', '1'):
                        continue
                    if cell['sequential'] or not cell['functions']:
                        self.cut[net] = f'{name}/{pin}'
                    else:
                        self.driver[net] = (name, pin)
                elif (cell['sequential'] or not cell['functions']) and pin not in CLOCK_PINS:
                    self.sinks[f'{name}/{pin}'] = net
        for port in netlist.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in inserted):
                self.sinks[f'port/{port}'] = port
        for target, source in netlist.assigns.items():
            self.driver[target] = ('assign', source)


def simulate(model, width, values_of_cut):
    mask = (1 << width) - 1
    cache = {'0': 0, '1': mask}
    compiled = {}
    sys.setrecursionlimit(100000)

    def value(net):
        if net in cache:
            return cache[net]
        if net in model.cut:
            result = values_of_cut(model.cut[net])
        elif net in model.driver:
            name, pin = model.driver[net]
            if name == 'assign':
                result = value(pin)
            else:
                master, pins = model.netlist.instances[name]
                expr = model.cells[master]['functions'][pin]
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(python_function(expr), key[0], 'eval')
                inputs = {p: value(n) for p, n in pins.items()
                          if pin_direction(model.cells, master, p) == 'input'}
                result = eval(compiled[key], {'v': inputs, 'm': mask}) & mask
        else:
            result = 0
        cache[net] = result
        return result

    for net in list(model.driver) + list(model.cut):
        value(net)
    return {sink: value(net) for sink, net in model.sinks.items()}, cache


def cone(model, nets, reused):
    """Combinational instances in the fan-in of the nets, up to the cut points and reused nets."""
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in model.cut or net in ('0', '1') or net in reused:
            continue
        seen.add(net)
        if net not in model.driver:
            continue
        name, pin = model.driver[net]
        if name == 'assign':
            stack.append(pin)
            continue
        found.add(name)
        master, pins = model.netlist.instances[name]
        for p, n in pins.items():
            if pin_direction(model.cells, master, p) == 'input':
                stack.append(n)
    return found


def cone_support(model, net, cache={}):
    """Cut-point nets that a net depends on."""
    key = (id(model), net)
    if key in cache:
        return cache[key]
    support = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in ('0', '1'):
            continue
        seen.add(current)
        if current in model.cut:
            support.add(current)
            continue
        if current not in model.driver:
            continue
        name, pin = model.driver[current]
        if name == 'assign':
            stack.append(pin)
            continue
        master, pins = model.netlist.instances[name]
        for p, n in pins.items():
            if pin_direction(model.cells, master, p) == 'input':
                stack.append(n)
    cache[key] = support
    return support


def tcl_string(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--twins', default='', help='pairs of masters: synthesis flop, layout flop')
    parser.add_argument('--vectors', type=int, default=16384)
    parser.add_argument('--confirm-vectors', type=int, default=131072)
    parser.add_argument('--inserted', default='', help='output ports that the layout drives, as patterns')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    inserted = [pattern.replace('*', '.*') for pattern in arguments.inserted.split()]
    old = Model(Netlist(arguments.old, arguments.top), cells, inserted)
    new = Model(Netlist(arguments.new, arguments.top), cells, inserted)

    # Values of the cut points. The bits of a register bus are drawn as words, half of them small in
    # magnitude, so that sums, compares and clamps meet their edges often enough to be told apart.
    def draw(seed, vectors):
        generator = random.Random(seed)
        drawn = {}
        words = {}

        def bus_words(bus):
            if bus not in words:
                values = []
                for _ in range(vectors):
                    kind = generator.randrange(4)
                    if kind < 2:
                        values.append(generator.getrandbits(64))
                    else:
                        span = 1 << (10 if kind == 2 else 20)
                        values.append(generator.randrange(-span, span) & ((1 << 64) - 1))
                words[bus] = values
            return words[bus]

        def values_of_cut(key):
            if key not in drawn:
                match = re.match(r'(.+)\[(\d+)\](\$\w+)?/(\w+)$', key)
                if match and int(match.group(2)) < 64:
                    bit = int(match.group(2))
                    vector = 0
                    for index, word in enumerate(bus_words(match.group(1) + '/' + match.group(4))):
                        vector |= ((word >> bit) & 1) << index
                    drawn[key] = vector
                else:
                    drawn[key] = generator.getrandbits(vectors)
            return drawn[key]

        return values_of_cut

    old_instances = {s.split('/')[0] for s in old.sinks} | {c.split('/')[0] for c in old.cut.values()}
    values_of_cut = draw(arguments.seed, arguments.vectors)
    old_values, old_nets = simulate(old, arguments.vectors, values_of_cut)
    new_values, new_nets = simulate(new, arguments.vectors, values_of_cut)

    # A second, larger draw confirms every sink found equal and every net to be reused: a difference of
    # 1 in 10,000 draws slipped through the first draw alone and showed in the proof of the patched layout.
    confirm_cut = draw(arguments.seed + 1, arguments.confirm_vectors)
    old_confirm, old_confirm_nets = simulate(old, arguments.confirm_vectors, confirm_cut)
    new_confirm, new_confirm_nets = simulate(new, arguments.confirm_vectors, confirm_cut)

    # Nets of the layout by their values. A net that is nearly constant over the draw could stand for
    # a rare function that it is not, so it is never reused; of several nets with the same values the
    # one nearest its logic (not a buffer or delay cell's output) is taken.
    least = arguments.vectors // 100
    def plain_driver(net):
        if net in old.cut:
            return True
        name, pin = old.driver.get(net, (None, None))
        if name is None or name == 'assign':
            return False
        master = old.netlist.instances[name][0]
        return not re.match(r'sg13g2_(buf|dlygate|dlygate4sd\w*)_', master)
    by_value = {}
    for net, value in old_nets.items():
        if net in ('0', '1') or not (least <= bin(value).count('1') <= arguments.vectors - least):
            continue
        key = (value, old_confirm_nets[net])
        if key not in by_value or (plain_driver(net) and not plain_driver(by_value[key])):
            by_value[key] = net
    # A net that reads a new register cannot equal a net of the released layout, whatever the draws show:
    # the two agree only where the new register's part does not reach, which the proof of the layout found
    # at the clamp of the code rate.
    readers = defaultdict(list)
    for name, (master, pins) in new.netlist.instances.items():
        if cells[master]['sequential'] or not cells[master]['functions']:
            continue
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == 'input':
                readers[net].append(name)
    tainted = {net for net, source in new.cut.items() if source.split('/')[0] not in old_instances}
    stack = list(tainted)
    while stack:
        net = stack.pop()
        for name in readers.get(net, []):
            master, pins = new.netlist.instances[name]
            for pin, out in pins.items():
                if pin_direction(cells, master, pin) == 'output' and out not in tainted:
                    tainted.add(out)
                    stack.append(out)
    for target, source in new.netlist.assigns.items():
        if source in tainted:
            tainted.add(target)

    reused = {}
    for net, value in new_nets.items():
        if net in new.cut or net in ('0', '1') or net in tainted:
            continue
        key = (value, new_confirm_nets[net])
        if key in by_value:
            reused[net] = by_value[key]

    # A rare difference that the draw misses would pass here, and is left to the equivalence proof of
    # the patched layout against the changed RTL.
    changed = {s for s in new.sinks if s in old.sinks
               and (old_values[s] != new_values[s] or old_confirm[s] != new_confirm[s])}

    # A sink that reads a register only the new netlist has is changed, whatever the draw shows.
    new_outputs = {net for net, source in new.cut.items() if source.split('/')[0] not in old_instances}
    for sink, net in new.sinks.items():
        if sink in old.sinks and sink not in changed and cone_support(new, net) & new_outputs:
            changed.add(sink)
    changed = sorted(changed)
    added = sorted(s for s in new.sinks if s not in old.sinks)
    removed = sorted(s for s in old.sinks if s not in new.sinks)
    new_instances = sorted({s.split('/')[0] for s in added if not s.startswith('port/')})
    removed_instances = sorted({s.split('/')[0] for s in removed} - {s.split('/')[0] for s in new.sinks})
    print(f'sinks: {len(new.sinks)} in the new netlist, {len(changed)} changed, {len(added)} new, '
          f'{len(removed)} gone')
    print(f'registers and macros: {len(new_instances)} new, {len(removed_instances)} gone')
    for sink in changed:
        print(f'changed {sink}')
    for name in new_instances:
        print(f'new {name} {new.netlist.instances[name][0]}')
    for name in removed_instances:
        print(f'gone {name}')
    if removed_instances:
        sys.exit('the patch only adds registers; a removed one needs its own step')

    # Cones of the changed and new sinks, in the new netlist. Every pin of a new register is given
    # its sibling's net where the new netlist shares it (clock, reset, scan), and its cone otherwise.
    sibling_pins = ('CLK', 'RESET_B')
    cone_nets = []
    for sink in changed:
        cone_nets.append(new.sinks[sink])
    for name in new_instances:
        master, pins = new.netlist.instances[name]
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == 'input' and pin not in sibling_pins:
                cone_nets.append(net)
    patch = sorted(cone(new, cone_nets, reused))
    print(f'patch: {len(patch)} cells')

    # Peers: the existing registers that have the same clock and reset as a new one in the new netlist, a
    # reset tied off counting as one. The layout joins a new register to the nets of its nearest peers.
    def control_key(pins):
        reset = pins.get('RESET_B')
        driver = new.driver.get(reset)
        if driver and driver[0] != 'assign':
            master = new.netlist.instances[driver[0]][0]
            if cells[master]['functions'].get(driver[1]) == '1':
                reset = 'tied high'
        return (pins.get('CLK'), reset)

    by_control = defaultdict(list)
    for name, (master, pins) in new.netlist.instances.items():
        if name in old_instances and cells[master]['sequential'] and 'CLK' in pins:
            by_control[control_key(pins)].append(name)
    peers = {}
    for name in new_instances:
        master, pins = new.netlist.instances[name]
        candidates = by_control.get(control_key(pins))
        if not candidates:
            sys.exit(f'no existing register shares the clock and reset of {name}')
        prefix = name.rsplit('.', 1)[0]
        same_module = [c for c in candidates if c.startswith(prefix)]
        peers[name] = sorted(same_module or candidates)

    twins = dict(zip(arguments.twins.split()[0::2], arguments.twins.split()[1::2]))

    # Nets: those driven inside the patch are new; the rest come from the database.
    patch_set = set(patch) | set(new_instances)
    driven_here = {}
    for name in patch_set:
        master, pins = new.netlist.instances[name]
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == 'output' and net not in ('0', '1'):
                driven_here[net] = (name, pin)

    lines = ['# Generated by flow/eco_patch.py from the synthesized netlists; do not edit.',
             f'# old {arguments.old}', f'# new {arguments.new}', '']
    net_ids = {}

    def net_ref(net):
        """Tcl expression of the database net for a net of the new netlist."""
        if net in reused:
            return f'[eco_db_net {tcl_string(reused[net])}]'
        if net in driven_here:
            if net not in net_ids:
                net_ids[net] = len(net_ids)
                lines.append(f'set eco_net({net_ids[net]}) [eco_new_net]')
            return f'$eco_net({net_ids[net]})'
        if net in ('0', '1'):
            return f'[eco_tie {net}]'
        source = new.cut.get(net)
        if source is None and net in new.driver:
            sys.exit(f'net {net} is driven outside the patch and is no cut point')
        if source is None:
            return '[eco_tie 0]'
        if source.startswith('port/'):
            return f'[eco_port_net {tcl_string(source[5:])}]'
        inst, pin = source.split('/')
        return f'[eco_output_net {tcl_string(inst)} {pin}]'

    # Instances, then their connections
    for name in new_instances:
        master = new.netlist.instances[name][0]
        peer_list = ' '.join(tcl_string(peer) for peer in peers[name])
        lines.append(f'eco_register {tcl_string(name)} {twins.get(master, master)} [list {peer_list}]')
    for index, name in enumerate(patch):
        master = new.netlist.instances[name][0]
        lines.append(f'set eco_cell({index}) [eco_new_cell {master}]')
    cell_ref = {name: f'$eco_cell({index})' for index, name in enumerate(patch)}
    for name in new_instances:
        cell_ref[name] = f'[eco_inst {tcl_string(name)}]'

    for name in patch + new_instances:
        master, pins = new.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if name in new_instances and pin in sibling_pins:
                continue
            direction = pin_direction(cells, master, pin)
            if direction == 'output' and net in ('0', '1'):
                continue
            lines.append(f'eco_connect {cell_ref[name]} {pin} {net_ref(net)}')

    # Changed sinks move to their new cones.
    for sink in changed:
        inst, pin = sink.split('/')
        if inst == 'port':
            lines.append(f'eco_port_sink {tcl_string(pin)} {net_ref(new.sinks[sink])}')
        else:
            lines.append(f'eco_sink {tcl_string(inst)} {pin} {net_ref(new.sinks[sink])}')

    lines.append(f'# {len(patch)} cells, {len(new_instances)} registers, {len(changed)} sinks moved')
    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
