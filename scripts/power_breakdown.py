#!/usr/bin/env python3
# Power, cell and area breakdown by function

import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib

GROUPS = [
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gates", "clock gates"),
    ("clock_pins", "register clock pins"),
    ("registers", "registers"),
    ("logic", "combinational logic"),
    ("repair_buffers", "repair buffers"),
    ("hold_cells", "hold delay cells"),
    ("corridor", "corridor repeaters"),
    ("sram_liberty", "SRAMs, Liberty part"),
    ("sram_fixed", "SRAMs, fixed part"),
    ("blocks", "lane partitions"),
    ("physical", "fillers, decaps and taps"),
]
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|max|input|output|hold|load_slew)")
TREE_NAMES = re.compile(r"^(clkbuf|clkload|clock)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = re.compile(r"^\s*(foreach |set name |if \{\[info exists |\}$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def leaf(name):
    return name.rsplit(".", 1)[-1]


def unescape(name):
    return name.replace("\\", "")


# Masters by function
def kind_of(master):
    base = VT.sub("", master)
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "flop"
    if base.startswith("HB"):
        return "hold"
    if base.startswith(("BUF", "INV", "CKINV")):
        return "repeater"
    if not VT.search(master):
        return "macro"
    return "logic"


# Read the cell sizes and pin directions of every LEF
def read_lefs(lef_dir):
    sizes, directions = {}, {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise Failure(f"no LEF in {lef_dir}")
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes.setdefault(macro, float(words[1]) * float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions.setdefault(macro, {}).setdefault(pin, words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


# Read components, port directions and net connections of a DEF
def read_def(path):
    design = None
    components, ports, nets = {}, {}, {}
    section = None
    net = None
    port = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words and port:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                if net is None:
                    continue
                head = re.split(r"\s[+;]", " " + line, maxsplit=1)
                for inst, pin in CONNECTION.findall(head[0]):
                    nets[net].append((unescape(inst), pin))
                if len(head) > 1:
                    net = None
    if design is None or not components or not nets:
        raise Failure(f"{path}: no DESIGN, COMPONENTS or NETS section")
    return design, components, ports, nets


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:120]!r}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            found = ACTIVITY.match(line)
            if found:
                activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
            elif not ACTIVITY_LOOP.match(line):
                raise Failure(f"{path}:{number}: unparsed line {line[:120]!r}")
    return activity


# Energy per clk edge of each SRAM master, from its Liberty model
def read_clock_energy(paths):
    energy = {}
    for path in paths:
        cell = None
        in_clock = False
        values = []
        with open(need(path)) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, in_clock, values = found.group(1), False, []
                elif re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    in_clock = re.match(r"\s*pin\s*\(\s*\"?clk\"?\s*\)", line) is not None
                elif in_clock and "values" in line and len(values) < 2:
                    values.append(float(re.search(r"\"\s*([-\d.eE+]+)", line).group(1)))
                    if len(values) == 2:
                        energy[cell] = sum(values) / 2
    return energy


# Input ports of a partition that reach a clock pin through buffers, inverters and gates
def clock_ports(components, ports, nets, directions):
    sinks_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            sinks_of[net].append((inst, pin))
    outputs = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and directions.get(components[inst], {}).get(pin) == "OUTPUT":
                outputs[inst] = net
    found = []
    for port, direction in ports.items():
        if direction != "INPUT":
            continue
        stack = [net for net, connections in nets.items() if ("PIN", port) in connections][:1]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in sinks_of[net]:
                if inst == "PIN" or directions.get(components[inst], {}).get(pin) != "INPUT":
                    continue
                kind = kind_of(components[inst])
                if pin in ("CLK", "clk") and kind in ("flop", "gate", "macro"):
                    found.append(port)
                    stack = []
                    break
                if kind in ("repeater", "hold") and inst in outputs:
                    stack.append(outputs[inst])
    return sorted(set(found))


def parse_arguments():
    parser = argparse.ArgumentParser(description="Power, cell and area breakdown of one signed-off level")
    parser.add_argument("signoff", help="sign-off output folder of the level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock-pins", required=True, help="flop power with only the clock toggling")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--block", action="append", default=[], metavar="DEF,SIGNOFF",
                        help="layout and sign-off folder of a partition placed as a macro")
    parser.add_argument("--text")
    parser.add_argument("--json")
    parser.add_argument("--tolerance", type=float, default=0.001)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    signoff = arguments.signoff
    print(f"power_breakdown: reading {signoff}")
    report = json.load(open(need(os.path.join(signoff, "report.json"))))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{signoff}/report.json has no power_mw")
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    clock_pins = read_instances(arguments.clock_pins)
    with open(need(arguments.limits), "rb") as handle:
        fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    macro_libs = sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib")))
    clock_energy = read_clock_energy(macro_libs)
    sizes, directions = read_lefs(arguments.lef_dir)
    design, components, ports, nets = read_def(arguments.def_file)
    print(f"power_breakdown: {design}, {len(components)} components, {len(nets)} nets, "
          f"{len(instances)} instances with power")

    # Partitions placed as macros
    blocks = {}
    for entry in arguments.block:
        block_def, block_signoff = entry.split(",")
        name, block_components, block_ports, block_nets = read_def(block_def)
        block_report = json.load(open(need(os.path.join(block_signoff, "report.json"))))
        blocks[name] = {
            "power_mw": block_report["figures"]["power_mw"],
            "area_um2": block_report["figures"]["die_area_um2"],
            "directions": block_ports,
            "clock_ports": clock_ports(block_components, block_ports, block_nets, directions),
        }
        sizes[name] = block_report["figures"]["die_area_um2"]
        directions[name] = block_ports

    # Check both lists hold the same cells
    missing = [name for name in components if name not in instances]
    extra = [name for name in instances if name not in components]
    if missing or extra:
        raise Failure(f"{len(missing)} DEF components without power (such as {missing[:3]}), "
                      f"{len(extra)} powered instances not in the DEF (such as {extra[:3]})")
    for name, master in components.items():
        if instances[name][0] != master:
            raise Failure(f"{name} is {master} in the DEF but {instances[name][0]} in instances.tsv")
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
    kinds = {name: kind_of(master) for name, master in components.items()}
    for name, master in components.items():
        if kinds[name] == "macro" and master not in blocks and master not in fixed_mw:
            raise Failure(f"macro {name} ({master}) has no fixed power in {arguments.limits}")

    # Index pins by net and find each net's driver
    net_of = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                direction = ports.get(pin)
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = components.get(inst)
            if master is None:
                raise Failure(f"net {net} connects unknown instance {inst}")
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise Failure(f"no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)

    def input_of(inst):
        pins = [pin for (name, pin) in pins_of[inst] if directions[components[name]][pin] == "INPUT"]
        return pins

    pins_of = collections.defaultdict(list)
    for (inst, pin) in net_of:
        if inst != "PIN":
            pins_of[inst].append((inst, pin))

    # Clock sinks: flop and gate CLK pins, SRAM clk pins and partition clock ports
    sinks = []
    for inst, kind in kinds.items():
        master = components[inst]
        if kind in ("flop", "gate"):
            sinks.append((inst, "CLK"))
        elif kind == "macro" and master in blocks:
            for pin in blocks[master]["clock_ports"]:
                if (inst, pin) in net_of:
                    sinks.append((inst, pin))
        elif kind == "macro":
            sinks.append((inst, "clk"))

    # Trace each clock sink back to its root
    clock_cells = {}
    nearest_gate = {}
    other_drivers = collections.Counter()
    traced = {}

    def trace(net):
        if net in traced:
            return traced[net]
        traced[net] = None
        source = driver.get(net)
        gate = None
        if source and source[0] != "PIN":
            inst = source[0]
            kind = kinds[inst]
            if kind in ("repeater", "hold"):
                clock_cells[inst] = "clock_tree"
                gate = trace(net_of[(inst, input_of(inst)[0])])
            elif kind == "gate":
                clock_cells[inst] = "clock_gates"
                trace(net_of[(inst, "CLK")])
                gate = inst
            else:
                clock_cells[inst] = "clock_tree"
                other_drivers[components[inst]] += 1
        traced[net] = gate
        return gate

    for inst, pin in sinks:
        if (inst, pin) not in net_of:
            raise Failure(f"clock pin {pin} of {inst} is not connected")
        gate = trace(net_of[(inst, pin)])
        if kinds[inst] == "flop":
            nearest_gate[inst] = gate

    # Trace corridor chains from every partition pin
    corridor = set()
    if blocks:
        for inst, master in components.items():
            if master not in blocks:
                continue
            for _, pin in pins_of[inst]:
                stack = [net_of[(inst, pin)]]
                seen = set()
                forward = directions[master][pin] == "OUTPUT"
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    if forward:
                        for cell, cell_pin in nets[net]:
                            if cell != "PIN" and kinds[cell] in ("repeater", "hold") and cell not in clock_cells \
                                    and directions[components[cell]][cell_pin] == "INPUT":
                                if kinds[cell] == "repeater":
                                    corridor.add(cell)
                                stack.extend(net_of[(cell, p)] for _, p in pins_of[cell]
                                             if directions[components[cell]][p] == "OUTPUT")
                    else:
                        source = driver.get(net)
                        if source and source[0] != "PIN" and kinds[source[0]] in ("repeater", "hold") \
                                and source[0] not in clock_cells:
                            cell = source[0]
                            if kinds[cell] == "repeater":
                                corridor.add(cell)
                            stack.extend(net_of[(cell, p)] for p in input_of(cell))

    # Assign every cell to a group
    group_of = {}
    name_disagrees = collections.Counter()
    for inst, kind in kinds.items():
        master = components[inst]
        base = VT.sub("", master)
        if inst in clock_cells:
            group = clock_cells[inst]
        elif kind == "flop":
            group = "registers"
        elif kind == "gate":
            group = "clock_gates"
        elif kind == "physical":
            group = "physical"
        elif kind == "macro":
            group = "blocks" if master in blocks else "sram_liberty"
        elif inst in corridor:
            group = "corridor"
        elif kind == "hold":
            group = "hold_cells"
        elif kind == "repeater" and (base.startswith("BUF") or REPAIR_NAMES.match(leaf(inst))):
            group = "repair_buffers"
        else:
            group = "logic"
        group_of[inst] = group
        named_tree = TREE_NAMES.match(leaf(inst)) is not None
        if named_tree != (group == "clock_tree"):
            name_disagrees[group] += 1

    # Sum power, count and area by group
    power = collections.defaultdict(float)
    cells = collections.Counter()
    area = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    for inst, group in group_of.items():
        master, internal, switching, leak, total = instances[inst]
        if group == "physical" and total != 0.0:
            raise Failure(f"physical cell {inst} has {total} W")
        cells[group] += 1
        area[group] += sizes[components[inst]]
        vt = VT.search(master)
        if group == "blocks":
            power[group] += blocks[master]["power_mw"]
            continue
        power[group] += total * 1e3
        leakage[vt.group(1) if vt else "macro"] += leak * 1e3
        if group == "sram_liberty":
            power["sram_fixed"] += fixed_mw[master]

    # Move the clock-only flop power into its own group
    flops = {inst for inst, group in group_of.items() if kinds[inst] == "flop"}
    if set(clock_pins) != flops:
        raise Failure(f"the clock-pin run has {len(clock_pins)} flops, the DEF {len(flops)}")
    clock_pin_mw = sum(row[1] for row in clock_pins.values()) * 1e3
    clock_pin_count = len(clock_pins)
    moved = sum(clock_pins[inst][1] * 1e3 for inst in flops if group_of[inst] == "registers")
    power["clock_pins"] += moved
    power["registers"] -= moved

    # Reconcile with the sign-off total and areas
    total_mw = sum(power[key] for key, _ in GROUPS)
    signoff_mw = figures["power_mw"]
    error = abs(total_mw - signoff_mw) / signoff_mw
    cell_area = sum(area[key] for key in area if key not in ("physical", "sram_liberty", "blocks"))
    macro_area = area["sram_liberty"] + area["blocks"]
    area_checks = [("cell_area_um2", cell_area), ("macro_area_um2", macro_area)]
    for figure, value in area_checks:
        if figure not in figures:
            raise Failure(f"{signoff}/report.json has no {figure}")
        if abs(value - figures[figure]) > arguments.tolerance * max(figures[figure], 1.0):
            raise Failure(f"{figure}: groups add up to {value:.2f}, the sign-off reports {figures[figure]:.2f}")
    families = collections.defaultdict(collections.Counter)
    for inst, group in group_of.items():
        families[group][re.match(r"[A-Za-z]+?(?=x|\d|_|$)", components[inst]).group(0)] += 1

    # Clock gates
    gated = sum(1 for gate in nearest_gate.values() if gate)
    gate_rows = []
    for inst in sorted(inst for inst, kind in kinds.items() if kind == "gate"):
        enable = activity.get(f"{inst}.ENA")
        if enable is None:
            raise Failure(f"no activity for {inst}.ENA")
        gate_rows.append({"gate": inst, "cell": components[inst], "enabled": enable[1],
                          "registers": sum(1 for gate in nearest_gate.values() if gate == inst)})

    # SRAM accesses by group of instances
    sram_groups = collections.defaultdict(list)
    for inst, group in group_of.items():
        if group == "sram_liberty":
            sram_groups[(re.sub(r"\[\d+\]", "[*]", inst), components[inst])].append(inst)
    sram_rows = []
    for (pattern, master), members in sorted(sram_groups.items()):
        row = {"group": pattern, "cell": master, "count": len(members), "ce_in": 0.0, "we_in": 0.0,
               "clock_mw": 0.0, "idle_clock_mw": 0.0, "liberty_mw": 0.0, "fixed_mw": fixed_mw[master] * len(members)}
        if master not in clock_energy:
            raise Failure(f"no clk energy for {master} in {macro_libs}")
        for inst in members:
            names = [f"{inst}.{pin}" for pin in ("clk", "ce_in", "we_in")]
            if any(name not in activity for name in names):
                raise Failure(f"no activity for the clk, ce_in or we_in pin of {inst}")
            clock_rate, enable, write = (activity[name] for name in names)
            edge_mw = clock_rate[0] * clock_energy[master] * 1e-12 * 1e3
            row["ce_in"] += enable[1] / len(members)
            row["we_in"] += write[1] / len(members)
            row["clock_mw"] += edge_mw
            row["idle_clock_mw"] += edge_mw * (1 - enable[1])
            row["liberty_mw"] += instances[inst][4] * 1e3
        sram_rows.append(row)

    result = {
        "design": design,
        "signoff": signoff,
        "power_mw": {key: power[key] for key, _ in GROUPS},
        "cells": {key: (0 if key == "clock_pins" else cells[key]) for key, _ in GROUPS},
        "area_um2": {key: area[key] for key, _ in GROUPS},
        "clock_pins": clock_pin_count,
        "clock_pin_run_mw": clock_pin_mw,
        "leakage_mw": dict(leakage),
        "total_mw": total_mw,
        "signoff_power_mw": signoff_mw,
        "error": error,
        "registers": len(flops),
        "gated_registers": gated,
        "clock_gates": gate_rows,
        "srams": sram_rows,
        "clock_other_drivers": dict(other_drivers),
        "tree_name_disagreements": dict(name_disagrees),
        "cell_area_um2": figures["cell_area_um2"],
        "macro_area_um2": figures["macro_area_um2"],
        "signoff_clock_power_mw": figures.get("clock_power_mw"),
        "families": {key: dict(value.most_common()) for key, value in families.items()},
    }
    text = render(result)
    print(text, end="")
    if arguments.text:
        with open(arguments.text, "w") as handle:
            handle.write(text)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    if error > arguments.tolerance:
        raise Failure(f"groups add up to {total_mw:.3f} mW, the sign-off reports {signoff_mw:.3f} mW "
                      f"({error * 100:.3f} %, limit {arguments.tolerance * 100:.1f} %)")
    print(f"power_breakdown: {design} reconciles, {total_mw:.3f} mW against {signoff_mw:.3f} mW")


def render(result):
    lines = [f"Power breakdown of {result['design']} from {result['signoff']}", ""]
    lines.append(f"{'group':38s} {'mW':>9s} {'share':>7s} {'cells':>7s} {'area um2':>10s}")
    for key, label in GROUPS:
        cells = result["clock_pins"] if key == "clock_pins" else result["cells"][key]
        lines.append(f"{label:38s} {result['power_mw'][key]:9.3f} "
                     f"{100 * result['power_mw'][key] / result['total_mw']:6.1f}% {cells:7d} "
                     f"{result['area_um2'][key]:10.2f}")
    lines.append(f"{'total':38s} {result['total_mw']:9.3f} {'':7s} "
                 f"{sum(result['cells'].values()):7d} {sum(result['area_um2'].values()):10.2f}")
    lines.append(f"{'sign-off power_mw':38s} {result['signoff_power_mw']:9.3f}  difference {result['error'] * 100:.4f} %")
    lines.append(f"Cell area {result['cell_area_um2']:.2f} um2 and macro area {result['macro_area_um2']:.2f} um2 "
                 f"in the sign-off report, both matched by the groups")
    if result["signoff_clock_power_mw"] is not None:
        lines.append(f"Clock tree and gates {result['power_mw']['clock_tree'] + result['power_mw']['clock_gates']:.3f} mW, "
                     f"sign-off clock_power_mw {result['signoff_clock_power_mw']:.3f} mW")
    lines.append("")
    lines.append("Leakage by threshold (mW): " + ", ".join(
        f"{key} {value:.4f}" for key, value in sorted(result["leakage_mw"].items())))
    lines.append(f"Registers behind a clock gate: {result['gated_registers']} of {result['registers']} "
                 f"({100 * result['gated_registers'] / max(result['registers'], 1):.1f} %)")
    lines.append("")
    lines.append(f"{'clock gate':60s} {'cell':22s} {'enabled':>8s} {'registers':>9s}")
    for row in result["clock_gates"]:
        lines.append(f"{row['gate']:60s} {row['cell']:22s} {row['enabled']:8.4f} {row['registers']:9d}")
    lines.append("")
    lines.append(f"{'SRAM group':56s} {'n':>2s} {'ce_in':>7s} {'we_in':>7s} {'clk mW':>7s} {'idle mW':>8s} "
                 f"{'Liberty':>8s} {'fixed':>6s}")
    for row in result["srams"]:
        lines.append(f"{row['group']:56s} {row['count']:2d} {row['ce_in']:7.4f} {row['we_in']:7.4f} "
                     f"{row['clock_mw']:7.3f} {row['idle_clock_mw']:8.3f} {row['liberty_mw']:8.3f} {row['fixed_mw']:6.2f}")
    lines.append("")
    lines.append("Cell families by group:")
    for key, _ in GROUPS:
        if result["families"].get(key):
            lines.append(f"  {key}: " + ", ".join(f"{name} {count}" for name, count in result["families"][key].items()))
    lines.append(f"Clock nets driven by other cells: {result['clock_other_drivers'] or 'none'}")
    lines.append(f"Cells whose clock-tree name and connectivity disagree, by group: "
                 f"{result['tree_name_disagreements'] or 'none'}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"power_breakdown: FAILED: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
