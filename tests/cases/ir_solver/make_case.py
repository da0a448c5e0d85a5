"""A 60 um top with one macro on the top's M6/M7 supply grid, in variants of how its M5 VDD straps meet the IR solver."""
import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# Sizes in nm, the grid pitches as on the top
die = 60000
macro_x, macro_y, macro_size = 10000, 10000, 40000
strap_x0, strap_pitch, strap_width, strap_count = 1000, 4320, 120, 9
end_square = 24
m6_start, m6_period, m6_count = 2640, 2560, 4
m7_start, m7_period, m7_count = 2128, 1024, 3
track = 64
wire_low, wire_high = 1080, die - 1080
v5_offset = 29
tap_pitch, tap_height = 640, 48
# Sources every 20.48 um and every second M7 group as in sign-off. The two rows fall near a quarter and three
# quarters of the macro height, away from the strap middle and ends, so that a source row does not mask where
# the macro draws.
source_every_m6, source_first_m6, source_every_m7 = 8, 7, 2

m6_rows = []
for group in range(100):
    rows = [m6_start + group * m6_period + index * track for index in range(m6_count)]
    if rows[-1] + 16 > wire_high:
        break
    m6_rows.append(rows)
m7_columns = []
for group in range(100):
    columns = [m7_start + group * m7_period + index * track for index in range(m7_count)]
    if columns[-1] + 16 > wire_high:
        break
    m7_columns.append(columns)
straps = [strap_x0 + index * strap_pitch for index in range(strap_count)]


def um(value):
    return f'{value / 1000:.3f}'


# Macro pin shapes, in the macro's own coordinates
def full_strap(x):
    top = macro_size
    return [(x, top - end_square, x + strap_width, top), (x, 0, x + strap_width, end_square),
            (x, 0, x + strap_width, top)]


def split_strap(x):
    # Cuts half way between M6 groups, so every piece holds exactly one group of V5 cuts
    cuts = [m6_start + 96 + group * m6_period + m6_period // 2 - macro_y for group in range(len(m6_rows))]
    edges = [0] + [cut for cut in cuts if 0 < cut < macro_size] + [macro_size]
    return [(x, low, x + strap_width, high) for low, high in zip(edges, edges[1:])]


def macro_lef(shapes):
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', '',
             'MACRO ir_macro', '  CLASS BLOCK ;', '  ORIGIN 0 0 ;',
             f'  SIZE {um(macro_size)} BY {um(macro_size)} ;',
             '  PIN VDD', '    DIRECTION INOUT ;', '    USE POWER ;', '    PORT', '      LAYER M5 ;']
    lines += [f'        RECT {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;' for x0, y0, x1, y1 in shapes]
    lines += ['    END', '  END VDD', 'END ir_macro', '',
              'MACRO ir_tap', '  CLASS BLOCK ;', '  ORIGIN 0 0 ;', f'  SIZE {um(strap_width)} BY {um(tap_height)} ;',
              '  PIN VDD', '    DIRECTION INOUT ;', '    USE POWER ;', '    PORT', '      LAYER M5 ;',
              f'        RECT 0 0 {um(strap_width)} {um(tap_height)} ;', '    END', '  END VDD', 'END ir_tap', '',
              'END LIBRARY']
    return '\n'.join(lines) + '\n'


# Top-level VDD wiring shared by all variants
def supply_wiring(offset):
    wires = []
    for rows in m6_rows:
        wires += [f'M6 32 + SHAPE STRIPE ( {wire_low} {y} ) ( {wire_high} {y} )' for y in rows]
    for columns in m7_columns:
        wires += [f'M7 32 + SHAPE STRIPE ( {x} {wire_low} ) ( {x} {wire_high} )' for x in columns]

    # V6 on every second crossing, as on a chessboard
    for rows in m6_rows:
        for row, y in enumerate(rows):
            for columns in m7_columns:
                wires += [f'M6 0 + SHAPE STRIPE ( {x} {y} ) VIA67'
                          for column, x in enumerate(columns) if (row + column) % 2 == 0]

    # V5 on every crossing of an M6 strap with an M5 strap, left or right of the middle by row
    for rows in m6_rows:
        for row, y in enumerate(rows):
            if y - 27 < macro_y or y + 27 > macro_y + macro_size:
                continue
            side = offset if row % 2 == 0 else -offset
            wires += [f'M5 0 + SHAPE STRIPE ( {macro_x + x + strap_width // 2 + side} {y} ) VIA56' for x in straps]
    return wires


def sources():
    ports = []
    for rows in m6_rows[source_first_m6::source_every_m6]:
        for columns in m7_columns[::source_every_m7]:
            ports.append(f'+ PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + FIXED ( {columns[0]} {rows[0]} ) N')
    return ports


def top_def(taps, wires, connected):
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN ir_top ;',
             'UNITS DISTANCE MICRONS 1000 ;', f'DIEAREA ( 0 0 ) ( {die} {die} ) ;',
             f'COMPONENTS {1 + len(taps)} ;', f'    - u_macro ir_macro + FIXED ( {macro_x} {macro_y} ) N ;']
    lines += [f'    - u_tap{index} ir_tap + FIXED ( {x} {y} ) N ;' for index, (x, y) in enumerate(taps)]
    lines += ['END COMPONENTS', 'PINS 1 ;', '    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER']
    lines += ['      ' + port for port in sources()]
    lines[-1] += ' ;'
    lines += ['END PINS', 'SPECIALNETS 1 ;']
    members = ['( PIN VDD )'] + connected + [f'( u_tap{index} VDD )' for index in range(len(taps))]
    lines.append('    - VDD ' + ' '.join(members) + ' + USE POWER')
    lines.append('      + ROUTED ' + wires[0])
    lines += ['      NEW ' + wire for wire in wires[1:]]
    lines += ['    ;', 'END SPECIALNETS', 'END DESIGN']
    return '\n'.join(lines) + '\n'


def write(name, text):
    with open(os.path.join(out, name), 'w') as stream:
        stream.write(text)


# Variants: the macro draws through its own pins (full, split) or through taps on plain straps (cells)
wiring = supply_wiring(v5_offset)
full = [shape for x in straps for shape in full_strap(x)]
split = [shape for x in straps for shape in split_strap(x)]
write('full.lef', macro_lef(full))
write('full.def', top_def([], wiring, ['( u_macro VDD )']))
write('split.lef', macro_lef(split))
write('split.def', top_def([], wiring, ['( u_macro VDD )']))

# The macro stays in place but off VDD, and its straps are drawn at the top level instead
taps = [(macro_x + x, macro_y + tap_pitch // 2 + index * tap_pitch - tap_height // 2)
        for x in straps for index in range(macro_size // tap_pitch)]
m5_wires = [f'M5 {strap_width} + SHAPE STRIPE ( {macro_x + x + strap_width // 2} {macro_y} ) '
            f'( {macro_x + x + strap_width // 2} {macro_y + macro_size} )' for x in straps]
write('cells.lef', macro_lef(full))
write('cells.def', top_def(taps, m5_wires + wiring, []))

# As full, with every V5 cut on the strap's centre line. The solver links the nodes of a shape one by one to
# the nearest node not yet visited, so nodes off the centre line can break a strap into pieces.
write('centred.lef', macro_lef(full))
write('centred.def', top_def([], supply_wiring(0), ['( u_macro VDD )']))

print(f'{out}: {len(straps)} straps, {len(m6_rows)} M6 groups, {len(m7_columns)} M7 groups, '
      f'{len(sources())} sources, {len(split) // len(straps)} pieces a strap in split, {len(taps)} taps in cells')
