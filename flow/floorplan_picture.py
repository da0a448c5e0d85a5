# Floorplan picture of a routed level: standard cells coloured by unit, memories, engines and supply straps
import argparse
import collections
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNITS = {
    "strip_engine": [
        (r"g_lane\[0\]\.", "lane 0", "#1f6fd0"),
        (r"g_lane\[1\]\.", "lane 1", "#f08c1a"),
        (r"g_lane\[2\]\.", "lane 2", "#2aa640"),
        (r"g_lane\[3\]\.", "lane 3", "#d8262e"),
        (r"u_error_line\.", "error line", "#8a55c8"),
        (r"g_skew\[", "row skew lines", "#8c5a3c"),
        (r"u_control\.", "engine control", "#e070c0"),
        (r"u_packer\.", "output packer", "#b8b820"),
        (r"in_(data|valid|live|first)\b", "input register", "#18b8c8"),
    ],
    "ink_split": [
        (r"u_pixel_distributor\.g_spine\[[04]\]", "pixel spine, engines 0 and 4", "#0c3c78"),
        (r"u_pixel_distributor\.g_spine\[[15]\]", "pixel spine, engines 1 and 5", "#2066c0"),
        (r"u_pixel_distributor\.g_spine\[[26]\]", "pixel spine, engines 2 and 6", "#4c96e0"),
        (r"u_pixel_distributor\.g_spine\[[37]\]", "pixel spine, engines 3 and 7", "#90c4f0"),
        (r"u_pixel_distributor\.", "pixel distributor", "#18b8c8"),
        (r"u_drop_merger\.g_spine\[[04]\]", "drop spine, engines 0 and 4", "#0a5a28"),
        (r"u_drop_merger\.g_spine\[[15]\]", "drop spine, engines 1 and 5", "#1e8c40"),
        (r"u_drop_merger\.g_spine\[[26]\]", "drop spine, engines 2 and 6", "#50b860"),
        (r"u_drop_merger\.g_spine\[[37]\]", "drop spine, engines 3 and 7", "#98d890"),
        (r"u_drop_merger\.", "drop merger", "#b8b820"),
        (r"u_register_block\.u_axi_slave\.", "AXI slave", "#f0a040"),
        (r"u_register_block\.", "register block", "#c84800"),
        (r"u_flow_control\.store\[", "output buffer", "#7030a0"),
        (r"u_flow_control\.", "flow control", "#d090e8"),
        (r"u_clock_reset\.", "clock and reset", "#e02080"),
    ],
}
CLOCK_TREE = re.compile(r"clkbuf_|clkload")
REPAIR_BUFFER = re.compile(r"(hold|rebuffer|load_slew|fanout|max_length|input|output|split|wire)\d+$|port_buffer_")
GREYS = {"clock tree": "#505050", "repair buffers": "#a8a8a8", "other logic": "#d0d0d0"}
CLASSES = ["logic", "clock tree buffers", "repair buffers", "tap cells", "fill", "decap"]

# Wide nets (resets, settings) and the clock and scan pins tie registers of different units
# together, so they take no part in spreading units to unnamed logic.
MAX_NET_PINS = 12
SKIPPED_PINS = {"CLK", "SI", "SE"}

ORIENTS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--memories", nargs="*", default=[])
parser.add_argument("--inside", help="routed DEF of the blocks placed at this level")
parser.add_argument("--straps", nargs="*", default=[], help="routing layers of VDD and VSS straps to draw")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--thumbnail", help="small picture without legend")
parser.add_argument("--thumbnail-width", type=int, default=800)
parser.add_argument("--congestion", help="global router's congestion report, whose gcell edges over capacity are drawn")
parser.add_argument("--halo", type=float, default=2.0, help="memory halo in um, for sorting those edges by place")
args = parser.parse_args()


def hex_color(text):
    return int(text[1:], 16)


