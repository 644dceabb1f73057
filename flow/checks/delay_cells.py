#!/usr/bin/env python3
"""Delay, switching energy, leakage and area of delay cells and buffers, from the kit's Liberty tables.

Delay and energy are read at one input slew and load (bilinear in the tables) and averaged over rise and fall.
"""
import argparse, gzip, re, sys


def opener(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def cell_text(text, name):
    at = text.find(f'cell ({name})')
    if at < 0:
        at = text.find(f'cell ("{name}")')
    if at < 0:
        return None
    depth, i = 0, text.index('{', at)
    start = i
    while True:
        if text[i] == '{':
            depth += 1
        elif text[i] == '}':
            depth -= 1
            if depth == 0:
                return text[start:i]
        i += 1


def numbers(s):
    return [float(x) for x in re.findall(r'-?[\d.]+(?:e-?\d+)?', s)]


def table(block, name):
    m = re.search(name + r'\s*\([^)]*\)\s*\{(.*?)\}', block, re.S)
    if not m:
        sys.exit(f'no {name} table')
    body = m.group(1)
    i1 = numbers(re.search(r'index_1\s*\("([^"]*)"\)', body).group(1))
    i2 = numbers(re.search(r'index_2\s*\("([^"]*)"\)', body).group(1))
    vals = numbers(re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1).replace('\\', ''))
    rows = [vals[k * len(i2):(k + 1) * len(i2)] for k in range(len(i1))]
    return i1, i2, rows


def lookup(tab, x, y):
    i1, i2, rows = tab

    def bracket(axis, v):
        for k in range(len(axis) - 1):
            if v <= axis[k + 1]:
                return k
        return len(axis) - 2
    a, b = bracket(i1, x), bracket(i2, y)
    tx = (x - i1[a]) / (i1[a + 1] - i1[a])
    ty = (y - i2[b]) / (i2[b + 1] - i2[b])
    v00, v01, v10, v11 = rows[a][b], rows[a][b + 1], rows[a + 1][b], rows[a + 1][b + 1]
    return v00 * (1 - tx) * (1 - ty) + v01 * (1 - tx) * ty + v10 * tx * (1 - ty) + v11 * tx * ty


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('libs', nargs='+')
    ap.add_argument('--cells', nargs='+', required=True)
    ap.add_argument('--slew', type=float, default=10.0, help='input slew, ps')
    ap.add_argument('--load', type=float, default=1.0, help='load, fF')
    args = ap.parse_args()
    texts = [opener(p).read() for p in args.libs]
    print('cell\tdelay_ps\tenergy_fJ\tleakage_nW\tarea_um2\tps_per_fJ\tps_per_um2')
    for cell in args.cells:
        block = next((b for b in (cell_text(t, cell) for t in texts) if b), None)
        if block is None:
            sys.exit(f'{cell} is in none of the libraries')
        timing = block[block.index('timing ()'):]
        delay = (lookup(table(timing, 'cell_rise'), args.slew, args.load) +
                 lookup(table(timing, 'cell_fall'), args.slew, args.load)) / 2
        power = block[block.index('internal_power ()'):]
        energy = (lookup(table(power, 'rise_power'), args.slew, args.load) +
                  lookup(table(power, 'fall_power'), args.slew, args.load)) / 2
        # The state-independent leakage entry (no 'when') on the supply pin, in pW.
        leak = re.search(r'leakage_power \(\) \{\s*value : ([\d.e-]+);\s*related_pg_pin : VDD;', block)
        area = float(re.search(r'\barea\s*:\s*([\d.]+)', block).group(1))
        if leak is None:
            sys.exit(f'{cell}: no leakage')
        print(f'{cell}\t{delay:.2f}\t{energy:.3f}\t{float(leak.group(1)) / 1000:.3f}\t{area:.4f}\t{delay / energy:.1f}\t{delay / area:.1f}')


if __name__ == '__main__':
    main()
