"""Copy of a Liberty abstract with one pin group taken out, as if the model had lost a port."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument('liberty')
parser.add_argument('out')
parser.add_argument('pin', help='a scalar pin; a bus member would stay declared by its bus type')
args = parser.parse_args()

with open(args.liberty) as stream:
    text = stream.read()

head = text.find(f'pin("{args.pin}")')
if head < 0:
    sys.exit(f'no pin {args.pin} in {args.liberty}')
start = text.rfind('\n', 0, head) + 1

# The group ends at the brace that closes its own
depth = 0
for end in range(text.index('{', head), len(text)):
    depth += {'{': 1, '}': -1}.get(text[end], 0)
    if depth == 0:
        break
else:
    sys.exit(f'pin {args.pin} is not closed in {args.liberty}')
end = text.index('\n', end) + 1

with open(args.out, 'w') as stream:
    stream.write(text[:start] + text[end:])
print(f'{args.out}: {args.liberty} without pin {args.pin} ({text.count(chr(10), start, end)} lines)')
