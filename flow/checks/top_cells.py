#!/usr/bin/env python3
"""The top's cells by class, with their power from sign-off's power table (instances.tsv) or from a DEF alone.

Classes go by the names that the layout steps give the cells they add, and by cell for the rest; taps,
fill and decaps are left out and the tiles counted apart.
"""
import argparse, collections, re, sys

ORDER = ['hold', 'repair: slew and cures (load_slew)', 'repair: long wires (max_length)', 'repair: setup (rebuffer)',
         'repair: setup (split)', 'port buffers', 'clock', 'clamps', 'registers', 'logic', 'spares', 'tiles']


def classify(name, cell):
    if cell.startswith(('TAPCELL', 'FILLER', 'DECAP')):
        return None
    if cell == 'rxpt_tile':
        return 'tiles'
    if name.startswith('spare_'):
        return 'spares'
    if re.match(r'hold\d+$', name):
        return 'hold'
    if name.startswith('load_slew'):
        return 'repair: slew and cures (load_slew)'
    if name.startswith('max_length'):
        return 'repair: long wires (max_length)'
    if name.startswith('rebuffer'):
        return 'repair: setup (rebuffer)'
    if name.startswith('split'):
        return 'repair: setup (split)'
    if re.match(r'(input|output)\d+$', name) or name.startswith('scan_in_'):
        return 'port buffers'
    if name.startswith(('clkbuf', 'clk_htree')):
        return 'clock'
    if 'clamp' in name:
        return 'clamps'
    if cell.startswith(('SDF', 'DFF')):
        return 'registers'
    return 'logic'


def read_def(path):
    """Cells of a DEF's COMPONENTS, with no power."""
    count, power, delay_cells = collections.Counter(), collections.Counter(), collections.Counter()
    text = open(path).read()
    if '\nCOMPONENTS' not in text or 'END COMPONENTS' not in text:
        sys.exit(f'{path}: no COMPONENTS section')
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for name, cell in re.findall(r'^\s*- (\S+) (\S+)', section, re.M):
        cls = classify(name.replace('\\', ''), cell)
        if cls is None:
            continue
        count[cls] += 1
        if cell.startswith('HB'):
            delay_cells[cls] += 1
    return count, power, delay_cells


def read(path):
    if path.endswith('.def'):
        return read_def(path)
    count, power, delay_cells = collections.Counter(), collections.Counter(), collections.Counter()
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            sys.exit(f'{path}: not a power table')
        total_at = header.index('total_w')
        for number, line in enumerate(f, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'{path}:{number}: {len(fields)} fields')
            cls = classify(fields[0], fields[1])
            if cls is None:
                continue
            count[cls] += 1
            power[cls] += float(fields[total_at])
            if fields[1].startswith('HB'):
                delay_cells[cls] += 1
    if not count:
        sys.exit(f'{path}: no cells')
    return count, power, delay_cells


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('tables', nargs='+')
    ap.add_argument('--label', action='append')
    args = ap.parse_args()
    labels = args.label or [f'run{i + 1}' for i in range(len(args.tables))]
    if len(labels) != len(args.tables):
        sys.exit('one label a table')
    data = [read(t) for t in args.tables]
    head = ['class'] + [f'{l} {k}' for l in labels for k in ('cells', 'delay_cells', 'mW')]
    print('\t'.join(head))
    for cls in ORDER + ['top without tiles']:
        row = [cls]
        for count, power, delay in data:
            if cls == 'top without tiles':
                c = sum(v for k, v in count.items() if k != 'tiles')
                d = sum(v for k, v in delay.items() if k != 'tiles')
                p = sum(v for k, v in power.items() if k != 'tiles')
            else:
                c, d, p = count[cls], delay[cls], power[cls]
            row += [str(c), str(d), f'{p * 1e3:.3f}']
        print('\t'.join(row))


if __name__ == '__main__':
    main()
