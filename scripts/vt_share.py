#!/usr/bin/env python3
# Threshold share of a routed netlist

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count(path):
    cells = collections.Counter()
    others = collections.Counter()
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            master = found.group(1)
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if vt:
                cells[VT[vt.group(1)]] += 1
            else:
                others[master] += 1
    return cells, others


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold among the standard cells of a netlist")
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    # Count standard cells by threshold
    print(f"vt-share {args.level}: reading {args.netlist}")
    cells, others = count(args.netlist)
    total = sum(cells.values())
    if total == 0:
        sys.exit(f"vt-share {args.level}: no standard cells found")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"vt-share {args.level}: {vt:5s} {cells[vt]:7d} {100.0 * cells[vt] / total:5.1f}%")
    if others:
        print(f"vt-share {args.level}: not counted: " + ", ".join(f"{n} {m}" for m, n in sorted(others.items())))

    # Judge the SLVT share
    share = 100.0 * cells["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"vt-share {args.level}: {verdict}: SLVT {share:.1f}% of {total} cells, at most {args.max_slvt:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
