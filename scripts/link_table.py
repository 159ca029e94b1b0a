#!/usr/bin/env python3
# Link table of the top

import argparse
import csv
import re
import sys
from collections import defaultdict

GROUPS = [
    "fill",
    "coordinates",
    "hints",
    "tile requests",
    "configuration",
    "reset",
    "status",
    "samples",
    "vertex reads",
    "band state",
    "inside a walker",
    "inside a shared unit",
    "other",
]

REGISTER_PINS = {"D", "Q", "QN", "SI", "SE", "CLK", "ENA", "RESETN", "SETN"}
LANE = re.compile(r"^u_lane\d+$")
WALKER = re.compile(r"^(u_datapath\.g_lane\[\d+\]\.(?:u_walker|u_prefetcher|u_link))(\.|$)")
SHARED_UNIT = re.compile(r"^(u_datapath\.u_fill_engine|u_datapath\.u_vertex_arbiter|u_control\.u_\w+)(\.|$)")
CAPTURE = re.compile(r"^(band_done|band_done_slot|lane_busy)$")
RESET = re.compile(r"(^|\.)(u_reset_sync|u_top_reset_pipeline|g_lane_reset\[\d+\]\.u_lane_reset_pipeline|u_main_reset_sync)(\.|$)")
FILL_ENGINE = "u_datapath.u_fill_engine"
FILL_RELAY = "u_fill_relay"
FETCH_QUEUE = re.compile(r"^u_datapath\.g_lane\[\d+\]\.u_fetch_queue(\.|$)")
SAMPLE_PORT = re.compile(r"^u_datapath\.g_lane\[\d+\]\.u_sample_port(\.|$)")
REGISTER_FILE = "u_control.u_register_file"
LANE_CONFIG = re.compile(r"^lane_cfg_\w+$")
ROW_TRACKER = "u_control.u_row_tracker"
MESH_EVALUATOR = "u_control.u_mesh_evaluator"
VERTEX = re.compile(r"^(u_control\.u_vertex_store|u_datapath\.u_vertex_arbiter)(\.|$)")


class End:
    """One end of a link: a register, a memory pin or a lane pin."""

    def __init__(self, pin):
        self.pin = pin
        instance, _, self.port = pin.rpartition("/")
        self.port = re.sub(r"\[\d+\]$", "", self.port)
        self.lane = bool(LANE.match(instance))
        self.module, _, register = instance.rpartition(".")
        self.register = re.sub(r"(\[\d+\])*(\$.*)?$", "", register)
        if self.lane:
            self.module = instance
            self.register = ""
        register_pin = self.port in REGISTER_PINS
        self.bus = f"{self.module}.{self.register}" if register_pin else f"{instance}/{self.port}"

    def within(self, prefix):
        return self.module == prefix or self.module.startswith(prefix + ".")

    def lane_port(self, *prefixes):
        return self.lane and self.port.startswith(prefixes)


def walker_of(end):
    match = WALKER.match(end.module + ".")
    return match.group(1) if match else None


def lane_of(end):
    return re.match(r"u_datapath\.g_lane\[(\d+)\]", end.module).group(1)


def is_walker(end):
    return walker_of(end) is not None


