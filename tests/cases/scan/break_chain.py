"""Copy of a netlist with one scan flop's SI moved to the scan net of another flop."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Scan flops in file order, each with the span of its SI connection
flops = [(match.group(1), match.start(2), match.end(2))
         for match in re.finditer(r'^ SDFH\w+ (\S+)\s+\([^;]*?\.SI\(([^)]*)\)', text, re.M)]
if len(flops) < 4:
    sys.exit(f'{source}: {len(flops)} scan flops, too few to break a chain')

# The flop in the middle takes the scan net of the one a quarter of the list further on
name, start, end = flops[len(flops) // 2]
other, other_start, other_end = flops[(len(flops) * 3) // 4]
old_net, new_net = text[start:end], text[other_start:other_end]
if old_net == new_net:
    sys.exit(f'{name} and {other} share the scan net {old_net}')

open(target, 'w').write(text[:start] + new_net + text[end:])
print(f'{name}: SI moved from {old_net} to {new_net}, the scan net of {other}')
