# Read-back of the block's abstract against its GDS and its netlist
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF layer map")
args = parser.parse_args()

failures = 0


def item(passed, name, figure):
    global failures
    failures += 0 if passed else 1
    print(f"{'PASS' if passed else 'FAIL'} readback {name}: {figure}")


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def finish():
    print(f"{args.top} readback: {failures} failed")
    sys.exit(1 if failures else 0)


# Abstract. Every statement must be known; one that is not stops the read-back.
class Macro:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            where = f"{path}:{number}"
            if macro is None:
                if key == "MACRO":
                    macro = Macro()
                    macro.name = words[1]
                elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or words == ["END", "UNITS"]:
                    pass
                elif words == ["END", "LIBRARY"]:
                    break
                else:
                    raise SyntaxError(f"{where}: unknown statement {key}")
            elif key == "END" and len(words) == 2 and words[1] == macro.name and pin is None:
                macros[macro.name] = macro
                macro = None
            elif key == "PIN" and pin is None and section is None:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro.pins[words[1]] = pin
                pin_name = words[1]
            elif key == "END" and pin is not None and section is None:
                if len(words) != 2 or words[1] != pin_name:
                    raise SyntaxError(f"{where}: END {' '.join(words[1:])} in pin {pin_name}")
                pin = None
            elif key in ("PORT", "OBS"):
                section = key
                layer = None
            elif key == "END" and section is not None:
                section = None
            elif key == "LAYER" and section is not None:
                layer = words[1]
            elif key == "RECT" and section is not None:
                if layer is None:
                    raise SyntaxError(f"{where}: RECT before LAYER")
                values = [float(value) for value in words[1:5]]
                if section == "PORT":
                    pin["shapes"].append((layer, values))
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            elif key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "SHAPE"):
                pass
            else:
                raise SyntaxError(f"{where}: unknown statement {key}")
    return macros


try:
    macros = read_lef(args.lef)
except (OSError, SyntaxError, ValueError, IndexError) as error:
    item(False, "abstract", f"not read: {error}")
    finish()
if args.top not in macros:
    item(False, "abstract", f"no MACRO {args.top} in {args.lef}")
    finish()
macro = macros[args.top]
if macro.size is None:
    item(False, "abstract", f"{args.top} has no SIZE")
    finish()
supplies = {name: pin for name, pin in macro.pins.items() if pin["use"] in ("POWER", "GROUND")}
signals = {name: pin for name, pin in macro.pins.items() if name not in supplies}

# Layer map of the kit's technology: routing layer to its pin and label layers
with open(args.tech) as tech:
    text = tech.read()
found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
if not found:
    item(False, "layer map", f"no LEF/DEF layer map in {args.tech}")
    finish()
layer_map = {}
for name, number, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", found.group(1)):
    layer_map[name] = (int(number), int(datatype))

# GDS top cell
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    item(False, "gds", f"not read: {error}")
    finish()
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    item(False, "gds", f"top cells {', '.join(cell.name for cell in tops)}, expected {args.top} alone")
    finish()
top = tops[0]
scale = 1.0 / layout.dbu


