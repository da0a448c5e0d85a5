#!/usr/bin/env python3
"""Copy a netlist with some input pins of a black box left unconnected and undeclared."""

import argparse
import re
import sys


def connection_end(text, start):
    """Index just past the closing parenthesis of the connection that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced connection")


def drop_connections(text, module, pins):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+|\w+)\s*\(", re.M)
    parts = []
    position = 0
    dropped = 0
    for match in instance.finditer(text):
        # No connection holds a semicolon, so the first one ends the instance
        end = text.find(";", match.end())
        body = text[match.end():end]
        for pin in pins:
            pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
            found = pattern.search(body)
            if not found:
                continue
            close = connection_end(body, found.end() - 1)
            before = body[:found.start()].rstrip()
            after = body[close:].lstrip()
            if after.startswith(","):
                after = after[1:]
            elif before.endswith(","):
                before = before[:-1]
            body = before + "\n    " + after.lstrip() if after.strip() else before + ")"
            dropped += 1
        parts.append(text[position:match.end()])
        parts.append(body)
        position = end
    parts.append(text[position:])
    return "".join(parts), dropped


def drop_declarations(text, module, pins):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        return text, 0
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in pins]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    for pin in pins:
        body = re.sub(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(pin) + r"\s*;\n", "", body, flags=re.M)
    replaced = text[:header.start()] + f"module {module}(" + ", ".join(kept) + ");" + body + text[end:]
    return replaced, len(ports) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("--expect", type=int, help="connections that must be dropped")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    text, declared = drop_declarations(text, args.module, args.pin)
    text, connected = drop_connections(text, args.module, args.pin)
    if args.expect is not None and connected != args.expect:
        sys.exit(f"{args.source}: dropped {connected} connections of {args.module}, expected {args.expect}")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.output}: {declared} declarations and {connected} connections dropped")


if __name__ == "__main__":
    main()
