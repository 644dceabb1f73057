#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Each deck times one arc of a worst path three ways: the path input alone with the other inputs held
# at the values given here (as Liberty is characterized), with its joint inputs switching at the same
# instant, and with them switching at their own arrivals on the layout. The layout figures are the
# table value read one input at a time and what the joint reading adds to it, in ps at SS, as
# tools/joint_inputs.tcl gave them for the routed top of 7b674e9 (ao32_a2 in func, the rest tiles_off).
CASES = [
    # deck, instance, cell, input, input edge, output, output edge, other inputs, layout table, addition
    ('ao33_b1', 'u_ilo_loop._317_', 'AO33x2_ASAP7_75t_SL', 'B1', 'fall', 'Y', 'fall',
     {'A1': 1, 'A2': 0, 'A3': 1, 'B2': 1, 'B3': 1}, 42.42, 6.85),
    ('aoi21_b', 'u_ilo_loop._318_', 'AOI21x1_ASAP7_75t_SL', 'B', 'fall', 'Y', 'rise',
     {'A1': 0, 'A2': 0}, 18.22, 3.62),
    ('oa21_a1', 'u_ilo_loop._327_', 'OA21x2_ASAP7_75t_SL', 'A1', 'rise', 'Y', 'rise',
     {'A2': 0, 'B': 1}, 24.68, 3.87),
    ('oa331_c1', 'u_ilo_loop._328_', 'OA331x1_ASAP7_75t_SL', 'C1', 'rise', 'Y', 'rise',
     {'A1': 1, 'A2': 0, 'A3': 0, 'B1': 1, 'B2': 0, 'B3': 0}, 33.15, 9.10),
    ('ao211_a2', 'remap22598', 'AO211x2_ASAP7_75t_SL', 'A2', 'rise', 'Y', 'rise',
     {'A1': 1, 'B': 0, 'C': 0}, 27.10, 4.03),
    ('ao21_a1', 'u_ilo_loop._413_', 'AO21x1_ASAP7_75t_SL', 'A1', 'rise', 'Y', 'rise',
     {'A2': 1, 'B': 0}, 20.22, 2.92),
    ('fa_lvt_ci', 'u_ilo_loop._414_', 'FAx1_ASAP7_75t_L', 'CI', 'rise', 'CON', 'fall',
     {'A': 1, 'B': 0}, 19.42, 6.81),
    ('fa_slvt_ci', 'u_ilo_loop._418_', 'FAx1_ASAP7_75t_SL', 'CI', 'rise', 'CON', 'fall',
     {'A': 1, 'B': 0}, 17.17, 3.47),
    ('maji_a_fall', 'remap10273', 'MAJIxp5_ASAP7_75t_SL', 'A', 'fall', 'Y', 'rise',
     {'B': 1, 'C': 0}, 18.18, 4.86),
    ('oa21_b', 'remap10274', 'OA21x2_ASAP7_75t_SL', 'B', 'rise', 'Y', 'rise',
     {'A1': 1, 'A2': 0}, 25.88, 6.26),
    ('oai21_a2', 'remap10314', 'OAI21x1_ASAP7_75t_SL', 'A2', 'rise', 'Y', 'fall',
     {'A1': 0, 'B': 1}, 12.40, 5.11),
    ('maji_a_rise', 'remap10373', 'MAJIxp5_ASAP7_75t_SL', 'A', 'rise', 'Y', 'fall',
     {'B': 1, 'C': 0}, 17.27, 6.57),
    ('ao32_a2', 'u_ilo_loop._272_', 'AO32x1_ASAP7_75t_SL', 'A2', 'rise', 'Y', 'rise',
     {'A1': 1, 'A3': 1, 'B1': 0, 'B2': 0}, 29.54, 5.19),
]
MEASURES = ('one', 'joint', 'skewed')
UNITS = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3}


def number(text):
    match = re.fullmatch(r'([-+]?[\d.]+(?:e[-+]?\d+)?)([fpnum]?)', text.strip().lower())
    if not match:
        raise ValueError('not a number: %s' % text)
    return float(match.group(1)) * UNITS.get(match.group(2), 1.0)


# CELL NETLISTS
# The kit's netlists name their FinFETs M...; the OSDI model needs instance names that start with N,
# and takes nfin rather than a width.
def cell_netlist(netlists, cells):
    text = ''
    for path in netlists:
        with open(path) as handle:
            text += handle.read()
    blocks = []
    for cell in cells:
        found = [m.group(0) for m in re.finditer(r'^\.subckt\s+(\S+).*?^\.ends', text, re.S | re.M | re.I)
                 if m.group(1) == cell or m.group(1).startswith('PM_%s%%' % cell)]
        if not any(re.match(r'\.subckt\s+%s\s' % re.escape(cell), block, re.I) for block in found):
            sys.exit('no netlist for %s in %s' % (cell, ' '.join(netlists)))
        for block in found:
            block = re.sub(r'^M', 'NM', block, flags=re.M)
            block = re.sub(r'^(NM.*?) W=\S+', r'\1', block, flags=re.M)
            blocks.append(block)
    return '\n'.join(blocks) + '\n'


# LIBERTY
def liberty_text(files, cell):
    for path in files:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        start = text.find('cell (%s)' % cell)
        if start >= 0:
            end = text.find('\n  cell (', start + 1)
            return text[start:end if end > 0 else len(text)]
    sys.exit('no Liberty for %s' % cell)