def classify(start, end):
    # Check the local groups first
    if walker_of(start) and walker_of(end) and lane_of(start) == lane_of(end):
        return "inside a walker"
    if RESET.search(start.module) or RESET.search(end.module) or end.lane_port("rst_n"):
        return "reset"

    # Check the lane links
    if (start.within(FILL_ENGINE) and (end.lane_port("fill_") or end.within(FILL_RELAY))) \
            or (start.within(FILL_RELAY) and end.lane_port("fill_")):
        return "fill"
    if (is_walker(start) and end.lane_port("coord_")) or (start.lane_port("coord_") and is_walker(end)):
        return "coordinates"
    if (is_walker(start) and end.lane_port("hint_")) or (start.lane_port("hint_") and is_walker(end)):
        return "hints"
    if (start.lane_port("fetch_") and FETCH_QUEUE.match(end.module)) \
            or (FETCH_QUEUE.match(start.module) and end.lane_port("fetch_")) \
            or (FETCH_QUEUE.match(start.module) and end.within(FILL_ENGINE)) \
            or (start.within(FILL_ENGINE) and FETCH_QUEUE.match(end.module)):
        return "tile requests"
    lane_config = start.module == "u_datapath" and LANE_CONFIG.match(start.register)
    if (start.within(REGISTER_FILE) and (end.within("u_datapath") or end.lane_port("cfg_"))) \
            or (lane_config and end.lane_port("cfg_")):
        return "configuration"
    capture = end.module == "u_datapath" and CAPTURE.match(end.register)
    if capture and end.register == "lane_busy":
        return "status"
    if end.within(REGISTER_FILE) and (start.within("u_datapath") or start.within(MESH_EVALUATOR)):
        return "status"
    if (start.lane_port("sample_") and SAMPLE_PORT.match(end.module)) \
            or (SAMPLE_PORT.match(start.module) and end.lane_port("sample_")):
        return "samples"

    # Check the links among the control's stores and the walkers
    # Walkers of different lanes meet only in the read arbiter, and the mesh evaluator's vertex writes
    # hold off its grant, so both count with the reads.
    if is_walker(start) and is_walker(end) and lane_of(start) != lane_of(end):
        return "vertex reads"
    vertex_side = [bool(VERTEX.match(side.module)) for side in (start, end)]
    reader_side = [bool(VERTEX.match(side.module)) or is_walker(side) for side in (start, end)]
    if (vertex_side[0] and reader_side[1]) or (vertex_side[1] and reader_side[0]) \
            or (start.within(MESH_EVALUATOR) and reader_side[1]):
        return "vertex reads"
    if (start.within(ROW_TRACKER) and is_walker(end)) or (is_walker(start) and end.within(ROW_TRACKER)) \
            or capture or (start.module == "u_datapath" and CAPTURE.match(start.register) and end.within(ROW_TRACKER)):
        return "band state"
    shared = [SHARED_UNIT.match(side.module) for side in (start, end)]
    if shared[0] and shared[1] and shared[0].group(1) == shared[1].group(1):
        return "inside a shared unit"
    return "other"


def read_links(path):
    links = []
    header = {}
    closed = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"link_table: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
        elif fields[0] == "link" and len(fields) == 10:
            try:
                distance, slack = float(fields[7]), float(fields[8])
            except ValueError:
                sys.exit(f"link_table: {path}:{number}: unparsed line: {line}")
            links.append({"start": fields[1], "end": fields[2], "distance": distance, "slack": slack,
                          "clock": fields[9]})
        elif re.fullmatch(r"end \d+", line) and closed is None:
            closed = int(line.split()[1])
        else:
            sys.exit(f"link_table: {path}:{number}: unparsed line: {line}")
    if closed is None:
        sys.exit(f"link_table: {path} has no closing line, so the search stopped early")
    if closed != len(links):
        sys.exit(f"link_table: {path} closes on {closed} links but holds {len(links)}")
    for key in ("stage", "parasitics", "distance", "starts"):
        if key not in header:
            sys.exit(f"link_table: {path} lacks its '# {key}' line")
    counts = ("starts " + header["starts"]).split()
    stats = dict(zip(counts[::2], counts[1::2]))
    if not stats.get("one_cycle", "0").isdigit() or int(stats["one_cycle"]) == 0:
        sys.exit(f"link_table: {path} found no one-cycle path at all")
    return header, stats, links


def simple_table(titles, rows):
    widths = [max([len(title)] + [len(row[column]) for row in rows]) for column, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_csv(path, links):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["group", "start", "end", "distance_um", "slack_ps"])
        for link in links:
            writer.writerow([link["group"], link["start"], link["end"], f"{link['distance']:.3f}", f"{link['slack']:.1f}"])


