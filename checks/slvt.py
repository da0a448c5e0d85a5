"""SLVT share of a level's standard cells, read from the COMPONENTS of its DEF."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--limit', type=float, required=True, help='largest share, 0.28 for 28%%')
parser.add_argument('defs', nargs='+', help='DEF files in order of preference')
args = parser.parse_args()


def fail(message):
    print(f'FAIL {args.level} slvt: {message}')
    sys.exit(1)


# The first DEF that exists
found = [path for path in args.defs if os.path.isfile(path)]
if not found:
    fail(f'none of {" ".join(args.defs)} found')
path = found[0]
if path != args.defs[0]:
    print(f'NOTE {args.level}: {args.defs[0]} not found, reading {path}')

# Masters of all components. A statement may span lines and ends with a semicolon.
declared = None
masters = {}
statement = ''
with open(path) as lines:
    for number, line in enumerate(lines, 1):
        if declared is None:
            match = re.match(r'COMPONENTS (\d+) ;', line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith('END COMPONENTS'):
            break
        statement += line
        if not statement.rstrip().endswith(';'):
            continue
        match = re.match(r'\s*- (\S+) (\S+)', statement)
        if not match:
            fail(f'line {number} of {path} not understood: {statement.strip()[:80]}')
        masters[match.group(2)] = masters.get(match.group(2), 0) + 1
        statement = ''
    else:
        fail(f'no COMPONENTS section in {path}' if declared is None else f'COMPONENTS not closed in {path}')
components = sum(masters.values())
if components != declared:
    fail(f'{components} components read from {path}, {declared} declared')

# Standard cells by flavour. Fill and taps are left out, and so are macros (memories, engines).
flavours = {'L': 0, 'R': 0, 'SL': 0}
physical = 0
macros = 0
for master, count in masters.items():
    match = re.search(r'_ASAP7_75t_(L|R|SL)$', master)
    if re.match(r'(FILLER|TAPCELL|DECAP)', master):
        physical += count
    elif match:
        flavours[match.group(1)] += count
    else:
        macros += count
cells = sum(flavours.values())
if cells == 0:
    fail(f'no standard cells in {path}')

share = flavours['SL'] / cells
figure = (f'{flavours["SL"]} of {cells} cells SLVT ({100 * share:.1f}%, limit {100 * args.limit:.0f}%), '
          f'{flavours["L"]} LVT, {flavours["R"]} RVT, {macros} macros and {physical} fill and tap cells '
          f'left out, from {path}')
if share > args.limit:
    fail(figure)
print(f'PASS {args.level} slvt: {figure}')
