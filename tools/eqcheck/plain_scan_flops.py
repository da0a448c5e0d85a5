#!/usr/bin/env python3
"""Copy a flat netlist with its scan flops written as the plain flops that they are while scan enable is low."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)


def connections(body):
    return {pin: net for pin, net in CONNECTION.findall(body)}


def without_pins(body, pins):
    for pin in pins:
        found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)", body)
        if not found:
            continue
        before = body[:found.start()].rstrip()
        after = body[found.end():].lstrip()
        if after.startswith(","):
            after = after[1:].lstrip()
        elif before.endswith(","):
            before = before[:-1]
        body = before + ("\n    " + after if after else "")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--enable", required=True, help="the scan enable port, held low by the check")
    parser.add_argument("--scan-cell", required=True, help="pattern of the scan flop cells")
    parser.add_argument("--plain-cell", required=True, help="the plain cell, with the groups of --scan-cell")
    parser.add_argument("--enable-pin", default="SE")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--buffer", required=True, help="pattern of the buffer cells on the enable's tree")
    parser.add_argument("--buffer-pins", nargs=2, default=["A", "Y"], metavar=("IN", "OUT"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if args.enable not in ports:
        sys.exit(f"{args.enable} is no port of {args.top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Enable tree: buffers and plain aliases lead back to their source
    source_of = {}
    buffer = re.compile(args.buffer)
    for match in INSTANCE.finditer(body):
        if buffer.fullmatch(match.group(2)):
            pins = connections(match.group(4))
            source_of[pins.get(args.buffer_pins[1])] = pins.get(args.buffer_pins[0])
    for target, alias in ALIAS.findall(body):
        source_of[target] = alias

    def root(net):
        seen = set()
        while net in source_of and net not in seen:
            seen.add(net)
            net = source_of[net]
        return net

    # A scan flop becomes plain only where the held enable reaches its enable pin
    scan_cell = re.compile(args.scan_cell)
    converted = 0
    refused = []

    def plain(match):
        nonlocal converted
        indent, cell, name, pins_text = match.groups()
        kind = scan_cell.fullmatch(cell)
        if not kind:
            return match.group(0)
        enable = connections(pins_text).get(args.enable_pin)
        if enable is None or root(enable) != args.enable:
            refused.append(f"{name} ({args.enable_pin} on {enable})")
            return match.group(0)
        converted += 1
        pins_text = without_pins(pins_text, [args.enable_pin, args.scan_pin])
        return f"{indent}{kind.expand(args.plain_cell)} {name} ({pins_text});"

    body = INSTANCE.sub(plain, body)
    if refused:
        sys.exit(f"{len(refused)} scan flops whose enable does not come from {args.enable} through buffers, "
                 f"for example {', '.join(refused[:4])}")

    with open(args.output, "w") as target:
        target.write(text[:header.end()] + body + text[end:])
    print(f"{args.output}: {converted} scan flops written as plain flops, their enable traced to {args.enable}")


if __name__ == "__main__":
    main()
