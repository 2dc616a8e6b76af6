#!/usr/bin/env python3
# Put the routes of the ECO's nets into the patched layout

import re
import sys

if len(sys.argv) != 5:
    sys.exit('usage: splice.py OPEN_DEF SCRATCH_DEF NET_LIST OUTPUT_DEF')
open_def, scratch_def, net_list, output_def = sys.argv[1:]


def net_entries(lines):
    """Split a DEF's NETS section into (head, entries by name, tail)."""
    start = next((i for i, line in enumerate(lines) if line.startswith('NETS ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END NETS')), None)
    if start is None or end is None:
        sys.exit('splice: no NETS section')
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r'\s*- (\S+)', line)
        if match:
            name = match.group(1)
            order.append(name)
            entries[name] = []
        if name is None:
            sys.exit(f'splice: unreadable line in NETS: {line.rstrip()}')
        entries[name].append(line)
    return lines[:start + 1], order, entries, lines[end:]


with open(open_def) as file:
    head, order, entries, tail = net_entries(file.readlines())
with open(scratch_def) as file:
    _, _, routed, _ = net_entries(file.readlines())
with open(net_list) as file:
    names = [line.strip() for line in file if line.strip()]

# Take each listed net's entry from the routing session
for name in names:
    if name not in entries:
        sys.exit(f'splice: {name} is not in {open_def}')
    if name not in routed:
        sys.exit(f'splice: {name} was not routed in {scratch_def}')
    if '+ ROUTED' not in ''.join(routed[name]):
        sys.exit(f'splice: {name} has no wires in {scratch_def}')
    entries[name] = routed[name]

with open(output_def, 'w') as file:
    file.writelines(head)
    for name in order:
        file.writelines(entries[name])
    file.writelines(tail)
print(f'splice: {len(names)} routed nets put into {output_def}, {len(order) - len(names)} nets as they were')