def pale(color, share):
    channels = [(color >> shift) & 255 for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Cell sizes, output pins, and the masters that are blocks (memories and engines)
sizes = {}
outputs = collections.defaultdict(set)
block_masters = set()
for path in args.lefs:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            block_masters.add(macro)
        elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
            outputs[macro].add(pin)


def read_def(path, straps):
    level = {"cells": [], "straps": [], "nets": []}
    masters = {}
    section = rail = pins = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    wire = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for line in open(path):
        if line.startswith("DESIGN "):
            level["design"] = line.split()[1]
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            level["die"] = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and line.lstrip().startswith("- "):
            match = component.match(line)
            if not match:
                raise SystemExit(f"{path}: component not placed or not understood: {line.strip()}")
            name = match[1].replace("\\", "")
            level["cells"].append((name, match[2], int(match[3]), int(match[4]), match[5]))
            masters[name] = match[2]
        elif section == "SPECIALNETS":
            if line.lstrip().startswith("- "):
                rail = line.split()[1]
            match = wire.search(line)
            if match and match[1] in straps:
                x1, y1 = int(match[3]), int(match[4])
                x2 = x1 if match[5] == "*" else int(match[5])
                y2 = y1 if match[6] == "*" else int(match[6])
                half = int(match[2]) // 2
                box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                level["straps"].append((rail, box))
        elif section == "NETS":
            # A net's connections may run over several lines, up to its first property
            if line.lstrip().startswith("- "):
                pins = []
            if pins is None:
                continue
            pins += connection.findall(line.split("+")[0].split(";")[0])
            if "+" in line or ";" in line:
                pins = [(cell.replace("\\", ""), pin) for cell, pin in pins if cell != "PIN" and pin not in SKIPPED_PINS]
                if 2 <= len(pins) <= MAX_NET_PINS:
                    drivers = [cell for cell, pin in pins if pin in outputs[masters[cell]]]
                    level["nets"].append((drivers, [cell for cell, pin in pins]))
                pins = None
    unknown = sorted(set(masters.values()) - sizes.keys())
    if unknown:
        raise SystemExit(f"{path}: masters missing from the LEFs: {' '.join(unknown[:5])}")
    if straps and not level["straps"]:
        raise SystemExit(f"{path}: no supply straps on {' '.join(straps)}")
    return level


def cell_class(name, master):
    if master in block_masters:
        return "blocks"
    if master.startswith("TAPCELL"):
        return "tap cells"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    return "logic"


def assign_units(level):
    """Unit of every placed cell: named cells from their name, unnamed logic from its neighbours."""
    units = {}
    rules = [(re.compile(pattern), label) for pattern, label, color in UNITS[level["design"]]]
    for name, master, x, y, orient in level["cells"]:
        for pattern, label in rules:
            if pattern.match(name):
                units[name] = label
                break
    classes = {name: cell_class(name, master) for name, master, x, y, orient in level["cells"]}
    seeds = collections.Counter(label for name, label in units.items() if classes[name] != "blocks")

    # Logic mostly feeds the registers of its own module, so an unnamed cell first takes the
    # most frequent unit among the cells that it drives, a stage at a time backwards from the
    # registers. What is left (logic that drives ports or only other unnamed logic) then votes
    # among all the cells that it shares a net with.
    loads = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for drivers, cells in level["nets"]:
        for cell in drivers:
            loads[cell] += cells
        for cell in cells:
            neighbours[cell] += cells
    open_cells = {name for name, kind in classes.items()
                  if kind in ("logic", "repair buffers") and name not in units}
    for near in (loads, neighbours):
        while open_cells:
            found = {}
            for cell in open_cells:
                votes = collections.Counter(units[other] for other in near[cell] if other in units)
                if votes:
                    found[cell] = votes.most_common(1)[0][0]
            if not found:
                break
            units.update(found)
            open_cells -= found.keys()
    return units, classes, seeds


def png_comment(path, text):
    data = open(path, "rb").read()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(path, "wb").write(data[:33] + chunk + data[33:])


level = read_def(args.def_file, args.straps)
design = level["design"]
units, classes, seeds = assign_units(level)
inner = read_def(args.inside, []) if args.inside else None

# Layers, drawn in list order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
styles = []


def layer(fill, frame=None, dither=0, width=1):
    styles.append((len(styles) + 1, fill, frame if frame is not None else fill, dither, width))
    return layout.layer(len(styles), 0)


def read_congestion(path, die):
    """Gcell edges over the adjusted capacity: direction, box in database units, tracks over."""
    edges = []
    kind = over = None
    entry = re.compile(r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)")
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].split()[0].lower()
            if kind not in ("horizontal", "vertical"):
                raise SystemExit(f"{path}:{number}: unknown violation type: {line}")
        elif line.startswith("srcs:"):
            continue
        elif line.startswith("comment:"):
            match = re.search(r"congestion:(\d+)", line)
            if not match:
                raise SystemExit(f"{path}:{number}: no congestion figure: {line}")
            over = int(match[1])
        elif line.startswith("bbox"):
            match = entry.search(line)
            if not match or kind is None or over is None:
                raise SystemExit(f"{path}:{number}: entry not understood: {line}")
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups())
            edges.append((kind, db.Box(x1, y1, x2, y2), over))
            kind = over = None
        elif line:
            raise SystemExit(f"{path}:{number}: line not understood: {line}")
    if kind is not None or over is not None:
        raise SystemExit(f"{path}: last entry has no bbox")
    return edges