def gds_layer(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


def box_of(values):
    x0, y0, x1, y1 = values
    ox, oy = macro.origin
    return db.Box(round((x0 + ox) * scale), round((y0 + oy) * scale), round((x1 + ox) * scale), round((y1 + oy) * scale))


# Outline: the LEF's size against the die area that the GDS carries
die_layer = gds_layer("DIEAREA")
die_boxes = [] if die_layer is None else [shape.bbox() for shape in top.shapes(die_layer).each()]
lef_die = box_of((0.0, 0.0, macro.size[0], macro.size[1]))
if len(die_boxes) != 1:
    item(False, "outline", f"{len(die_boxes)} die area shapes in the GDS top cell, expected one")
else:
    gds_die = die_boxes[0]
    inside = gds_die.contains(top.bbox().p1) and gds_die.contains(top.bbox().p2)
    item(gds_die == lef_die and inside, "outline",
         f"LEF {macro.size[0]:.3f} x {macro.size[1]:.3f} um, GDS die "
         f"{gds_die.width() / scale:.3f} x {gds_die.height() / scale:.3f} um at "
         f"({gds_die.left / scale:.3f}, {gds_die.bottom / scale:.3f}), "
         f"{'every shape' if inside else 'not every shape'} inside it")

# Labels of the GDS top cell, by routing layer
labels = {}
for name, (number, datatype) in layer_map.items():
    if not name.endswith(".LABEL"):
        continue
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((name[: -len(".LABEL")], db.Point(text.x, text.y)))

# Pins: each shape of a LEF pin has a GDS pin shape over it on the same layer, and a label of the
# pin's name on that layer within it
missing = {}
elsewhere = {}
shapes = 0
for name, pin in macro.pins.items():
    for layer, values in pin["shapes"]:
        shapes += 1
        box = box_of(values)
        pin_layer = gds_layer(f"{layer}.PIN")
        covered = pin_layer is not None and any(True for _ in top.shapes(pin_layer).each_overlapping(box))
        named = any(on == layer and box.contains(point) for on, point in labels.get(name, []))
        if not (covered and named):
            layers = {on for on, _ in labels.get(name, [])}
            if layers and layer not in layers:
                elsewhere[name] = f"{name} on {layer} in the LEF, on {'/'.join(sorted(layers))} in the GDS"
            else:
                missing[name] = f"{name} on {layer} at ({values[0]:.3f}, {values[1]:.3f})"
figure = f"{len(macro.pins)} LEF pins with {shapes} shapes"
if not missing and not elsewhere:
    item(True, "pins", f"{figure}, each over a GDS pin shape and label of its name on its layer")
else:
    problems = list(elsewhere.values()) + list(missing.values())
    item(False, "pins", f"{figure}; {len(elsewhere)} on another layer, {len(missing)} without pin shape or label in the GDS: "
         f"{listed(problems, 3)}")

# Labels of the GDS that name no LEF pin on their layer
strays = set()
for name, places in labels.items():
    for layer, _ in places:
        pin = macro.pins.get(name)
        if pin is None or layer not in {on for on, _ in pin["shapes"]}:
            strays.add(f"{name} on {layer}")
item(not strays, "labels", f"{sum(len(places) for places in labels.values())} GDS labels of {len(labels)} names"
     + (", every one a LEF pin on its layer" if not strays else f"; not pins of the LEF: {listed(strays)}"))

# Signal pins on the outline
inward = set()
for name, pin in signals.items():
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        width, height = macro.size
        if not (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height):
            inward.add(name)
item(not inward, "edges", f"{len(signals)} signal pins"
     + (", every one on the outline" if not inward else f"; off the outline: {listed(inward)}"))

# Supply pins
kinds = {pin["use"] for pin in supplies.values()}
layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
item(kinds == {"POWER", "GROUND"} and all(pin["shapes"] for pin in supplies.values()), "supply",
     ", ".join(f"{name} {pin['use'].lower()} {len(pin['shapes'])} shapes" for name, pin in sorted(supplies.items()))
     + f" on {'/'.join(sorted(layers)) or 'no layer'}")


# Netlist ports of the top module, buses expanded
def read_ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise SyntaxError(f"no module {module} in {path}")
    header = {word.strip().lstrip("\\") for word in found.group(1).split(",") if word.strip()}
    ports = {}
    for statement in found.group(2).split(";"):
        declared = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if not declared:
            continue
        direction, high, low, names = declared.groups()
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    bases = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if bases != header:
        raise SyntaxError(f"module {module}: port list and declarations differ in {listed(bases ^ header)}")
    return ports


try:
    ports = read_ports(args.netlist, args.top)
except (OSError, SyntaxError) as error:
    item(False, "ports", f"netlist not read: {error}")
    finish()
directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
only_netlist = set(ports) - set(signals)
only_lef = set(signals) - set(ports)
turned = {name for name in set(ports) & set(signals) if directions[ports[name]] != signals[name]["direction"]}
problems = []
if only_netlist:
    problems.append(f"in the netlist, not in the LEF: {listed(only_netlist)}")
if only_lef:
    problems.append(f"in the LEF, not in the netlist: {listed(only_lef)}")
if turned:
    problems.append(f"other direction: {listed(turned)}")
item(not problems, "ports", f"{len(ports)} netlist ports, {len(signals)} LEF signal pins"
     + (", the same names and directions" if not problems else "; " + "; ".join(problems)))

finish()
