#!/usr/bin/env python3
# Move cells in a DEF

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: move_cells.py DEF PATTERN X_UM OUT", file=sys.stderr)
        return 2
    source, pattern, x, target = sys.argv[1], re.compile(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Shift every matching component to the given x, keeping its row
    moved = 0

    def shift(found):
        nonlocal moved
        if not pattern.match(found.group(1).replace("\\", "")):
            return found.group(0)
        moved += 1
        return f"{found.group(1)} {found.group(2)} + {found.group(3)} ( {round(x * units)} {found.group(4)} )"

    text = re.sub(r"(?m)(?<=^    - )(\S+) (\S+) \+ (PLACED|FIXED) \( -?\d+ (-?\d+) \)", shift, text)
    if not moved:
        print(f"move_cells: nothing matches {sys.argv[2]}", file=sys.stderr)
        return 1
    open(target, "w").write(text)
    print(f"move_cells: moved {moved} cells to x {x} um into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
