#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design, counted by layer.

Usage: eco_wires.py START.def ECO.def [NETS_OUT]
       eco_wires.py --top-layers START.def > NET_LAYERS   (each signal net with the highest layer it uses)

A via counts on its cut layer and on both metals that it joins. Cells, pins and supplies are compared
too, so that a layer list holds every mask that differs in the routed layout.
"""
import re
import sys
from collections import Counter, defaultdict

VIA_LAYERS = [
    (r'^(Via1|via1_)', ('Metal1', 'Via1', 'Metal2')),
    (r'^(Via2|via2_)', ('Metal2', 'Via2', 'Metal3')),
    (r'^(Via3|via3_)', ('Metal3', 'Via3', 'Metal4')),
    (r'^(Via4|via4_)', ('Metal4', 'Via4', 'Metal5')),
    (r'^(TopVia1|via5_)', ('Metal5', 'TopVia1', 'TopMetal1')),
    (r'^(TopVia2|via6_)', ('TopMetal1', 'TopVia2', 'TopMetal2')),
]
LAYERS = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1',
          'TopMetal1', 'TopVia2', 'TopMetal2']


def via_layers(name):
    for pattern, layers in VIA_LAYERS:
        if re.match(pattern, name):
            return layers
    sys.exit(f'unknown via {name}')


def route_shapes(text):
    """Shapes of one net's routing, as (layer, description) pairs"""
    shapes = []
    for part in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\+ NOROUTED|\bNEW\b', text)[1:]:
        tokens = part.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = tokens[1:]
        point = None
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == '(':
                close = rest.index(')', index)
                values = rest[index + 1:close]
                if point is None or len(values) >= 2:
                    x = values[0] if values[0] != '*' else point[0]
                    y = values[1] if values[1] != '*' else point[1]
                    if point is not None:
                        shapes.append((layer, f'wire {point[0]} {point[1]} {x} {y}'))
                    point = (x, y)
                index = close + 1
            elif token == 'RECT':
                close = rest.index(')', index)
                shapes.append((layer, f'rect {point} {" ".join(rest[index + 2:close])}'))
                index = close + 1
            elif token in ('SHAPE', 'MASK', 'STYLE', 'TAPERRULE'):
                index += 2
            elif token in ('+', 'TAPER', 'VIRTUAL') or re.match(r'^-?\d+$', token):
                index += 1
            elif token == ';':
                break
            else:
                for via_layer in via_layers(token):
                    shapes.append((via_layer, f'via {token} {point}'))
                index += 1
    return shapes


def read_def(path):
    nets = {}
    components = {}
    section = None
    buffer = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if re.match(r'^(NETS|SPECIALNETS|COMPONENTS|PINS)\b', stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith('END '):
                section = None
                continue
            if section is None:
                continue
            buffer.append(stripped)
            if stripped.endswith(';'):
                text = ' '.join(buffer)
                buffer = []
                name = text.split()[1] if text.startswith('-') else None
                if name is None:
                    continue
                if section in ('NETS', 'SPECIALNETS'):
                    key = f'{section}:{name}'
                    connections = tuple(sorted(re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0])))
                    nets[key] = (connections, Counter(route_shapes(text)))
                else:
                    components[f'{section}:{name}'] = re.sub(r'\s+', ' ', text)
    return nets, components


if sys.argv[1] == '--top-layers':
    for key, (_, shapes) in read_def(sys.argv[2])[0].items():
        section, name = key.split(':', 1)
        if section == 'NETS' and shapes:
            print(name, max((layer for layer, _ in shapes), key=LAYERS.index))
    sys.exit(0)

start_nets, start_cells = read_def(sys.argv[1])
eco_nets, eco_cells = read_def(sys.argv[2])

changed_cells = [name for name in set(start_cells) | set(eco_cells) if start_cells.get(name) != eco_cells.get(name)]
by_layer = defaultdict(set)
rerouted = set()
reconnected = set()
for key in set(start_nets) | set(eco_nets):
    start = start_nets.get(key, ((), Counter()))
    eco = eco_nets.get(key, ((), Counter()))
    if start[0] != eco[0]:
        reconnected.add(key)
    difference = (start[1] - eco[1]) + (eco[1] - start[1])
    for layer, _ in difference:
        by_layer[layer].add(key)
    if difference:
        rerouted.add(key)

print(f'Cells or pins that differ: {len(changed_cells)}')
for name in sorted(changed_cells)[:20]:
    print(f'  {name}')
print(f'Nets with other connections: {len(reconnected)}')
print(f'Nets with other wiring: {len(rerouted)}, of which {len(rerouted - reconnected)} not reconnected')
for layer in LAYERS:
    nets = by_layer.get(layer, set())
    example = ', '.join(sorted(nets)[:3])
    print(f'Layer {layer}: {"differs" if nets else "unchanged"}, {len(nets)} nets {example}')
if len(sys.argv) > 3:
    with open(sys.argv[3], 'w') as out:
        for key in sorted(rerouted):
            out.write(key.split(':', 1)[1] + '\n')
