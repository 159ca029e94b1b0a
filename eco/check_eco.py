#!/usr/bin/env python3
# ECO layout check

import argparse
import fnmatch
import re
import sys

PHYSICAL = ("FILLER*", "DECAP*", "TAPCELL*")


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise SystemExit(f"check_eco: no {name} section")
    return found.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise SystemExit(f"check_eco: no DIEAREA in {path}")
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found.group(3))
        components[found.group(1)] = (found.group(2), place.groups() if place else None)
    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            pins[found.group(1)] = " ".join(found.group(2).split())
    return " ".join(die.group(1).split()), components, pins


def main():
    parser = argparse.ArgumentParser(description="Check an ECO layout against its frozen start.")
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--dont-use", required=True, help="list of banned cells, one a line")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro or hardened block")
    parser.add_argument("--limit", type=float, default=5.0, help="largest share of standard cells that may move, in percent")
    args = parser.parse_args()

    # Read the bans and both layouts
    with open(args.dont_use) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not banned:
        raise SystemExit("check_eco: the ban list is empty")
    print(f"check_eco: reading {args.frozen} and {args.eco}", flush=True)
    was_die, was, was_pins = read_def(args.frozen)
    now_die, now, now_pins = read_def(args.eco)
    failures = []

    # Banned instances
    found = sorted(name for name, (master, _) in now.items() if master in banned)
    print(f"Banned instances: {len(found)}")
    if found:
        failures.append(f"{len(found)} banned instances, such as {found[0]} ({now[found[0]][0]})")

    # Outline and macros
    if was_die != now_die:
        failures.append(f"die area changed from {was_die} to {now_die}")
    macros = [name for name, (master, _) in was.items() if master in args.macro]
    for name in macros:
        if name not in now or now[name] != was[name]:
            failures.append(f"macro {name} moved or changed: was {was[name]}, is {now.get(name)}")
    print(f"Macros: {len(macros)} compared")

    # Pins
    for name in sorted(was_pins.keys() | now_pins.keys()):
        if was_pins.get(name) != now_pins.get(name):
            failures.append(f"pin {name} changed")
    print(f"Pins: {len(was_pins)} compared")

    # Standard cells kept, replaced, added, resized and moved
    def standard(master):
        return master not in args.macro and not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL)

    cells = [name for name, (master, _) in was.items() if standard(master)]
    replaced = [name for name in cells if was[name][0] in banned]
    kept = [name for name in cells if name in now and was[name][0] not in banned]
    removed = [name for name in cells if name not in now]
    added = [name for name, (master, _) in now.items() if standard(master) and name not in was]
    resized = [name for name in kept if now[name][0] != was[name][0]]
    moved = [name for name in kept if now[name][1] != was[name][1]]
    share = 100.0 * len(moved) / max(len(cells), 1)
    print(f"Cells: {len(cells)} standard cells, {len(replaced)} replaced, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved ({share:.2f}%, limit {args.limit:g}%)")
    if share > args.limit:
        failures.append(f"{len(moved)} moved cells, {share:.2f}% of {len(cells)}, over the {args.limit:g}% limit")
    unreplaced = [name for name in removed if name not in replaced]
    if unreplaced:
        failures.append(f"{len(unreplaced)} cells removed that were not banned, such as {unreplaced[0]}")

    for failure in failures:
        print(f"Failed: {failure}")
    print(f"ECO layout check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
