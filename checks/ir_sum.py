"""Static IR drop of the engine and the top added up per rail, from sign-off's reports of both levels."""
import argparse
import csv
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--run', action='append', required=True, metavar='LEVEL=FOLDER',
                    help="a level's sign-off output folder, which holds report.json and ir/")
parser.add_argument('--limit', type=float, required=True, help='largest drop of a rail, in percent of the supply')
parser.add_argument('--supply', type=float, required=True, help='supply in volts at the power corner, for ir/NET.voltage.csv')
parser.add_argument('--layout', action='append', default=[], metavar='LEVEL=DEF',
                    help="the level's current layout, which the report must have judged")
parser.add_argument('--hardened', metavar='LEVEL=COUNT',
                    help="a level placed COUNT times in the other, whose run must charge each copy the "
                         "level's own power")
args = parser.parse_args()
runs = dict(entry.split('=', 1) for entry in args.run)
layouts = dict(entry.split('=', 1) for entry in args.layout)
failed = False


def say(status, item, text):
    global failed
    failed |= status == 'FAIL'
    print(f'{status} ir {item}: {text}')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# Drop of each rail from the ir check's items ("drop/VDD", text "1.23 % (at most 1.5), ..."), else
# from the voltages of every instance in ir/NET.voltage.csv
def from_items(report):
    drops = {}
    for item in report.get('checks', {}).get('ir', {}).get('items', []):
        match = re.match(r'drop/(.+)', item.get('name', ''))
        value = re.match(r'\s*([-\d.eE+]+) %', item.get('text', ''))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    return drops


def from_voltages(folder):
    drops = {}
    ir = os.path.join(folder, 'ir')
    for name in sorted(os.listdir(ir)) if os.path.isdir(ir) else []:
        if not name.endswith('.voltage.csv'):
            continue
        with open(os.path.join(ir, name)) as stream:
            volts = [float(row['Voltage']) for row in csv.DictReader(stream)]
        if not volts:
            continue
        # A power rail sags below the supply and a ground rail rises above 0
        rail = args.supply if sum(volts) / len(volts) > args.supply / 2 else 0.0
        drops[name[:-len('.voltage.csv')]] = 100 * max(abs(volt - rail) for volt in volts) / args.supply
    return drops


levels = {}
reports = {}
for level, folder in runs.items():
    path = os.path.join(folder, 'report.json')
    if not os.path.isfile(path):
        say('FAIL', level, f'no sign-off report at {path}: run sign-off of {level} first')
        continue
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        say('FAIL', level, f'{path} unreadable: {error}')
        continue

    # The layout that the report judged must be unchanged since, and be the level's current layout
    judged = {name: digest for name, digest in report.get('inputs', {}).items() if re.search(r'\.(def|odb|gds)$', name)}
    changed = [name for name, digest in judged.items() if not os.path.isfile(name) or sha256(name) != digest]
    if changed:
        say('FAIL', level, f'{path} is older than the layout: {", ".join(changed)} changed since')
        continue
    current = layouts.get(level)
    if current and os.path.isfile(current) and sha256(current) not in judged.values():
        say('FAIL', level, f'{path} judged {", ".join(judged) or "no layout"}, which is not the current {current}')
        continue

    drops = from_items(report)
    source = f'the ir items of {path}'
    if not drops:
        drops = from_voltages(folder)
        source = f'{folder}/ir/*.voltage.csv'
    if not drops:
        ran = 'ir' in report.get('checks', {})
        say('FAIL', level, f'no drop figures in {path}' + ('' if ran else ': the ir check did not run'))
        continue
    whole = 'whole run' if report.get('verdict') != 'PARTIAL' else 'partial run'
    print(f'NOTE ir {level}: ' + ', '.join(f'{net} {drop:.2f}%' for net, drop in sorted(drops.items()))
          + f' from {source} ({whole}, verdict {report.get("verdict")}, layout {", ".join(judged) or "not named"})')
    levels[level] = drops
    reports[level] = report

# The top's drop counts only if it draws each engine's current through the engine's supply pins:
# the top's macro power must cover every copy of the engine at the engine's own figure
if args.hardened and len(reports) == len(runs):
    part, count = args.hardened.split('=')
    count = int(count)
    whole = [level for level in runs if level != part]
    part_mw = reports.get(part, {}).get('figures', {}).get('power_mw')
    whole_mw = reports.get(whole[0], {}).get('figures', {}).get('macro_power_mw') if whole else None
    if part not in runs or len(whole) != 1:
        say('FAIL', 'engine power', f'--hardened {args.hardened} names no level of the two runs')
    elif part_mw is None or whole_mw is None:
        say('FAIL', 'engine power', f'no power_mw figure of {part} or no macro_power_mw figure of {whole[0]}')
    else:
        expected = count * part_mw
        say('PASS' if part_mw > 0 and whole_mw >= 0.99 * expected else 'FAIL', 'engine power',
            f'{whole[0]} charges its macros {whole_mw:.1f} mW, against {count} x {part} {part_mw:.1f} mW '
            f'= {expected:.1f} mW')

# Every rail of every level, engine and top added
if len(levels) == len(runs):
    rails = sorted(set().union(*(drops.keys() for drops in levels.values())))
    for rail in rails:
        missing = [level for level, drops in levels.items() if rail not in drops]
        if missing:
            say('FAIL', rail, f'no figure of {", ".join(missing)}')
            continue
        total = sum(drops[rail] for drops in levels.values())
        parts = ' + '.join(f'{level} {drops[rail]:.2f}%' for level, drops in levels.items())
        say('PASS' if total <= args.limit else 'FAIL', rail, f'{parts} = {total:.2f}% (at most {args.limit:g}%)')
sys.exit(1 if failed else 0)
