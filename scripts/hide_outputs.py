#!/usr/bin/env python3
# Netlist outputs to inner wires

import argparse
import re
import sys


def hide(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"hide_outputs: no module {top}")
    body_end = text.find("endmodule", header.end())
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"hide_outputs: {top} has no port {', '.join(missing)}")

    # Take the names off the port list
    kept = ",\n    ".join(port for port in ports if port not in names)
    head = text[: header.start(1)] + "\n    " + kept
    body = text[header.end(1) : body_end]

    # Declare each one as a wire of the same width
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"hide_outputs: {name} is not declared as an output of {top}")
    return head + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Turn outputs of a flat netlist into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    result = hide(text, args.top, args.port)
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"hide_outputs: {', '.join(args.port)} of {args.top} made inner wires in {args.output}")


if __name__ == "__main__":
    main()
