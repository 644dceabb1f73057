#!/usr/bin/env python3
"""The top's hold paths split by class, from a report of one path to each endpoint (hold_trace.tcl).

The early and late derates of the top's constraints (0.95 and 1.05) give the derate's share of each clock
delay. A padding cell is one that hold repair added (holdN); a class's cells needed count, at --cell-delay
a cell, what its paths lack of need plus margin without their padding.
"""
import argparse, collections, math, re, sys

EARLY, LATE = 0.95, 1.05
CLASSES = ['adapter_port', 'stage_d', 'fe_input_tile', 'fe_code_port', 'other_port', 'tile_input',
           'scan_in', 'top_other']
LINE = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:([v^])\s+)?(.*)$')


def padding_cell(name):
    """A cell that hold repair added; resized cells keep their names and are counted apart."""
    return re.match(r'hold\d+$', name) is not None


def classify(start, end):
    if re.match(r'^spare_flop', end):
        return 'top_other'
    if end.startswith('ad_'):
        return 'adapter_port'
    if end.startswith(('fe_pi_code', 'fe_ilo_code')):
        return 'fe_code_port'
    if re.match(r'^u_output_stage\[\d+\]\.port_data\[\d+\]\S*/D$', end):
        return 'stage_d'
    if end.endswith('/SI'):
        return 'scan_in'
    if re.match(r'^u_tile_\d+/', end):
        return 'fe_input_tile' if re.match(r'^fe_(data|edge)', start) else 'tile_input'
    if '/' not in end and '.' not in end:
        return 'other_port'
    return 'top_other'


