#!/usr/bin/env python3
"""Nets whose wires differ between the base layout and a metal-only change.

Each net that the change did not route itself is named with the nearest
wire of a net that it did route. The run fails on a clock net among them,
and on a layout that it cannot read."""
import argparse
import re
import sys

POINT = re.compile(r'(M\d+|V\d+) \( (-?\d+) (-?\d+) \)')


def read_nets(path):
    nets = {}
    uses = {}
    current = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                inside = False
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                current = text.split()[1]
                nets[current] = []
            elif current is None:
                raise ValueError(f'{path}: wire line before any net: {text}')
            if '+ USE CLOCK' in text:
                uses[current] = 'CLOCK'
            # the stage holds clock wires fixed while it routes, which only the keyword shows
            nets[current].append(text.replace('+ FIXED', '+ ROUTED'))
    if not nets:
        raise ValueError(f'{path}: no NETS section')
    return nets, uses


def points(lines):
    found = []
    for line in lines:
        for match in POINT.finditer(line):
            found.append((match.group(1), int(match.group(2)), int(match.group(3))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('--report', required=True, help='the stage report, whose net lines name the nets it routed')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        base, base_uses = read_nets(args.base)
        changed, changed_uses = read_nets(args.changed)
        with open(args.report) as file:
            routed = {line.split()[1] for line in file if line.startswith('net ')}
    except (OSError, ValueError) as error:
        print(f'rerouted nets: {error}')
        return 2

    different = sorted(name for name in set(base) | set(changed) if base.get(name) != changed.get(name))
    outside = [name for name in different if name not in routed]
    dbu = 1000.0
    lines = [f'rerouted nets: {len(different)} nets differ, {len(routed)} routed by the change, {len(outside)} outside it']
    clocks = []
    for name in outside:
        if name not in base or name not in changed:
            lines.append(f'outside {name}: {"added" if name not in base else "removed"}')
            continue
        new_lines = [line for line in changed[name] if line not in set(base[name])]
        moved = points(new_lines) or points(changed[name])
        nearest = None
        for other in routed:
            for layer, x, y in points(changed.get(other, [])):
                for _, mx, my in moved:
                    distance = abs(x - mx) + abs(y - my)
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, other, layer, x, y)
        use = changed_uses.get(name, base_uses.get(name, 'SIGNAL'))
        if use == 'CLOCK':
            clocks.append(name)
        if nearest:
            distance, other, layer, x, y = nearest
            lines.append(f'outside {name} ({use.lower()}): {len(new_lines)} wire lines changed, '
                         f'{distance / dbu:.3f} um from {other} on {layer} at ({x / dbu:.3f}, {y / dbu:.3f})')
        else:
            lines.append(f'outside {name} ({use.lower()}): {len(new_lines)} wire lines changed, no routed net near')
    if clocks:
        lines.append(f'rerouted nets: FAIL, clock nets outside the change: {" ".join(clocks)}')
    else:
        lines.append('rerouted nets: no clock net outside the change')
    with open(args.out, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if clocks else 0


if __name__ == '__main__':
    sys.exit(main())
