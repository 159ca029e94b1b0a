#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import glob
import json
import os
import re
import sys

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX = 0.70
HALO = 1.0
MAX_CHAIN = 1000
LANE_CHANNEL_MAX = 10.0
BANK_CHANNEL_MAX = 6.0
RELAY_OFFSET_MAX = 40.0
WALKER_SPAN_MAX = 140.0
SHARED_UNITS = ("u_datapath.u_fill_engine", "u_control.u_register_file", "u_control.u_row_tracker")
DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Failures:
    def __init__(self):
        self.count = 0
        self.checks = 0

    def check(self, ok, text):
        self.checks += 1
        print(f"{'pass' if ok else 'FAIL'}: {text}")
        if not ok:
            self.count += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        width = int(count_x) * int(step_x) / units
        rows.append((int(x) / units, int(y) / units, width))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        if name and layer and place and not special:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def macro_bounds(layout, sizes, master):
    bounds = []
    for name, (cell, x, y, orient) in layout["components"].items():
        if cell == master:
            width, height = sizes[cell]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            bounds.append((name, x, y, x + width, y + height, orient))
    return bounds


def facing(orient):
    # Pins sit on the west edge of the unrotated macro
    return "west" if orient in ("N", "FS") else "east"


def check_utilization(fail, layout, sizes, macros, cells_json):
    # Take the core as the rows' extent, since rows are cut around macros
    rows = layout["rows"]
    core_lx = min(x for x, _, _ in rows)
    core_ux = max(x + width for x, _, width in rows)
    core_ly = min(y for _, y, _ in rows)
    core_uy = max(y for _, y, _ in rows) + 0.270
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    macro_area = sum((b[3] - b[1]) * (b[4] - b[2]) for b in macros)
    free = core_area - macro_area
    std_area = 0.0
    tap_area = 0.0
    for master, *_ in layout["components"].values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")) and (master, True) and master not in MACRO_MASTERS:
            area = sizes[master][0] * sizes[master][1]
            std_area += area
            if master.startswith("TAPCELL"):
                tap_area += area
    placed = std_area / free
    fail.check(placed <= PLACED_UTILIZATION_MAX,
               f"placed utilization {100 * placed:.1f}% (cells and taps over the core less macros), at most {100 * PLACED_UTILIZATION_MAX:.0f}%")
    if cells_json:
        synthesized = json.load(open(cells_json))["std_area_um2"]
        starting = (synthesized + tap_area) / free
        fail.check(abs(starting - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"starting utilization {100 * starting:.1f}% from the synthesized cells and taps, target {100 * TARGET_UTILIZATION:.0f}%")
    fail.check(free > 0, f"core of {core_area:.0f} um2, {free:.0f} um2 beside the macros")


def check_halos(fail, layout, macros):
    crossing = []
    for row_x, row_y, width in layout["rows"]:
        for name, mlx, mly, mux, muy, _ in macros:
            if row_x < mux + HALO - 1e-3 and row_x + width > mlx - HALO + 1e-3 and \
                    row_y < muy + HALO - 1e-3 and row_y + 0.270 > mly - HALO + 1e-3:
                crossing.append(name)
    fail.check(not crossing, f"rows keep {HALO} um off every macro" + (f"; crossed at {sorted(set(crossing))[:4]}" if crossing else ""))


def check_pins(fail, layout, level, lanes):
    lx, ly, ux, uy = layout["die"]
    sides = {}
    for name, (_, x, y) in layout["pins"].items():
        if abs(y - ly) < 0.5:
            sides[name] = "south"
        elif abs(y - uy) < 0.5:
            sides[name] = "north"
        elif abs(x - lx) < 0.5:
            sides[name] = "west"
        elif abs(x - ux) < 0.5:
            sides[name] = "east"
        else:
            sides[name] = "inside"
    if level == "lane":
        wanted = [(r".*", "south")]
    else:
        wanted = [(r"axi_", "west"), (r"sample_", "east"), (r"(ring_|scan_)", "north"), (r"(clk|rst_n)$", "south")]
    for pattern, side in wanted:
        names = [n for n in sides if re.match(pattern, n)]
        wrong = [n for n in names if sides[n] != side]
        fail.check(names and not wrong, f"{len(names)} pins matching {pattern} on the {side} edge" +
                   (f"; not so: {wrong[:4]}" if wrong else ""))
    if level == "top" and lanes:
        corridor_top = min(b[2] for b in lanes)
        west_end = min(b[1] for b in lanes)
        blocked = [n for n in sides if n.startswith("sample_") and layout["pins"][n][2] >= corridor_top]
        fail.check(not blocked, "sample pins beside the corridor, below the lanes" + (f"; not so: {blocked[:4]}" if blocked else ""))
        blocked = [n for n in sides if re.match(r"(ring_|scan_)", n) and layout["pins"][n][1] >= west_end]
        fail.check(not blocked, "ring and scan pins over the west region" + (f"; not so: {blocked[:4]}" if blocked else ""))
    if level == "top":
        middle = (lx + ux) / 2
        far = [n for n in ("clk", "rst_n") if n in layout["pins"] and abs(layout["pins"][n][1] - middle) > 0.05 * (ux - lx)]
        fail.check(not far, "clk and rst_n at the middle of the south edge")


def check_lane_macros(fail, banks):
    fail.check(len(banks) == 8, f"{len(banks)} banks, expected 8")
    if not banks:
        return
    middle = (min(b[1] for b in banks) + max(b[3] for b in banks)) / 2
    away = [b[0] for b in banks if facing(b[5]) != ("east" if (b[1] + b[3]) / 2 < middle else "west")]
    fail.check(not away, "every bank's pins face the middle of the lane" + (f"; not so: {away[:4]}" if away else ""))
    wide = []
    for name, lx, ly, ux, uy, orient in banks:
        side = (lx + ux) / 2 < middle
        inner = [o for o in banks if o[0] != name and abs(o[2] - ly) < 0.01 and ((o[1] + o[3]) / 2 < middle) == side and
                 ((facing(orient) == "east" and o[1] > ux) or (facing(orient) == "west" and o[3] < lx))]
        gaps = [o[1] - ux if facing(orient) == "east" else lx - o[3] for o in inner]
        if gaps and min(gaps) > BANK_CHANNEL_MAX:
            wide.append(name)
    fail.check(not wide, f"channels between a side's bank columns at most {BANK_CHANNEL_MAX} um" +
               (f"; not so: {wide[:4]}" if wide else ""))


def check_top_macros(fail, lanes, staging, stores):
    fail.check(len(lanes) == 4 and len(staging) == 1 and len(stores) == 6,
               f"{len(lanes)} lanes, {len(staging)} staging buffer, {len(stores)} stores")
    ordered = sorted(lanes, key=lambda b: b[1])
    fail.check([b[0] for b in ordered] == sorted(b[0] for b in lanes), "lanes in order from west to east, lane 0 at the west")
    fail.check(len({round(b[2], 3) for b in lanes}) == 1, "lanes in one row")
    gaps = [ordered[i + 1][1] - ordered[i][3] for i in range(len(ordered) - 1)]
    fail.check(all(0 <= gap <= LANE_CHANNEL_MAX for gap in gaps), f"channels between lanes {[round(g, 2) for g in gaps]} um, at most {LANE_CHANNEL_MAX}")
    fail.check(all(b[5] == "N" for b in lanes), "lanes unrotated, pins toward the corridor")
    west_end = min(b[1] for b in lanes) if lanes else 0
    fail.check(all(b[3] <= west_end for b in staging + stores), "staging buffer and stores in the west region")
    fail.check(all(facing(b[5]) == "west" for b in staging), "staging buffer faces the AXI registers at the west edge")


def driver_map(layout):
    drivers = {}
    loads = {}
    for net, pins in layout["nets"].items():
        for comp, pin in pins:
            if comp == "PIN":
                if pin.startswith("scan_out"):
                    loads.setdefault(net, []).append((comp, pin))
                else:
                    drivers[net] = (comp, pin)
            elif pin in DRIVER_PINS:
                drivers[net] = (comp, pin)
            else:
                loads.setdefault(net, []).append((comp, pin))
    return drivers, loads


def check_chains(fail, layout, level):
    components = layout["components"]
    pin_net = {}
    for net, pins in layout["nets"].items():
        for comp, pin in pins:
            pin_net[(comp, pin)] = net
    drivers, loads = driver_map(layout)

    # Find the clock port behind a clock pin
    def clock_root(net):
        for _ in range(64):
            comp, pin = drivers.get(net, (None, None))
            if comp == "PIN":
                return pin
            if comp is None:
                return None
            master = components[comp][0]
            source = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((comp, source))
        return None

    # Find the scan inputs and outputs that a net reaches through buffers
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}

    def reached(net, port):
        found = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in loads.get(current, []):
                if comp == "PIN" and pin == f"scan_out[{port}]":
                    found.append("end")
                elif comp != "PIN" and pin == "SI" and comp in scan_flops:
                    found.append(comp)
                elif comp != "PIN" and components[comp][0].startswith(("BUF", "HB", "INV")) and pin == "A":
                    stack.append(pin_net.get((comp, "Y")))
        return found

    # Follow each chain from its scan input to its scan output
    ports = range(8) if level == "lane" else range(32, 48)
    seen = set()
    for port in ports:
        net = pin_net.get(("PIN", f"scan_in[{port}]"))
        chain = []
        complete = False
        while net is not None and len(chain) <= len(scan_flops):
            hops = reached(net, port)
            if hops == ["end"]:
                complete = True
                break
            if len(hops) != 1:
                break
            chain.append(hops[0])
            net = pin_net.get((hops[0], "QN"))
        roots = {clock_root(pin_net.get((flop, "CLK"))) for flop in chain}
        fail.check(complete and 0 < len(chain) <= MAX_CHAIN and len(roots) == 1 and None not in roots,
                   f"chain scan_in[{port}] to scan_out[{port}]: {len(chain)} flops on {sorted(map(str, roots))}" +
                   ("" if complete else ", not joined to its output"))
        if chain:
            fail.check(not re.search(r"stage1", chain[-1]), f"chain {port} does not end on a synchronizer's first stage")
        seen.update(chain)
    fail.check(len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops in chains")


def check_settings(fail, config, level):
    top_layer = {"lane": "M6", "top": "M7"}[level]
    fail.check(config.get("MAX_ROUTING_LAYER") == top_layer, f"routing stops at {config.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    chains = {"lane": ("8", "0"), "top": ("16", "32")}[level]
    fail.check((config.get("SCAN_CHAINS"), config.get("SCAN_CHAIN_FIRST")) == chains,
               f"scan chains {config.get('SCAN_CHAINS')} from scan_in[{config.get('SCAN_CHAIN_FIRST')}]")
    fail.check(bool(config.get("MACRO_ROWS_HALO_X")) and bool(config.get("MACRO_ROWS_HALO_Y")), "macro row halos set")


def check_pin_layers(fail, layout, level):
    limit = {"lane": 6, "top": 7}[level]
    high = [n for n, (layer, _, _) in layout["pins"].items() if int(layer.lstrip("M") or 0) > limit]
    fail.check(not high, f"pins on M{limit} or below" + (f"; not so: {high[:4]}" if high else ""))


MACRO_MASTERS = {"fakeram_256x64", "fakeram7_256x256", "eis_lane"}


def unit_cells(layout, sizes, prefix):
    cells = []
    for name, (master, x, y, _) in layout["components"].items():
        if master not in sizes or master == "eis_lane" or master.startswith("fakeram"):
            continue
        plain = name.replace("\\", "")
        if plain.startswith(prefix + "."):
            cells.append((plain, x + sizes[master][0] / 2))
    return cells


def check_top_placement(fail, layout, sizes, lanes):
    if len(lanes) != 4:
        fail.check(False, "four lanes to place the top's units against")
        return
    lanes = sorted(lanes, key=lambda b: b[1])
    lx, _, ux, _ = layout["die"]
    middle = (lx + ux) / 2

    # Fill relay at mid-strip
    relay = unit_cells(layout, sizes, "u_fill_relay")
    registers = [x for name, x in relay if re.search(r"\$_S?DFF", name)]
    if not registers:
        fail.check(False, "fill relay registers found")
    else:
        centre = sum(registers) / len(registers)
        fail.check(abs(centre - middle) <= RELAY_OFFSET_MAX,
                   f"fill relay's {len(registers)} registers centred at x {centre:.1f}, within {RELAY_OFFSET_MAX:.0f} um of mid-strip ({middle:.1f})")

    # Each lane's walker, prefetcher and link together under the lane
    for lane, (name, west, _, east, _, _) in enumerate(lanes):
        # The link's input logic lies along the crossing, so only its registers count
        cells = []
        for unit in ("u_walker", "u_prefetcher"):
            cells += unit_cells(layout, sizes, f"u_datapath.g_lane[{lane}].{unit}")
        cells += [(n, x) for n, x in unit_cells(layout, sizes, f"u_datapath.g_lane[{lane}].u_link")
                  if re.search(r"\$_S?DFF", n)]
        if not cells:
            fail.check(False, f"walker of lane {lane} found")
            continue
        xs = sorted(x for _, x in cells)
        centre = sum(xs) / len(xs)
        fail.check(xs[-1] - xs[0] <= WALKER_SPAN_MAX and west <= centre <= east,
                   f"lane {lane}'s walker, prefetcher and link registers: {len(xs)} cells from x {xs[0]:.1f} to {xs[-1]:.1f}, "
                   f"at most {WALKER_SPAN_MAX:.0f} um, centred at {centre:.1f} under the lane ({west:.1f} to {east:.1f})")

    # Shared units in the own region
    for unit in SHARED_UNITS:
        cells = unit_cells(layout, sizes, unit)
        out = [name for name, x in cells if x > lanes[0][1]]
        fail.check(cells and not out, f"{unit}: {len(cells)} cells west of lane 0 (x {lanes[0][1]:.1f})" +
                   (f"; not so: {len(out)}, such as {out[:2]}" if out else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file")
    parser.add_argument("config", help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for sizes")
    parser.add_argument("--cells", help="synthesized totals from count_cells.py")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [os.path.join(platform, n) for n in ("fakeram_256x64.lef", "fakeram7_256x256.lef")] + args.lef
    print(f"check_floorplan: {args.level} from {args.def_file}")
    sizes = read_lef_sizes(lefs)
    layout = read_def(args.def_file)
    config = read_config(args.config)
    fail = Failures()

    banks = macro_bounds(layout, sizes, "fakeram_256x64")
    staging = macro_bounds(layout, sizes, "fakeram7_256x256")
    lanes = macro_bounds(layout, sizes, "eis_lane") if "eis_lane" in sizes else []
    macros = banks + staging + lanes

    check_settings(fail, config, args.level)
    check_utilization(fail, layout, sizes, macros, args.cells if args.level == "lane" else None)
    check_halos(fail, layout, macros)
    check_pins(fail, layout, args.level, lanes)
    check_pin_layers(fail, layout, args.level)
    if args.level == "lane":
        check_lane_macros(fail, banks)
    else:
        check_top_macros(fail, lanes, staging, banks)
        check_top_placement(fail, layout, sizes, lanes)
    check_chains(fail, layout, args.level)

    print(f"check_floorplan: {fail.checks - fail.count} passed, {fail.count} failed")
    return 1 if fail.count else 0


if __name__ == "__main__":
    sys.exit(main())
