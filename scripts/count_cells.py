#!/usr/bin/env python3
# Cell counts by unit

import argparse
import collections
import gzip
import json
import re
import sys


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_instances(path):
    opener = gzip.open if path.endswith(".gz") else open
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with opener(path, "rt") as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in skip:
                yield found.group(1), found.group(2).lstrip("\\")


def unit_of(name, depth):
    parts = re.split(r"[./]", re.sub(r"\[[^\]]*\]", "", name))
    if len(parts) <= 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def vt_of(cell):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[found.group(1)] if found else None


def main():
    parser = argparse.ArgumentParser(description="Count cells of a flat netlist by instance path")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--macro", action="append", default=[], help="master name counted as a macro")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance path to group by")
    parser.add_argument("--json", help="write the totals here")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    print(f"count_cells: reading {args.netlist}", file=sys.stderr)

    by_unit = collections.Counter()
    area_by_unit = collections.Counter()
    by_vt = collections.Counter()
    macros = collections.Counter()
    std_area = 0.0
    macro_area = 0.0
    missing = set()
    physical = collections.Counter()
    for cell, name in read_instances(args.netlist):
        area = areas.get(cell)
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            physical[cell] += 1
            continue
        if cell in args.macro:
            macros[cell] += 1
            macro_area += area or 0.0
            continue
        if area is None:
            missing.add(cell)
            area = 0.0
        unit = unit_of(name, args.depth)
        by_unit[unit] += 1
        area_by_unit[unit] += area
        std_area += area
        vt = vt_of(cell)
        if vt:
            by_vt[vt] += 1

    total = sum(by_unit.values())
    print(f"{'unit':40s} {'cells':>8s} {'area um2':>10s}")
    for unit in sorted(by_unit):
        print(f"{unit:40s} {by_unit[unit]:8d} {area_by_unit[unit]:10.1f}")
    print(f"{'standard cells':40s} {total:8d} {std_area:10.1f}")
    for cell in sorted(macros):
        print(f"{'macro ' + cell:40s} {macros[cell]:8d}")
    for cell in sorted(physical):
        print(f"{'physical ' + cell:40s} {physical[cell]:8d}")
    print()
    print(f"{'threshold':10s} {'cells':>8s} {'share':>7s}")
    for vt in ("RVT", "LVT", "SLVT"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        print(f"{vt:10s} {by_vt[vt]:8d} {share:6.1f}%")
    if missing:
        print(f"count_cells: no area for {' '.join(sorted(missing))}", file=sys.stderr)

    if args.json:
        summary = {
            "cells": total,
            "std_area_um2": round(std_area, 3),
            "macro_area_um2": round(macro_area, 3),
            "macros": dict(macros),
            "units": dict(by_unit),
            "vt": dict(by_vt),
        }
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=2)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
