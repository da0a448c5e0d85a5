"""Bad inputs of the hand-off read-back: copies of the block's abstract and of one mode's SDC, each
with one fault, under OUT/NAME. NAME/expect holds the item that must fail and words of its line."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.lef) as stream:
    lef = stream.read()
with open(args.sdc) as stream:
    sdc = stream.read()
sdc_name = os.path.basename(args.sdc)
lef_name = os.path.basename(args.lef)


def make_case(name, file_name, text, item, words):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, file_name), "w") as stream:
        stream.write(text)
    with open(os.path.join(folder, "expect"), "w") as stream:
        stream.write(f"{item}\n{words}\n")
    print(f"{name}: made, expect FAIL {item} with \"{words}\"")


def signal_pin(layer):
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.S | re.M):
        body = found.group(2)
        if "USE SIGNAL" in body and re.search(rf"^\s+LAYER {layer} ;", body, re.M):
            return found
    sys.exit(f"no signal pin on {layer} in {args.lef}")


# One signal pin left out
pin = signal_pin("M7")
make_case("drop_pin", lef_name, lef[: pin.start()] + lef[pin.end():],
          "readback ports", f"in the netlist, not in the LEF: {pin.group(1)}")

# One signal pin on M4 in place of M6
pin = signal_pin("M6")
moved = pin.group(0).replace("LAYER M6 ;", "LAYER M4 ;")
make_case("other_layer", lef_name, lef[: pin.start()] + moved + lef[pin.end():],
          "readback pins", f"{pin.group(1)} on M4 in the LEF, on M6 in the GDS")

# The outline one M5 strap pitch wider
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", lef, re.M)
if not size:
    sys.exit(f"no SIZE in {args.lef}")
width = float(size.group(1)) + 0.432
make_case("outline", lef_name, lef[: size.start()] + f"  SIZE {width:.3f} BY {size.group(2)} ;" + lef[size.end():],
          "readback outline", f"LEF {width:.3f} x")

# One budget that asks the helper again for its reference pin
budget = re.search(r"-clock \[get_clocks \{(\S+)\}\] (.*?)-reference_pin \[get_pins \{[^}]+\}\]", sdc)
if not budget:
    sys.exit(f"no budget with a reference pin in {args.sdc}")
make_case("helper_call", sdc_name, sdc[: budget.start()] + f"{{*}}[at_mean_arrival {budget.group(1)}] {budget.group(2)}"
          + sdc[budget.end():], f"sdc {sdc_name} stands alone", "at_mean_arrival")

# One reference pin that the netlist does not have
reference = re.search(r"-reference_pin \[get_pins \{([^}]+)/(\w+)\}\]", sdc)
make_case("unknown_pin", sdc_name, sdc[: reference.start()] + f"-reference_pin [get_pins {{{reference.group(1)}_gone/{reference.group(2)}}}]"
          + sdc[reference.end():], f"sdc {sdc_name} read", "not found")