def write_rst(path, header, stats, links, groups, design, run=None):
    title = f"Long links of {design}"
    lines = [title, "=" * len(title), ""]
    if run:
        lines = [f".. Written by scripts/link_table.py from the links of run {run}", ""] + lines
    lines.append(f"The table lists every one-cycle register-to-register path of {design} whose ends lie more than "
                 f"{header['distance'].split()[1]} um apart, measured as the Manhattan distance between the "
                 f"start's data output pin and the endpoint's data pin. It was read from {header['stage']} with "
                 f"{header['parasitics']}, in func mode at the slow corner. Each path is the worst one from its start "
                 f"pin to its endpoint. Paths from or to ports, path delays across the clock domains and scan "
                 f"shift hops are left out.")
    lines.append("")
    lines.append(f"The search took {stats.get('starts', '?')} start pins to {stats.get('path_ends', '?')} path "
                 f"ends in {stats.get('seconds', '?')} s, and found {len(links)} links. The CSV beside this file "
                 f"holds every path. Here the paths are joined by their start and end registers (or lane and "
                 f"memory pins), with the bits of a bus counted together.")
    lines.append("")

    lines += ["Summary", "-------", ""]
    rows = []
    for group in GROUPS:
        members = groups.get(group, [])
        if not members:
            rows.append([group, "0", "", "", "", ""])
            continue
        longest = max(members, key=lambda link: link["distance"])
        worst = min(link["slack"] for link in members)
        rows.append([group, str(len(members)), f"{longest['distance']:.1f}", f"{longest['slack']:.1f}",
                     f"{worst:.1f}", f"{longest['start']} to {longest['end']}"])
    lines += simple_table(["Group", "Paths", "Longest (um)", "Its slack (ps)", "Worst slack (ps)", "Longest path"],
                          rows)
    lines.append("")

    for group in GROUPS:
        members = groups.get(group, [])
        if not members:
            continue
        lines += [group.capitalize(), "-" * len(group), ""]
        buses = defaultdict(list)
        for link in members:
            buses[(link["start_bus"], link["end_bus"])].append(link)
        rows = []
        for (start, end), paths in sorted(buses.items(), key=lambda item: -max(p["distance"] for p in item[1])):
            rows.append([start, end, str(len(paths)), f"{max(p['distance'] for p in paths):.1f}",
                         f"{min(p['slack'] for p in paths):.1f}"])
        lines += simple_table(["Start", "End", "Paths", "Longest (um)", "Worst slack (ps)"], rows)
        lines.append("")
    with open(path, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Group the long links of a level and write them as a table.")
    parser.add_argument("links", help="links found by the timing script")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--design", default="grassquit_eis")
    parser.add_argument("--run", help="run named in a note at the top of the table")
    arguments = parser.parse_args()

    header, stats, links = read_links(arguments.links)

    # Classify each path
    groups = defaultdict(list)
    for link in links:
        start, end = End(link["start"]), End(link["end"])
        link["group"] = classify(start, end)
        link["start_bus"], link["end_bus"] = start.bus, end.bus
        groups[link["group"]].append(link)
    links.sort(key=lambda link: (GROUPS.index(link["group"]), -link["distance"], link["start"], link["end"]))

    write_csv(arguments.csv, links)
    write_rst(arguments.rst, header, stats, links, groups, arguments.design, arguments.run)

    # Print the summary
    print(f"link-table: {len(links)} paths over {header['distance'].split()[1]} um in {header['stage']}, "
          f"{header['parasitics']}")
    print(f"{'group':<16s} {'paths':>7s} {'longest um':>10s} {'slack ps':>9s}  longest path")
    for group in GROUPS:
        members = groups.get(group, [])
        if not members:
            print(f"{group:<16s} {0:7d}")
            continue
        longest = max(members, key=lambda link: link["distance"])
        print(f"{group:<16s} {len(members):7d} {longest['distance']:10.1f} {longest['slack']:9.1f}  "
              f"{longest['start']} -> {longest['end']}")
    print(f"link-table: wrote {arguments.rst} and {arguments.csv}")


if __name__ == "__main__":
    main()
