#!/usr/bin/env python3
"""Copy of a SPEF file without the nets named in a list, one name a line.

Usage: eco_spef.py NETS IN.spef OUT.spef
"""
import sys

nets_path, in_path, out_path = sys.argv[1:4]


def plain(name):
    return name.replace('\\', '')


dropped = {plain(line.strip()) for line in open(nets_path) if line.strip()}

names = {}
kept = 0
skipped = 0
with open(in_path) as source, open(out_path, 'w') as out:
    section = None
    skipping = False
    for line in source:
        if line.startswith('*NAME_MAP'):
            section = 'map'
        elif line.startswith('*D_NET'):
            section = 'nets'
            index = line.split()[1]
            skipping = names.get(index, index) in dropped
            if skipping:
                skipped += 1
            else:
                kept += 1
        elif section == 'map' and line.startswith('*'):
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = plain(fields[1].strip())
            else:
                section = None
        if not skipping:
            out.write(line)
        if line.startswith('*END'):
            skipping = False

print(f'{in_path}: {kept} nets kept, {skipped} left out of {len(dropped)} named')
if skipped != len(dropped):
    sys.exit('some named nets are not in the file')
