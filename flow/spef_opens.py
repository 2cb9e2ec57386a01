#!/usr/bin/env python3
"""List the nets of a SPEF whose resistor network does not join all of their pins.

Each such net prints one line per connected part:

    net <TAB> part <TAB> driver|load <TAB> pin pin ...

A part is 'driver' when it holds an output pin of the net. Pins are written as instance/pin or as the port
name. A net with two or more pins and no resistor at all counts as open too, each pin a part of its own. The
last line is 'nets N open M', so that a reader can tell a finished scan from a cut one.
"""

import collections
import sys


def parse(path):
    names = {}
    nets = []
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                fields = line.split()
                if len(fields) >= 2 and fields[0].startswith('*') and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith('*D_NET'):
                net = {'name': line.split()[1], 'pins': {}, 'edges': []}
                nets.append(net)
                section = None
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CC'):
                section = None
            elif line.startswith('*END'):
                net = None
                section = None
            elif section == 'conn' and (line.startswith('*I') or line.startswith('*P')):
                fields = line.split()
                net['pins'][fields[1]] = fields[2]
            elif section == 'res':
                fields = line.split()
                if len(fields) >= 4:
                    net['edges'].append((fields[1], fields[2]))
    return names, nets


def readable(node, names):
    if ':' in node:
        inst, pin = node.rsplit(':', 1)
        return names.get(inst, inst).replace('\\', '') + '/' + pin
    return names.get(node, node).replace('\\', '')


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: spef_opens.py FILE.spef')
    names, nets = parse(sys.argv[1])
    if not nets:
        sys.exit('spef_opens: no *D_NET in ' + sys.argv[1])
    open_count = 0
    for net in nets:
        pins = net['pins']
        if len(pins) < 2:
            continue
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in net['edges']:
            parent[find(a)] = find(b)
        parts = collections.defaultdict(list)
        for pin in pins:
            parts[find(pin)].append(pin)
        if len(parts) < 2:
            continue
        open_count += 1
        name = names.get(net['name'], net['name']).replace('\\', '')
        for index, members in enumerate(sorted(parts.values(), key=lambda part: sorted(part))):
            kind = 'driver' if any(pins[pin] in ('O', 'B') for pin in members) else 'load'
            print('\t'.join([name, str(index), kind, ' '.join(readable(pin, names) for pin in sorted(members))]))
    print('nets %d open %d' % (len(nets), open_count))


if __name__ == '__main__':
    main()
