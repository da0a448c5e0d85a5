"""Cell powers and feed points for checks/ir_spread.tcl, from the sign-off runs of the top and the engine."""
import argparse
import csv
import json
import os
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument('--top', required=True, metavar='NAME=RUN', help="the top's name and its sign-off output folder")
parser.add_argument('--engine', required=True, metavar='NAME=RUN', help="the hardened block's name and its sign-off output folder")
parser.add_argument('--limits', action='append', default=[], metavar='NAME=FILE',
                    help="a level's limits file, whose [power] macro_mw the sign-off adds to each macro of that master")
parser.add_argument('--sources', required=True, help="the top's feed points ([power] sources.NET)")
parser.add_argument('--out', required=True, help='folder for power.top.tsv, power.engine.tsv and sources.tsv')
parser.add_argument('--tolerance', type=float, default=0.1, help='largest difference from a run total, in percent')
args = parser.parse_args()
top, top_run = args.top.split('=', 1)
engine, engine_run = args.engine.split('=', 1)
failed = False


def fail(text):
    global failed
    failed = True
    print(f'FAIL ir_spread inputs: {text}')


def run_power_mw(run):
    path = os.path.join(run, 'report.json')
    value = json.load(open(path)).get('figures', {}).get('power_mw')
    if not isinstance(value, (int, float)) or value <= 0:
        raise ValueError(f'{path} has no power_mw figure')
    return value


def cell_powers(run, added_mw):
    path = os.path.join(run, 'power', 'instances.tsv')
    powers = {}
    with open(path, newline='') as stream:
        rows = csv.reader(stream, delimiter='\t')
        if next(rows, None) != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise ValueError(f'{path} does not start with the columns of the power check')
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ValueError(f'{path} line {number} has {len(row)} columns')
            name, cell, watts = row[0], row[1], float(row[5])
            if watts < 0 or watts != watts:
                raise ValueError(f'{path} line {number} has the power {row[5]}')
            powers[name] = (cell, watts + added_mw.get(cell, 0.0) / 1e3)
    if not powers:
        raise ValueError(f'{path} lists no instance')
    return powers


try:
    # Memory power that the sign-off adds to every macro of a master
    macro_mw = {}
    for entry in args.limits:
        level, path = entry.split('=', 1)
        with open(path, 'rb') as stream:
            macro_mw[level] = tomllib.load(stream).get('power', {}).get('macro_mw', {})
    engine_cells = cell_powers(engine_run, macro_mw.get(engine, {}))
    top_cells = cell_powers(top_run, macro_mw.get(top, {}))
    engine_total = run_power_mw(engine_run) / 1e3
    top_total = run_power_mw(top_run) / 1e3
    with open(args.sources, 'rb') as stream:
        sources = tomllib.load(stream).get('power', {}).get('sources', {})
except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
    print(f'FAIL ir_spread inputs: {error}')
    sys.exit(1)

# Each engine's cells against the engine's own total, and the flat block against the top's
engine_sum = sum(watts for _, watts in engine_cells.values())
copies = sorted(name for name, (cell, _) in top_cells.items() if cell == engine)
own_sum = sum(watts for cell, watts in top_cells.values() if cell != engine)
flat_sum = own_sum + len(copies) * engine_sum
print(f'power: {engine} cells add up to {engine_sum * 1e3:.4f} mW, its run {engine_total * 1e3:.4f} mW')
for cell in sorted(set(macro_mw.get(engine, {}))):
    values = [watts for master, watts in engine_cells.values() if master == cell]
    if not values:
        fail(f'{engine} has no instance of {cell}, whose power its limits add to')
        continue
    print(f'power: {len(values)} {cell} in {engine} at {min(values) * 1e3:.3f} to {max(values) * 1e3:.3f} mW each, '
          f'{macro_mw[engine][cell]} mW of it added by the limits')
print(f'power: {top} own cells {own_sum * 1e3:.4f} mW, {len(copies)} copies of {engine}, '
      f'{flat_sum * 1e3:.4f} mW in all, its run {top_total * 1e3:.4f} mW')
if abs(engine_sum - engine_total) > args.tolerance / 100 * engine_total:
    fail(f"{engine}'s cells add up to {engine_sum * 1e3:.4f} mW, not the {engine_total * 1e3:.4f} mW of its run")
if not copies:
    fail(f'{top} has no instance of {engine}')
if abs(flat_sum - top_total) > args.tolerance / 100 * top_total:
    fail(f'the flat block adds up to {flat_sum * 1e3:.4f} mW, not the {top_total * 1e3:.4f} mW of the run of {top}')

# Feed points of each rail
rows = []
for net in ('VDD', 'VSS'):
    points = sources.get(net)
    if not isinstance(points, list) or not points:
        fail(f'{args.sources} gives no sources.{net}')
        continue
    for point in points:
        if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                and all(isinstance(value, (int, float)) for value in point[1:])):
            fail(f'{args.sources}: {point} in sources.{net} is not ["layer", x, y]')
            continue
        rows.append((net, point[0], f'{point[1]:.4f}', f'{point[2]:.4f}'))

os.makedirs(args.out, exist_ok=True)
for level, cells, total in (('top', top_cells, flat_sum), ('engine', engine_cells, engine_sum)):
    with open(os.path.join(args.out, f'power.{level}.tsv'), 'w') as stream:
        stream.write(f'# total_w {total!r} copies {len(copies) if level == "top" else 1}\n')
        stream.writelines(f'{name}\t{cell}\t{watts!r}\n' for name, (cell, watts) in sorted(cells.items()) if watts > 0)
with open(os.path.join(args.out, 'sources.tsv'), 'w') as stream:
    stream.writelines('\t'.join(row) + '\n' for row in rows)
print(f"sources: {sum(row[0] == 'VDD' for row in rows)} on VDD, {sum(row[0] == 'VSS' for row in rows)} on VSS")
sys.exit(1 if failed else 0)