def parse(path):
    text = open(path).read()
    blocks = text.split('Startpoint: ')[1:]
    if not blocks:
        sys.exit(f'{path}: no paths')
    for block in blocks:
        start = block.split()[0]
        m = re.search(r'^Endpoint: (\S+)', block, re.M)
        if not m:
            sys.exit(f'{path}: path from {start} without an endpoint')
        end = m.group(1)
        parts = block.split('-' * 20, 1)
        if len(parts) != 2 or 'data arrival time' not in parts[1] or 'data required time' not in parts[1]:
            sys.exit(f'{path}: path from {start} to {end} is cut short')
        arrival, required = parts[1].split('data arrival time', 1)
        required = required.split('data required time', 1)[0]
        launch, launch_clock, data, tile_arc, start_seen = None, [], [], 0.0, False
        for raw in arrival.strip('-\n').split('\n'):
            m = LINE.match(raw)
            if not m:
                continue
            delay, time, _, desc = float(m.group(1)), float(m.group(2)), m.group(3), m.group(4).strip()
            if desc.startswith('clock ') and not start_seen:
                continue
            if not start_seen:
                if desc == 'input external delay':
                    start_seen, launch = True, time - delay
                    continue
                launch_clock.append((desc.split(' (')[0], delay))
                if re.search(r'/(CLK) \(', desc) or re.search(r'^u_tile_\d+/(rx_clk|mgmt_clk) \(', desc):
                    start_seen, launch = True, time
                continue
            pin = desc.split(' (')[0]
            cell = desc.split(' (')[1].rstrip(')') if ' (' in desc else ''
            data.append((pin, cell, delay, time))
        if launch is None or not data:
            sys.exit(f'{path}: path {start} -> {end} has no launch or data lines')
        end = data[-1][0]
        if data[0][1] == 'rxpt_tile':
            tile_arc = data[0][2]
        arrive = data[-1][3]
        capture_clock, capture, unc, crpr, hold = [], None, None, None, None
        for raw in required.strip('\n').split('\n'):
            m = LINE.match(raw)
            if not m:
                continue
            delay, time, desc = float(m.group(1)), float(m.group(2)), m.group(4).strip()
            if desc == 'clock uncertainty':
                unc = delay
            elif desc == 'clock reconvergence pessimism':
                crpr = delay
            elif desc in ('library hold time', 'output external delay') or desc.startswith('library'):
                hold = delay
            elif desc.startswith('clock '):
                continue
            elif unc is None:
                capture_clock.append((desc.split(' (')[0], delay))
                capture = time
        found = re.search(r'(-?[\d.]+)\s+slack', block)
        if not found:
            sys.exit(f'{path}: path {start} -> {end} has no slack')
        slack = float(found.group(1))
        if None in (capture, unc, crpr, hold):
            sys.exit(f'{path}: path {start} -> {end}: the required part could not be read')
        common = 0
        while common < min(len(launch_clock), len(capture_clock)) and launch_clock[common][0] == capture_clock[common][0]:
            common += 1
        unshared_launch = sum(d for _, d in launch_clock[common:])
        unshared_capture = sum(d for _, d in capture_clock[common:])
        common_pin = launch_clock[common - 1][0] if common else ''
        pads = [(p, c, d) for p, c, d, _ in data if padding_cell(p.split('/')[0])]
        resized = [(p, c, d) for p, c, d, _ in data if c.startswith('HB') and not padding_cell(p.split('/')[0])]
        yield dict(start=start, end=end, cls=classify(start, end), slack=slack, launch=launch, capture=capture,
                   uncertainty=unc, crpr=crpr, hold=hold, data=arrive - launch,
                   derate_launch=sum(d for _, d in launch_clock) * (1 / EARLY - 1),
                   derate_capture=sum(d for _, d in capture_clock) * (1 - 1 / LATE), common_pin=common_pin,
                   derate_unshared=unshared_launch * (1 / EARLY - 1) + unshared_capture * (1 - 1 / LATE),
                   tile_arc=tile_arc, tile_arc_derate=tile_arc * (1 / EARLY - 1),
                   padding=sum(d for _, _, d in pads), pad_cells=[p.split('/')[0] for p, _, _ in pads],
                   resized=len(resized))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--report', action='append', required=True)
    ap.add_argument('--margin', action='append', default=[], help='CLASS=PS, the repair margin of a class')
    ap.add_argument('--default-margin', type=float, default=20.0)
    ap.add_argument('--cell-delay', type=float, default=10.0, help='ps that one delay cell adds at the corner')
    ap.add_argument('--samples', type=int, default=3)
    ap.add_argument('--out')
    args = ap.parse_args()
    margins = collections.defaultdict(lambda: args.default_margin)
    for item in args.margin:
        name, value = item.split('=')
        if name not in CLASSES:
            sys.exit(f'unknown class {name}')
        margins[name] = float(value)
    paths = {}
    for report in args.report:
        mode = re.sub(r'.*hold_([a-z_]+?)(_[A-Z]+)?\.rpt$', r'\1', report)
        for p in parse(report):
            p['mode'] = mode
            key = p['end']
            if key not in paths or p['slack'] < paths[key]['slack']:
                paths[key] = p
    owner = {}
    for p in sorted(paths.values(), key=lambda p: p['slack']):
        for cell in p['pad_cells']:
            owner.setdefault(cell, p['cls'])
    rows = []
    header = ('class endpoints worst_slack mean_slack nominal_skew derate_unshared uncertainty crpr hold_time '
              'tile_arc_derate need padding pad_cells_on_paths cells_owned resized_delay_cells margin cells_needed').split()
    print('\t'.join(header))
    for cls in CLASSES:
        group = [p for p in paths.values() if p['cls'] == cls]
        if not group:
            continue
        n = len(group)
        mean = lambda key: sum(p[key] for p in group) / n
        for p in group:
            nominal_launch = p['launch'] + p['derate_launch']
            nominal_capture = p['capture'] - p['derate_capture']
            p['nominal_skew'] = nominal_capture - nominal_launch
            p['need'] = p['capture'] + p['uncertainty'] + p['crpr'] + p['hold'] - p['launch']
            short = p['need'] + margins[cls] - (p['data'] - p['padding'])
            p['cells_needed'] = max(0, math.ceil(short / args.cell_delay))
        row = [cls, n, min(p['slack'] for p in group), mean('slack'), mean('nominal_skew'), mean('derate_unshared'),
               mean('uncertainty'), mean('crpr'), mean('hold'), mean('tile_arc_derate'), mean('need'), mean('padding'),
               sum(len(p['pad_cells']) for p in group), sum(1 for c in owner.values() if c == cls),
               sum(p['resized'] for p in group), margins[cls],
               sum(p['cells_needed'] for p in group)]
        rows.append(row)
        print('\t'.join(f'{v:.1f}' if isinstance(v, float) else str(v) for v in row))
    print(f'padding cells on some endpoint\'s worst path: {len(owner)}')
    for cls in CLASSES:
        group = sorted((p for p in paths.values() if p['cls'] == cls), key=lambda p: p['slack'])
        for p in group[:args.samples]:
            print(f"sample {cls} {p['mode']}: {p['start']} -> {p['end']}: slack {p['slack']:.1f} = data {p['data']:.1f} "
                  f"(padding {p['padding']:.1f} in {len(p['pad_cells'])} cells, tile arc derate {p['tile_arc_derate']:.1f}) "
                  f"- need {p['need']:.1f} (nominal skew {p['nominal_skew']:.1f}, derate on unshared clock "
                  f"{p['derate_unshared']:.1f}, uncertainty {p['uncertainty']:.1f}, hold time {p['hold']:.1f}; "
                  f"common point takes {-p['crpr']:.1f})")
    if args.out:
        with open(args.out, 'w') as f:
            f.write('endpoint\tmode\tclass\tslack\tneed\tdata\tpadding\tpad_cells\tnominal_skew\tderate_unshared\n')
            for p in sorted(paths.values(), key=lambda p: (p['cls'], p['slack'])):
                f.write(f"{p['end']}\t{p['mode']}\t{p['cls']}\t{p['slack']:.2f}\t{p['need']:.2f}\t{p['data']:.2f}\t"
                        f"{p['padding']:.2f}\t{len(p['pad_cells'])}\t{p['nominal_skew']:.2f}\t{p['derate_unshared']:.2f}\n")


if __name__ == '__main__':
    main()
