#!/usr/bin/env python3
# Die outline from the synthesized area

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
UTILIZATION = 0.52
TAP_SHARE = 0.01
MARGIN = 0.54

# Lane core width of the frozen outline (commit 3541e22)
# Later RTL may only fill that outline: the die-area goal of each level is its frozen outline.
FROZEN_LANE_CORE_WIDTH = 133.488


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"outline: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def lane(args, cells):
    bank_width, bank_height = lef_size(args.lef, "fakeram_256x64")

    # Two banks a column over the filter strip along the south edge
    strip = 12.0
    core_height = snap(2 * bank_height + strip, ROW_HEIGHT)

    # Four columns, two shared pin channels, and the middle for the rest
    channel = 10.0
    cell_area = cells["std_area_um2"] * (1 + TAP_SHARE)
    needed = cell_area / UTILIZATION + 8 * bank_width * bank_height
    core_width = max(needed / core_height, 4 * bank_width + 2 * channel + 20.0)
    core_width = snap(core_width, SITE_WIDTH)
    if core_width > FROZEN_LANE_CORE_WIDTH + 1e-6:
        print(f"outline: lane core {core_width:.3f} um wide by area, held at the frozen {FROZEN_LANE_CORE_WIDTH:.3f} um")
        core_width = FROZEN_LANE_CORE_WIDTH
    return core_width, core_height


def top(args, cells):
    lane_width, lane_height = lef_size(args.lef, "eis_lane")
    store_width, store_height = lef_size(args.store_lef, "fakeram_256x64")
    staging_width, staging_height = lef_size(args.staging_lef, "fakeram7_256x256")

    # Lanes over the south corridor
    corridor = 30.0
    channel = 8.0
    core_height = snap(max(lane_height + corridor, staging_height, 2 * store_height) + 2.0, ROW_HEIGHT)
    lanes_width = 4 * lane_width + 4 * channel

    # West region wide enough for its macros and the rest of the top's cells
    # The channels and gaps are those of the macro placement script.
    axi_channel = 12.0
    store_channel = 8.0
    gap = 4.0
    macros_width = axi_channel + staging_width + 3 * store_width + store_channel + 2 * gap
    free_needed = cells["std_area_um2"] * (1 + TAP_SHARE) / 0.5
    corridor_area = corridor * lanes_width
    west_width = max(macros_width + 15.0, macros_width + (free_needed - corridor_area) / core_height)
    core_width = snap(west_width + lanes_width, SITE_WIDTH)
    return core_width, core_height


def main():
    parser = argparse.ArgumentParser(description="Write the die and core area for the flow")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("cells", help="totals from count_cells.py")
    parser.add_argument("--lef", required=True, help="LEF of the lane's banks, or of the lane at the top")
    parser.add_argument("--store-lef", help="LEF of the 256x64 stores")
    parser.add_argument("--staging-lef", help="LEF of the staging buffer")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = json.load(open(args.cells))
    width, height = lane(args, cells) if args.level == "lane" else top(args, cells)
    die_width = snap(width + 2 * MARGIN, SITE_WIDTH)
    die_height = snap(height + 2 * MARGIN, ROW_HEIGHT)
    core = f"{MARGIN:.3f} {MARGIN:.3f} {die_width - MARGIN:.3f} {die_height - MARGIN:.3f}"
    print(f"outline: {args.level} die {die_width:.3f} x {die_height:.3f} um")
    with open(args.output, "w") as handle:
        handle.write("# Written by scripts/outline.py from the synthesized netlist\n")
        handle.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA = {core}\n")


if __name__ == "__main__":
    main()
