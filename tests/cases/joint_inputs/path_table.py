#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r'\s+((?:-?[\d.]+\s+)+)([v^])\s+(\S+)\s+\((\S+)\)')


def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in text.split('Startpoint:')[1:]:
        slack = re.search(r'(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)', block)
        arrival = re.search(r'(-?[\d.]+)\s+data arrival time', block)
        if not slack or not arrival:
            sys.exit('%s: a path without slack or arrival' % path)
        arcs = []
        pending = None
        for line in block.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            values = [float(value) for value in match.group(1).split()]
            edge, pin, cell = match.group(2), match.group(3), match.group(4)
            if len(values) == 3:
                pending = (pin, edge, values[0])
            elif len(values) >= 4:
                load, delay = values[-4], values[-2]
                if pending and pending[0].rsplit('/', 1)[0] == pin.rsplit('/', 1)[0]:
                    arcs.append({'from': pending[0], 'to': pin, 'cell': cell, 'edges': pending[1] + edge,
                                 'slew': pending[2], 'load': load, 'delay': delay})
                pending = None
        paths.append({'arcs': arcs, 'slack': float(slack.group(1)), 'arrival': float(arrival.group(1))})
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reports', nargs=3, required=True, metavar=('JOINT', 'ONE_BY_ONE', 'STA'))
    parser.add_argument('--paths', type=int, default=2)
    args = parser.parse_args()

    readings = [read_paths(report) for report in args.reports]
    if len({len(paths) for paths in readings}) != 1:
        sys.exit('the reports hold different numbers of paths')
    for number in range(min(args.paths, len(readings[0]))):
        joint, single, sta = (paths[number] for paths in readings)
        if [arc['to'] for arc in joint['arcs']] != [arc['to'] for arc in sta['arcs']] or \
                [arc['to'] for arc in joint['arcs']] != [arc['to'] for arc in single['arcs']]:
            sys.exit('path %d differs between the reports' % (number + 1))
        print('path %d: arrival %.2f / %.2f / %.2f ps, slack %.2f / %.2f / %.2f ps (joint / one by one / sta)' % (
            number + 1, joint['arrival'], single['arrival'], sta['arrival'],
            joint['slack'], single['slack'], sta['slack']))
        print('  %-34s %-22s %-5s %7s %7s %8s %8s %8s' % ('arc', 'cell', 'edges', 'slew', 'load', 'joint', 'single', 'sta'))
        for a, b, c in zip(joint['arcs'], single['arcs'], sta['arcs']):
            arc = '%s->%s' % (a['from'], a['to'].rsplit('/', 1)[1])
            print('  %-34s %-22s %-5s %7.2f %7.2f %8.2f %8.2f %8.2f' % (
                arc, a['cell'], a['edges'], b['slew'], b['load'], a['delay'], b['delay'], c['delay']))


if __name__ == '__main__':
    main()