def place_of(box, memories, die, halo):
    """Where an overflowed edge lies: between memory columns, above them, at their feet, by a
    memory's side, along the port edge (south), or among the logic."""
    centre = box.center()
    halo = round(halo * 1000)
    top = max(memory.top for memory in memories)
    bottom = min(memory.bottom for memory in memories)
    if centre.y > top:
        return "strip above the memory columns"
    lefts = sorted(memories, key=lambda memory: memory.left)
    if centre.y >= bottom:
        for memory in memories:
            if memory.contains(centre):
                return "over a memory"
        for west in lefts:
            east = [memory for memory in lefts if memory.left >= west.right]
            if east and west.right <= centre.x <= min(memory.left for memory in east):
                near = centre.x - west.right <= halo or min(memory.left for memory in east) - centre.x <= halo
                return "memory channels, in a halo" if near else "memory channels"
        return "beside the memory columns"
    if centre.y >= bottom - halo - 1000:
        return "at the memory columns' feet"
    if centre.y <= die.bottom + 3000:
        return "along the port edge"
    return "among the logic below the memories"


def place_at_top(box, engines, die):
    """Where an overflowed edge of the top lies: over an engine, in the spine between the rows of
    engines, in a channel between two engines of a row, in the margin round them, or elsewhere."""
    centre = box.center()
    for engine in engines:
        if engine.contains(centre):
            return "over an engine"
    north = [engine for engine in engines if engine.center().y > die.center().y]
    south = [engine for engine in engines if engine.center().y <= die.center().y]
    if north and south and max(e.top for e in south) <= centre.y <= min(e.bottom for e in north):
        return "spine between the rows of engines"
    for row in (north, south):
        if row and min(e.bottom for e in row) <= centre.y <= max(e.top for e in row):
            if min(e.left for e in row) <= centre.x <= max(e.right for e in row):
                return "channel between two engines"
    return "margin round the engines"


def colors(design_name):
    table = {label: hex_color(color) for pattern, label, color in UNITS[design_name]}
    table.update({label: hex_color(color) for label, color in GREYS.items()})
    return table


# Straps go below the cells, which would be hidden under the mesh otherwise: the top's M7
# groups are 1 um apart, a few pixels at most.
strap_layers = {"VDD": layer(0xf4b4b4), "VSS": layer(0xb4c0f4)}
if inner:
    inside_colors = colors(inner["design"])
    inside_layers = {label: layer(pale(color, 0.55)) for label, color in inside_colors.items()}
    inside_memory_layers = {label: layer(pale(color, 0.75), 0x606060) for label, color in inside_colors.items()}
unit_colors = colors(design)
unit_layers = {label: layer(color) for label, color in unit_colors.items()}
memory_layers = {label: layer(pale(color, 0.45), 0x202020) for label, color in unit_colors.items()}
outline_layer = layer(0xffffff, 0x000000, dither=1, width=2)
text_layer = layer(0x000000)


def text(cell, string, x, y, size, centered=False):
    region = db.TextGenerator.default_generator().text(string, layout.dbu, size / 0.8)
    if centered:
        box = region.bbox()
        x, y = x - box.width() // 2, y - box.height() // 2
    cell.shapes(text_layer).insert(region.moved(x, y))


def draw_cells(cell, level, units, classes, cell_layers, memory_layers, labels):
    blocks = []
    for name, master, x, y, orient in level["cells"]:
        kind = classes[name]
        if kind in ("tap cells", "fill", "decap"):
            continue
        width, height = sizes[master]
        if ORIENTS[orient] % 2:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in args.memories:
            cell.shapes(memory_layers[units.get(name, "other logic")]).insert(box)
            if labels:
                label = units.get(name, "") + (" curve" if "curve" in name else "")
                text(cell, label, box.center().x, box.center().y, 1.6, centered=True)
        elif kind == "blocks":
            blocks.append((name, master, orient, box))
        elif kind == "clock tree buffers":
            cell.shapes(cell_layers["clock tree"]).insert(box)
        elif kind == "repair buffers":
            cell.shapes(cell_layers["repair buffers"]).insert(box)
        else:
            cell.shapes(cell_layers[units.get(name, "other logic")]).insert(box)
    return blocks


# Blocks at this level, drawn from their own DEF when given, and named over their memories
if inner:
    inner_units, inner_classes, _ = assign_units(inner)
    engine = layout.create_cell(inner["design"])
    draw_cells(engine, inner, inner_units, inner_classes, inside_layers, inside_memory_layers, False)
    memories = db.Box()
    for name, master, x, y, orient in inner["cells"]:
        if master in args.memories:
            memories += db.Box(x, y, x + sizes[master][0], y + sizes[master][1])

