"""Bad DEF files for the SLVT check, each with the words that its failure must contain."""
import os
import re
import sys

source, folder = sys.argv[1:3]
os.makedirs(folder, exist_ok=True)


def write_case(name, text, expect):
    with open(os.path.join(folder, name + '.def'), 'w') as case:
        case.write(text)
    with open(os.path.join(folder, name + '.expect'), 'w') as case:
        case.write(expect + '\n')


lines = open(source).readlines()
start = next(index for index, line in enumerate(lines) if line.startswith('COMPONENTS '))
end = next(index for index, line in enumerate(lines) if line.startswith('END COMPONENTS'))

# Every second RVT cell renamed to its SLVT twin
renamed = lines[:]
count = 0
for index in range(start + 1, end):
    if re.match(r'\s*- \S+ \S+_ASAP7_75t_R ', lines[index]) and not re.match(r'\s*- \S+ (FILLER|TAPCELL)', lines[index]):
        count += 1
        if count % 2 == 0:
            renamed[index] = re.sub(r'_ASAP7_75t_R ', '_ASAP7_75t_SL ', lines[index], count=1)
write_case('rvt_to_slvt', ''.join(renamed), 'cells SLVT')

# The file cut off halfway through its components
write_case('truncated', ''.join(lines[:(start + end) // 2]), 'COMPONENTS not closed')
