"""Copy of a GDS whose first structure was modified one second later, as a GDS written without a fixed time would be."""
import argparse
import struct
import sys

parser = argparse.ArgumentParser()
parser.add_argument('gds')
parser.add_argument('out')
args = parser.parse_args()

data = bytearray(open(args.gds, 'rb').read())
offset = 0
while offset + 4 <= len(data):
    length, kind = struct.unpack_from('>HB', data, offset)
    if length < 4:
        sys.exit(f'{args.gds}: record of length {length} at byte {offset}')
    if kind == 0x05:  # BGNSTR: modification time, then access time, as six 16-bit fields each
        second = offset + 4 + 5 * 2
        struct.pack_into('>h', data, second, struct.unpack_from('>h', data, second)[0] + 1)
        open(args.out, 'wb').write(data)
        sys.exit(0)
    offset += length
sys.exit(f'{args.gds}: no BGNSTR record')
