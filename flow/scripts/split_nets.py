#!/usr/bin/env python3
# Split nets in a SPEF

import sys


# Find each net whose resistor network leaves a pin apart from the rest. Timing then reads the net as
# open, although the layout can connect it through overlapping shapes.
def split_nets(path):
    names = {}
    found = []
    net = None
    section = None
    pins = []
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def close_net():
        if net is not None and len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
            found.append(net)

    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                close_net()
                key = line.split()[1]
                net = names.get(key, key)
                section = None
                pins = []
                parent = {}
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                close_net()
                net = None
                section = None
            elif section == 'map' and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == 'conn' and line[:2] in ('*I', '*P'):
                pins.append(line.split()[1])
            elif section == 'res' and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    raise SystemExit(f'split_nets: unparsed resistor line in {path}: {line.strip()}')
                parent[root(fields[1])] = root(fields[2])
    if net is not None:
        raise SystemExit(f'split_nets: {path} ends inside net {net}')
    return found


def main():
    arguments = sys.argv[1:]
    check = '--check' in arguments
    files = [argument for argument in arguments if argument != '--check']
    if len(files) != 1:
        raise SystemExit('usage: split_nets.py [--check] FILE.spef')
    found = split_nets(files[0])
    for net in found:
        print(f'FAIL: split net {net}' if check else net)
    print(f'split_nets: {len(found)} split nets in {files[0]}', file=sys.stderr)
    if check and found:
        sys.exit(1)


if __name__ == '__main__':
    main()