blocks = draw_cells(top, level, units, classes, unit_layers, memory_layers, True)
for name, master, orient, box in blocks:
    top.shapes(outline_layer).insert(box)
    label_at = box.center()
    if inner and master == inner["design"]:
        code = ORIENTS[orient]
        rotation = db.Trans(code % 4, code >= 4, 0, 0)
        moved = db.Box(0, 0, *sizes[master]).transformed(rotation)
        placement = db.Trans(db.Vector(box.left - moved.left, box.bottom - moved.bottom)) * rotation
        top.insert(db.CellInstArray(engine.cell_index(), placement))
        label_at = memories.transformed(placement).center()
    text(top, name, label_at.x, label_at.y, 7.0, centered=True)

for rail, box in level["straps"]:
    top.shapes(strap_layers.get(rail, outline_layer)).insert(box)
die = level["die"]
top.shapes(outline_layer).insert(die)

# Overflowed gcell edges, enlarged to be seen, with a count by place and direction
congestion = read_congestion(args.congestion, die) if args.congestion else None
if congestion is not None:
    congestion_layers = {"horizontal": layer(0xff0000, 0x000000), "vertical": layer(0x000000, 0x000000)}
    memory_boxes = []
    engine_boxes = [box for name, master, orient, box in blocks]
    for name, master, x, y, orient in level["cells"]:
        if master in args.memories:
            width, height = sizes[master]
            if ORIENTS[orient] % 2:
                width, height = height, width
            memory_boxes.append(db.Box(x, y, x + width, y + height))
    places = collections.Counter()
    for kind, box, over in congestion:
        top.shapes(congestion_layers[kind]).insert(box.enlarged(300, 300))
        where = place_at_top(box, engine_boxes, die) if engine_boxes else place_of(box, memory_boxes, die, args.halo)
        places[(where, kind)] += 1

# Legend at the right of the die
size = round(max(die.width(), die.height()) * 0.011)
x = die.right + 3 * size
y = die.top - 2 * size
entries = [(label, unit_layers[label]) for label in unit_colors]
entries.append(("memories in a pale tint of their unit", None))
if inner:
    entries.append((f"inside the engines ({inner['design']})", None))
    entries += [(label, inside_layers[label]) for label in inside_colors]
if congestion is not None:
    entries += [(f"gcell edge over capacity, {kind}", congestion_layers[kind]) for kind in ("horizontal", "vertical")]
if level["straps"]:
    entries += [(f"{rail} straps ({' and '.join(args.straps)})", strap_layers[rail]) for rail in ("VDD", "VSS")]
for label, index in entries:
    if index is not None:
        top.shapes(index).insert(db.Box(x, y, x + round(1.6 * size), y + size))
        top.shapes(outline_layer).insert(db.Box(x, y, x + round(1.6 * size), y + size))
    text(top, label, x + (round(2.2 * size) if index is not None else 0), y, size / 1000)
    y -= round(1.7 * size)

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, dither, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()


def save(path, box, width):
    box = box.to_dtype(layout.dbu).enlarged(2 * size / 1000, 2 * size / 1000)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
    what = "the DEF of the clock tree stage, with global route's gcell edges over capacity," if congestion is not None \
        else "the routed DEF"
    png_comment(path, f"Generated by flow/floorplan_picture.py from {what} of {design}")
    print(f"{path}: {width} x {height}")


save(args.out, top.bbox(), args.width)
# The strap mesh is finer than the thumbnail's pixels and would only tint it
if args.thumbnail:
    for index in strap_layers.values():
        top.shapes(index).clear()
    save(args.thumbnail, die, args.thumbnail_width)

# Counts
table = collections.Counter(classes.values())
print(f"{design}: placed cells by class")
for kind in CLASSES + ["blocks"]:
    print(f"  {kind:20s} {table[kind]:8d}")
print(f"{design}: cells by unit, named registers and all cells drawn in its colour")
drawn = collections.Counter(units.get(name, "other logic") for name, kind in classes.items() if kind == "logic")
drawn["clock tree"] = table["clock tree buffers"]
drawn["repair buffers"] = table["repair buffers"]
for label in unit_colors:
    print(f"  {label:32s} {seeds[label]:6d} {drawn[label]:7d}")
if congestion is not None:
    print(f"{design}: gcell edges over the adjusted capacity by place, horizontal and vertical "
          f"({len(congestion)} in {args.congestion})")
    for place in sorted({place for place, kind in places}):
        print(f"  {place:40s} {places[(place, 'horizontal')]:6d} {places[(place, 'vertical')]:6d}")
