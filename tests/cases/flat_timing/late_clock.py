"""Copy of a partition's SPEF whose clock input net has its resistance scaled up, so that every register
of an instance that reads it is clocked late."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('spef')
parser.add_argument('out')
parser.add_argument('--net', default='clk', help='the partition net from the clock port to the first buffer')
parser.add_argument('--scale', type=float, default=300.0)
args = parser.parse_args()

with open(args.spef) as stream:
    text = stream.read()

# The net may be written under its name or under a number of the name map
mapped = re.search(rf'^\*(\d+) {re.escape(args.net)}$', text, re.M)
names = [args.net] + ([f'*{mapped.group(1)}'] if mapped else [])
start = None
for name in names:
    found = re.search(rf'^\*D_NET {re.escape(name)} ', text, re.M)
    if found:
        start = found.start()
        break
if start is None:
    sys.exit(f'{args.net} not found in {args.spef}')
end = text.index('*END', start)

section = text[start:end]
at = section.index('*RES')
scaled = 0


def scale(match):
    global scaled
    scaled += 1
    return f'{match.group(1)}{float(match.group(2)) * args.scale:g}'


resistors = re.sub(r'^(\d+ \S+ \S+ )(\S+)', scale, section[at:], flags=re.M)
if scaled == 0:
    sys.exit(f'{args.net} has no resistor in {args.spef}')
with open(args.out, 'w') as stream:
    stream.write(text[:start] + section[:at] + resistors + text[end:])
print(f'{args.out}: {scaled} resistors of {args.net} scaled by {args.scale:g}')
