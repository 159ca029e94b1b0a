#!/usr/bin/env python3
# Worst paths with their logic depth

import re
import sys

OUTPUT_PIN = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){2,4}[v^]\s+(\S+)/(Y|QN|Q|CON|SN|GCLK)\s+\((\S+)\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_depth.py REPORT")
    text = open(sys.argv[1]).read()
    print(f"{'slack ps':>9s} {'depth':>5s}  startpoint -> endpoint")
    for block in re.split(r"\n(?=Startpoint:)", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not (start and end and slack):
            continue
        cells = [m.group(3) for m in map(OUTPUT_PIN.match, block.splitlines()) if m]
        logic = [c for c in cells if not re.match(r"(SDF|DFF|ICG|fakeram|eis_lane)", c)]
        print(f"{float(slack.group(1)):9.1f} {len(logic):5d}  {start.group(1)} -> {end.group(1)}")


if __name__ == "__main__":
    main()
