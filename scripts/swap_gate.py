#!/usr/bin/env python3
# Gate swap in a flat netlist

import argparse
import re
import sys


def swap(text, net, cell):
    # Find the one instance whose output pin drives the net
    pattern = re.compile(r"^(\s*)(\w+)(\s+\S+\s*\((?:(?!;).)*?\.Y\(" + re.escape(net) + r"\)(?:(?!;).)*?\);)", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"swap_gate: {len(found)} cells drive {net}, not one")
    match = found[0]
    old = match.group(2)
    return text[: match.start(2)] + cell + text[match.end(2) :], old


def main():
    parser = argparse.ArgumentParser(description="Swap the cell that drives a net for another of the same pins.")
    parser.add_argument("netlist")
    parser.add_argument("--net", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    result, old = swap(text, args.net, args.cell)
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"swap_gate: the {old} that drives {args.net} is now a {args.cell}")


if __name__ == "__main__":
    main()