def table_values(block, name):
    match = re.search(r'\b%s\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);'
                      % name, block, re.S)
    if not match:
        return None
    slews = [float(v) for v in match.group(1).split(',')]
    loads = [float(v) for v in match.group(2).split(',')]
    rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    slews, loads, rows = table
    i, x = interpolate(slews, slew)
    j, y = interpolate(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * y
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * y
    return low + (high - low) * x


def condition_holds(when, values):
    if not when:
        return True
    expression = when.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    return eval(expression, {}, {pin: bool(value) for pin, value in values.items()})


def liberty_delay(files, cell, pin, output, edge, values, slew, load):
    text = liberty_text(files, cell)
    start = text.find('pin (%s)' % output)
    if start < 0:
        sys.exit('%s has no pin %s' % (cell, output))
    end = text.find('\n    pin (', start + 1)
    conditional = []
    default = []
    for group in re.split(r'\n\s*timing \(\) \{', text[start:end if end > 0 else len(text)])[1:]:
        related = re.search(r'related_pin\s*:\s*"(\w+)"', group)
        if not related or related.group(1) != pin:
            continue
        table = table_values(group, 'cell_' + edge)
        if not table:
            continue
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group.split('cell_')[0])
        if not when:
            default.append(lookup(table, slew, load))
        elif condition_holds(when.group(1), values):
            conditional.append(lookup(table, slew, load))
    # The arc under the deck's own input values, else the arc without a condition.
    delays = conditional or default
    if not delays:
        sys.exit('%s: no %s arc from %s to %s under %s' % (cell, edge, pin, output, values))
    return max(delays)


# DECKS
def deck_parameters(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.lower().startswith('.param'):
                for name, value in re.findall(r'(\w+)\s*=\s*([^\s{}]+)', line):
                    values[name.lower()] = value
    for name in ('slew', 'load'):
        if name not in values:
            sys.exit('%s sets no %s' % (path, name))
    return number(values['slew']) / 1e-12, number(values['load']) / 1e-15


def run_deck(folder, deck):
    log = os.path.join(folder, deck + '.log')
    result = subprocess.run(['ngspice', '-b', '-o', log, deck + '.sp'], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        sys.exit('ngspice failed on %s (exit %d), see %s' % (deck, result.returncode, log))
    if re.search(r'^\s*Error', text, re.M | re.I):
        sys.exit('ngspice reported an error on %s, see %s' % (deck, log))
    delays = {}
    for name in MEASURES:
        match = re.search(r'^%s\s*=\s*([-+\d.e]+)' % name, text, re.M | re.I)
        if not match:
            sys.exit('%s: measure %s is missing or failed, see %s' % (deck, name, log))
        delays[name] = float(match.group(1)) / 1e-12
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, help='run folder, emptied first')
    parser.add_argument('--pdk', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'asap7'))
    parser.add_argument('--platform', default=os.environ.get('PLATFORM_DIR', ''))
    args = parser.parse_args()

    models = os.path.join(args.pdk, 'models', 'ngspice', '7nm_SS.pm')
    osdi = os.path.join(args.pdk, 'models', 'osdi', 'bsimcmg.osdi')
    netlists = [os.path.join(args.pdk, 'netlist', 'asap7sc7p5t_28_%s.sp' % vt) for vt in ('L', 'SL')]
    liberty = sorted(glob.glob(os.path.join(args.platform, 'lib', 'NLDM', '*_SS_*.lib*')))
    for path in [models, osdi] + netlists:
        if not os.path.isfile(path):
            sys.exit('missing kit file %s' % path)
    if not liberty:
        sys.exit('no SS Liberty under %s (set PLATFORM_DIR)' % args.platform)
    if not shutil.which('ngspice'):
        sys.exit('ngspice is not installed')

    # RUN FOLDER
    args.out = os.path.abspath(args.out)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    with open(os.path.join(args.out, '.spiceinit'), 'w') as handle:
        handle.write('osdi %s\n' % osdi)
    with open(os.path.join(args.out, 'kit.sp'), 'w') as handle:
        handle.write('* SS models and cell netlists, read from the kit\n.include %s\n' % models)
        handle.write(cell_netlist(netlists, sorted({case[2] for case in CASES})))
    for case in CASES:
        shutil.copy(os.path.join(HERE, case[0] + '.sp'), args.out)

    # DELAYS
    header = '%-11s %-21s %-22s %6s %5s %8s %7s %7s %7s %7s %7s %8s' % (
        'deck', 'instance', 'arc', 'slew', 'load', 'liberty', 'one', 'joint', 'added', 'skewed', 'layout', '+joint')
    print(header)
    print('-' * len(header))
    for deck, instance, cell, pin, edge, output, output_edge, values, table, addition in CASES:
        slew, load = deck_parameters(os.path.join(HERE, deck + '.sp'))
        expected = liberty_delay(liberty, cell, pin, output, output_edge, values, slew, load)
        delays = run_deck(args.out, deck)
        arc = '%s %s %s%s>%s%s' % (cell.split('_')[0], cell.rsplit('_', 1)[1], pin,
                                    '^' if edge == 'rise' else 'v', output, '^' if output_edge == 'rise' else 'v')
        print('%-11s %-21s %-22s %6.2f %5.2f %8.2f %7.2f %7.2f %+7.2f %7.2f %7.2f %+8.2f' % (
            deck, instance, arc, slew, load, expected, delays['one'], delays['joint'],
            delays['joint'] - delays['one'], delays['skewed'], table, addition))


if __name__ == '__main__':
    main()
