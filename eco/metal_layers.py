#!/usr/bin/env python3
# Wires and vias of each layer that a metal change added or took away

import argparse
import re
import sys

ROUTING = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']
CUTS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6', 'V7', 'V8']


def via_layers(name):
    """A via's cut and the two metals it joins, each of which it changes."""
    match = re.match(r'VIA(\d)(\d)', name)
    if not match:
        raise ValueError(f'via {name} has no layer pair in its name')
    return [f'V{match.group(1)}', f'M{match.group(1)}', f'M{match.group(2)}']


def net_shapes(path, section):
    """Shapes of every net of a DEF section, as sets of (layer, shape) by net."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(section + ' '):
                inside = True
                continue
            if line.startswith('END ' + section):
                break
            if not inside:
                continue
            match = re.match(r'\s*- (\S+)', line)
            if match:
                name = match.group(1)
                nets[name] = set()
            statement = re.search(r'(?:ROUTED|FIXED|COVER|NEW) (M\d) (.*)', line)
            if not statement:
                continue
            layer, rest = statement.groups()
            rest = rest.rstrip(' ;\n')
            points = tuple(re.findall(r'\(([^)]*)\)', rest))
            tail = re.sub(r'\([^)]*\)', '', rest).split()
            vias = [word for word in tail if word.startswith('VIA')]
            wire = ' '.join(word for word in tail if not word.startswith('VIA'))
            if len(points) > 1 or not vias:
                nets[name].add((layer, (wire, points)))
            for via in vias:
                for via_layer in via_layers(via):
                    nets[name].add((via_layer, (via, points[-1])))
    if not nets:
        raise ValueError(f'{path}: no {section} section')
    return nets


def main():
    parser = argparse.ArgumentParser(description='Compare the wires of two DEFs of one placement, layer by layer.')
    parser.add_argument('old')
    parser.add_argument('new')
    args = parser.parse_args()

    try:
        old = net_shapes(args.old, 'NETS')
        new = net_shapes(args.new, 'NETS')
        old_power = net_shapes(args.old, 'SPECIALNETS')
        new_power = net_shapes(args.new, 'SPECIALNETS')
    except (OSError, ValueError) as error:
        sys.exit(f'metal layers: {error}')

    added = dict.fromkeys(ROUTING + CUTS, 0)
    removed = dict.fromkeys(ROUTING + CUTS, 0)
    changed_nets = 0
    for name in sorted(set(old) | set(new)):
        before = old.get(name, set())
        after = new.get(name, set())
        if before == after:
            continue
        changed_nets += 1
        for layer, _ in after - before:
            added[layer] += 1
        for layer, _ in before - after:
            removed[layer] += 1
    power_changed = sorted(name for name in set(old_power) | set(new_power)
                           if old_power.get(name) != new_power.get(name))

    print(f'metal layers: {changed_nets} signal nets with changed wires, power nets changed: {power_changed or "none"}')
    print(f'{"layer":6} {"added":>7} {"removed":>8}')
    untouched = []
    for layer in ROUTING + CUTS:
        print(f'{layer:6} {added[layer]:7d} {removed[layer]:8d}')
        if added[layer] == 0 and removed[layer] == 0:
            untouched.append(layer)
    print(f'metal layers: untouched {" ".join(untouched)}')
    if power_changed:
        sys.exit('metal layers: FAIL, the power grid changed')


if __name__ == '__main__':
    main()
