#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys


WIDTH = 256
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        heads = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[head.end():end]
            cell = {'inputs': [], 'outputs': {}, 'ff': None}
            marks = list(re.finditer(r'\b(pin|ff)\s*\(\s*"?([\w,\s]+?)"?\s*\)\s*\{', body))
            for number, mark in enumerate(marks):
                stop = marks[number + 1].start() if number + 1 < len(marks) else len(body)
                group = body[mark.end():stop]
                if mark.group(1) == 'ff':
                    iq, iqn = [name.strip() for name in mark.group(2).split(',')]
                    state = re.search(r'next_state\s*:\s*"([^"]*)"', group).group(1)
                    cell['ff'] = (iq, iqn, state)
                    continue
                direction = re.search(r'direction\s*:\s*(\w+)', group)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if direction and direction.group(1) == 'input':
                    cell['inputs'].append(mark.group(2))
                elif direction and direction.group(1) == 'output':
                    cell['outputs'][mark.group(2)] = function.group(1) if function else None
            cells[head.group(1)] = cell
    return cells


def python_expr(function):
    return function.replace('!', '~').replace('*', '&').replace('+', '|')


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)', body, re.S):
            pins[pin] = net.strip().lstrip('\\').strip()
        instances[name.lstrip('\\')] = (cell, pins)
    return instances


# Each net gets a signature from random simulation: ports, tile outputs and clock gates are free and
# case values are held. Two input pins of a gate carry one signal when their signatures are equal and
# not constant, so an inverted copy does not count.
def signatures(instances, cells, held, seed):
    rng = random.Random(seed)
    values = {}
    for net, value in held.items():
        values[net] = MASK if value else 0
    values.update({"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK})

    # Combinational cells in order from their inputs, registers apart. A net without a driver
    # (port, tile output, clock gate) is a free source.
    drivers = {}
    registers = []
    gates = []
    for name, (cell, pins) in instances.items():
        view = cells.get(cell)
        if view is None:
            continue
        if view['ff']:
            registers.append(name)
            continue
        if all(view['outputs'].get(pin) for pin in view['outputs'] if pin in pins):
            gates.append(name)
            for pin in view['outputs']:
                if pin in pins:
                    drivers[pins[pin]] = name
    waiting = {}
    readers = {}
    for name in gates:
        cell, pins = instances[name]
        sources = {pins[p] for p in cells[cell]['inputs'] if p in pins and pins[p] in drivers}
        waiting[name] = len(sources)
        for net in sources:
            readers.setdefault(net, []).append(name)
    order = [name for name in gates if waiting[name] == 0]
    for name in order:
        cell, pins = instances[name]
        for pin in cells[cell]['outputs']:
            for reader in readers.get(pins.get(pin), []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    order.append(reader)
    if len(order) != len(gates):
        sys.exit('combinational loop through %d cells' % (len(gates) - len(order)))

    free = {}
    for name, (cell, pins) in instances.items():
        for net in pins.values():
            if net not in values and net not in drivers and net not in free:
                free[net] = rng.getrandbits(WIDTH)
    state = {name: rng.getrandbits(WIDTH) for name in registers}

    def evaluate():
        current = dict(free)
        current.update(values)
        for name in registers:
            cell, pins = instances[name]
            iq, iqn, _ = cells[cell]['ff']
            scope = {iq: state[name], iqn: ~state[name] & MASK}
            for pin, function in cells[cell]['outputs'].items():
                if pin in pins and pins[pin] not in values:
                    current[pins[pin]] = eval(python_expr(function), {}, scope) & MASK
        for name in order:
            cell, pins = instances[name]
            view = cells[cell]
            scope = {p: current[pins[p]] for p in view['inputs'] if p in pins}
            for pin, function in view['outputs'].items():
                if pin in pins and pins[pin] not in values:
                    current[pins[pin]] = eval(python_expr(function), {}, scope) & MASK
        return current

    # Registers whose next states match share their output until the grouping settles, so that
    # registers that load the same value, a constant one included, carry one signal.
    for _ in range(50):
        current = evaluate()
        groups = {}
        for name in registers:
            cell, pins = instances[name]
            view = cells[cell]
            scope = {p: current[pins[p]] for p in view['inputs'] if p in pins}
            following = eval(python_expr(view['ff'][2]), {}, scope) & MASK
            groups.setdefault(following, []).append(name)
        changed = False
        for members in groups.values():
            for name in members[1:]:
                if state[name] != state[members[0]]:
                    state[name] = state[members[0]]
                    changed = True
        if not changed:
            return current
    sys.exit('register grouping did not settle in 50 rounds')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--mode', choices=('func', 'tiles_off'), required=True)
    parser.add_argument('--platform', default=os.environ.get('PLATFORM_DIR', ''))
    parser.add_argument('--pins', nargs='*', default=None, help='INSTANCE/PIN of the paths; their gates alone')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    liberty = sorted(glob.glob(os.path.join(args.platform, 'lib', 'NLDM', '*_SS_*.lib*')))
    if not liberty:
        sys.exit('no SS Liberty under %s (set PLATFORM_DIR)' % args.platform)
    cells = read_liberty(liberty)
    instances = read_netlist(args.netlist)
    missing = sorted({cell for cell, _ in instances.values() if cell not in cells and cell != 'rxpt_tile'})
    if missing:
        sys.exit('no Liberty function for ' + ' '.join(missing))

    # CASE VALUES
    # As the constraints of each mode set them: test inputs at 0, and in tiles_off every pass register
    # at clamp (QN high).
    held = {'scan_en': 0, 'scan_mode': 0}
    if args.mode == 'tiles_off':
        passes = [name for name in instances if re.fullmatch(r'u_power_seq\.pass_q\[\d+\]\S*', name)]
        if len(passes) != 8:
            sys.exit('expected 8 pass registers, found %d' % len(passes))
        for name in passes:
            held[instances[name][1]['QN']] = 1

    value = signatures(instances, cells, held, args.seed)

    # GATES WITH JOINT INPUTS
    if args.pins is None:
        selected = [(name, None) for name in instances]
    else:
        selected = [tuple(pin.rsplit('/', 1)) for pin in args.pins]
    modules = collections.Counter()
    for name, path_pin in selected:
        cell, pins = instances[name]
        view = cells.get(cell)
        if view is None or view['ff']:
            continue
        found = {}
        for pin in view['inputs']:
            if pin in pins and value[pins[pin]] not in (0, MASK):
                found.setdefault(value[pins[pin]], []).append(pin)
        for members in found.values():
            if len(members) < 2 or (path_pin and path_pin not in members):
                continue
            modules[name.split('.')[0] if '.' in name else '(top)'] += 1
            print('%s %s %s %s' % (name, cell, ','.join(members), ' '.join(pins[p] for p in members)))
    for module, count in sorted(modules.items()):
        print('# %s %d' % (module, count))


if __name__ == '__main__':
    main()
