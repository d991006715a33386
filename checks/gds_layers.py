#!/usr/bin/env python3
"""Layers that differ between two GDS files of one top cell, and whether a metal-only change allows them.

Usage: gds_layers.py START.gds CHANGED.gds [--held LAYER ...]

Each cell is compared on its own shapes, layer by layer (XOR), and on its instances. An instance that one
file has and the other lacks counts on every layer that its cell holds, its children included. The check
fails where a layer below Metal1 differs (Activ, GatPoly, Cont, implants, wells and every other layer that
is not a metal or a via of the interconnect), where a held layer differs, or where a cell is in only one
file.
"""
import argparse
import sys
from collections import Counter

import klayout.db as db

# Interconnect of IHP SG13G2 by GDS layer number; every datatype of these counts as that mask
METALS = {
    8: 'Metal1', 19: 'Via1', 10: 'Metal2', 29: 'Via2', 30: 'Metal3', 49: 'Via3', 50: 'Metal4',
    66: 'Via4', 67: 'Metal5', 125: 'TopVia1', 126: 'TopMetal1', 133: 'TopVia2', 134: 'TopMetal2',
}
FRONT_END = {1: 'Activ', 5: 'GatPoly', 6: 'Cont', 7: 'nSD', 14: 'pSD', 16: 'DigiBnd', 25: 'SRAM',
             31: 'NWell', 44: 'ThickGateOx', 46: 'PWell', 63: 'TEXT', 99: 'Recog', 189: 'prBoundary'}

parser = argparse.ArgumentParser()
parser.add_argument('start')
parser.add_argument('changed')
parser.add_argument('--held', nargs='*', default=[], help='metals that must not differ either')
arguments = parser.parse_args()
unknown = [name for name in arguments.held if name not in METALS.values()]
if unknown:
    sys.exit(f'unknown held layers: {" ".join(unknown)}')

start = db.Layout()
start.read(arguments.start)
changed = db.Layout()
changed.read(arguments.changed)


def layer_name(info):
    name = METALS.get(info.layer) or FRONT_END.get(info.layer) or f'layer {info.layer}'
    return f'{name} {info.layer}/{info.datatype}'


def layer_index(layout, info):
    index = layout.find_layer(info)
    return index if index is not None and index >= 0 else None


infos = {}
for layout in (start, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)

# Layers that each cell holds, with those of its children
held_by = {}


def cell_layers(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in held_by:
        layers = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            layers |= cell_layers(layout, layout.cell(child))
        held_by[key] = layers
    return held_by[key]


def instances(layout, cell):
    found = Counter()
    for inst in cell.each_inst():
        found[(layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a),
               str(inst.b))] += 1
    return found


differing = {}
problems = []
start_names = {cell.name for cell in start.each_cell()}
changed_names = {cell.name for cell in changed.each_cell()}
for name in sorted(start_names ^ changed_names):
    problems.append(f'cell {name} is in only one file')

compared = 0
for name in sorted(start_names & changed_names):
    start_cell = start.cell(name)
    changed_cell = changed.cell(name)
    for key, info in infos.items():
        start_index = layer_index(start, info)
        changed_index = layer_index(changed, info)
        start_region = db.Region(start_cell.shapes(start_index)) if start_index is not None else db.Region()
        changed_region = db.Region(changed_cell.shapes(changed_index)) if changed_index is not None else db.Region()
        if start_region.is_empty() and changed_region.is_empty():
            continue
        compared += 1
        xor = start_region ^ changed_region
        if not xor.is_empty():
            entry = differing.setdefault(key, Counter())
            entry[name] += xor.count()
    start_instances = instances(start, start_cell)
    changed_instances = instances(changed, changed_cell)
    for child_key, count in ((start_instances - changed_instances) + (changed_instances - start_instances)).items():
        child = child_key[0]
        layout = start if child in start_names else changed
        for key in cell_layers(layout, layout.cell(child)):
            differing.setdefault(key, Counter())[f'{name} (instances of {child})'] += count

print(f'Compared {len(start_names & changed_names)} cells, {compared} cell layers')
for key in sorted(infos, key=lambda key: key):
    info = infos[key]
    if key in differing:
        cells = differing[key]
        where = ', '.join(f'{cell} {count}' for cell, count in cells.most_common(3))
        print(f'differs: {layer_name(info)} ({sum(cells.values())} shapes or instances; {where})')
    else:
        print(f'same: {layer_name(info)}')

for key in sorted(differing):
    if key[0] not in METALS:
        problems.append(f'{layer_name(infos[key])} differs below Metal1')
    elif METALS[key[0]] in arguments.held:
        problems.append(f'{layer_name(infos[key])} differs, and it is held')

masks = sorted({METALS.get(key[0], layer_name(infos[key])) for key in differing},
               key=lambda name: list(METALS.values()).index(name) if name in METALS.values() else -1)
print(f'Masks that differ: {" ".join(masks) if masks else "none"}')
for problem in problems:
    print(f'FAIL {problem}')
if problems:
    sys.exit(1)
print('PASS no layer below Metal1 and no held layer differs')
