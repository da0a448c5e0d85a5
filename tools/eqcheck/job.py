#!/usr/bin/env python3
"""Write the eqcheck job file of one level."""

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--resets", nargs="*", default=[], help="NAME=LEVEL")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--ignored-cells", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    constants = ", ".join(item.replace("=", ": ", 1) for item in args.constants)
    resets = ", ".join(item.replace("=", ": ", 1) for item in args.resets)
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.boxes])}",
        f"  - {quoted([args.netlist, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
    ]

    # The guard against pulses and crossings assumes one clock
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if resets:
        lines.append(f"reset: {{{resets}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.ignored_cells:
        lines.append(f"ignored_cells: {quoted(args.ignored_cells)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
