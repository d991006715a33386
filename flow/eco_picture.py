#!/usr/bin/env python3
"""Picture of what an ECO changed in the top's wiring: wires and vias that only the ECO's GDS holds in
colour, those that only the base's holds in grey, over the area of the changes.

Usage: eco_picture.py BASE.gds ECO.gds OUT.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the interconnect that the ECO may change, with the colour of its new shapes
LAYERS = [
    ('Metal2', 10, 0xd62728), ('Metal3', 30, 0x2ca02c), ('Metal4', 50, 0x1f77b4), ('Metal5', 67, 0x9467bd),
]
MARGIN_UM = 30.0

base_path, eco_path, png_path = sys.argv[1:4]
base = db.Layout()
base.read(base_path)
eco = db.Layout()
eco.read(eco_path)


def region(layout, number, box=None):
    index = layout.find_layer(db.LayerInfo(number, 0))
    if index is None or index < 0:
        return db.Region()
    top = layout.top_cell()
    if box is None:
        return db.Region(top.shapes(index))
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


# Area: the changed shapes of the top cell itself, with a margin
changed = db.Region()
for name, number, colour in LAYERS:
    changed += region(base, number) ^ region(eco, number)
if changed.is_empty():
    sys.exit('the two files have the same wiring')
area = changed.bbox().enlarged(int(MARGIN_UM / eco.dbu))

picture = db.Layout()
picture.dbu = eco.dbu
top = picture.create_cell('eco')
view = lay.LayoutView()
layers = []
for name, number, colour in LAYERS:
    before = region(base, number, area)
    after = region(eco, number, area)
    for kind, shapes, fill in (('removed', before - after, 0xb0b0b0), ('added', after - before, colour)):
        index = picture.layer(db.LayerInfo(number, 1 if kind == 'added' else 2, f'{name} {kind}'))
        top.shapes(index).insert(shapes)
        layers.append((index, fill, kind))
    print(f'{name}: {(after - before).count()} shapes added, {(before - after).count()} removed')

view.show_layout(picture, False)
view.max_hier()
for index, fill, kind in sorted(layers, key=lambda layer: layer[2] == 'added'):
    properties = lay.LayerPropertiesNode()
    properties.source = f'{picture.get_info(index).layer}/{picture.get_info(index).datatype}@1'
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config('background-color', '#ffffff')
view.zoom_box(db.DBox(area.left * eco.dbu, area.bottom * eco.dbu, area.right * eco.dbu, area.top * eco.dbu))
width = 1600
height = int(width * area.height() / area.width())
view.save_image(png_path, width, height)
print(f'ECO picture: {png_path}, {area.width() * eco.dbu:.0f} x {area.height() * eco.dbu:.0f} um at '
      f'({area.left * eco.dbu:.0f}, {area.bottom * eco.dbu:.0f})')
