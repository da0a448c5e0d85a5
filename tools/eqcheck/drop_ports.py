#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Header of the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"ports not in the header of {args.top}: {' '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    body_start = header.end()
    end = text.find("endmodule", body_start)
    body = text[body_start:end]

    # Each dropped port keeps its net, now declared as a wire
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"expected one output declaration of {port}, found {count}")

    with open(args.output, "w") as target:
        target.write(text[:header.start()])
        target.write(f"module {args.top} (" + ",\n    ".join(kept) + ");")
        target.write(body)
        target.write(text[end:])


if __name__ == "__main__":
    main()
