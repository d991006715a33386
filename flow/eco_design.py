#!/usr/bin/env python3
"""Design description of the patched copy, with its source paths counted from the project's root.

Usage: eco_design.py COPY_ROOT DESCRIPTION > OUT.json
"""
import json
import sys

root, path = sys.argv[1], sys.argv[2]
design = json.load(open(path))


def moved(files):
    return [f'{root}/{name}' for name in files]


design['files'] = moved(design['files'])
design['inc'] = moved(design.get('inc', []))
bench = design.get('bench')
if bench:
    bench['files'] = moved(bench['files'])
    bench['inc'] = moved(bench.get('inc', []))
if 'model' in design:
    design['model'] = f"{root}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
